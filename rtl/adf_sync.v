// Two-flop synchronizer

module adf_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

// Resolve the asynchronous level in two flops
reg first_stage;
reg second_stage;

always @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
end

assign data_out = second_stage;

endmodule
