// Field register with per-field clock gates

`include "adf_defs.vh"

module adf_field_reg #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          scan_en,
    input  wire [NUM_FIELDS-1:0]         valid_in,
    input  wire [NUM_FIELDS*FIELD_W-1:0] data_in,
    output reg  [NUM_FIELDS-1:0]         valid_out,
    output wire [NUM_FIELDS*FIELD_W-1:0] data_out
);

// Load field valids every cycle
always @(posedge clk) begin
    if (!rst_n) begin
        valid_out <= {NUM_FIELDS{1'b0}};
    end else begin
        valid_out <= valid_in;
    end
end

// Load field data only where the new valid is set
genvar f;

generate
    for (f = 0; f < NUM_FIELDS; f = f + 1) begin : field
        wire              field_clk;
        reg [FIELD_W-1:0] data;

        adf_clock_gate u_gate (
            .clk       (clk),
            .enable    (valid_in[f]),
            .scan_en   (scan_en),
            .gated_clk (field_clk)
        );

        always @(posedge field_clk) begin
            data <= data_in[f*FIELD_W +: FIELD_W];
        end

        assign data_out[f*FIELD_W +: FIELD_W] = data;
    end
endgenerate

endmodule
