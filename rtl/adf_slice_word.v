// Bank multiplexer and slice word

module adf_slice_word (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        load,
    input  wire        bank,
    input  wire [63:0] bank0_data,
    input  wire [63:0] bank1_data,
    output reg  [63:0] slice
);

wire slice_clk;

// Clock the word only for a valid header
adf_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
);

// Select the bank that was read
always @(posedge slice_clk) begin
    slice <= bank ? bank1_data : bank0_data;
end

endmodule
