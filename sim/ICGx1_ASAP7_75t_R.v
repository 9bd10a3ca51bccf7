// Behavioural model of the clock gate cell

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latch;

// Keep the latch of the cell, which is its function
/* verilator lint_off LATCH */

// Follow the enables while the clock is low
always @* begin
    if (!CLK) begin
        enable_latch = ENA | SE;
    end
end

/* verilator lint_on LATCH */

// Pass the high phase only when latched open
assign GCLK = CLK & enable_latch;

endmodule
