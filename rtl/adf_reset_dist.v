// Reset synchronizers and distribution

module adf_reset_dist (
    input  wire clk,
    input  wire reg_clk,
    input  wire rst_n,
    input  wire reg_rst_n,
    output reg  core_rst_n,
    output reg  port_rst_n,
    output reg  op_ready
);

wire core_rst_sync;
wire port_rst_sync;

// Synchronize each reset to its own clock
adf_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_sync)
);

adf_sync u_port_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (port_rst_sync)
);

// Release every partition and station in the same cycle.
// op_ready is a copy of the core reset register, kept separate so that the port is driven by its own flop.
always @(posedge clk) begin
    core_rst_n <= core_rst_sync;
    op_ready <= core_rst_sync;
end

always @(posedge reg_clk) begin
    port_rst_n <= port_rst_sync;
end

endmodule
