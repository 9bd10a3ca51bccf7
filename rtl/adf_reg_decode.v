// Register port decode

module adf_reg_decode (
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    // top register port
    input  wire        reg_req,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_data,
    output reg         reg_ack,

    // partition register ports
    output reg  [7:0]  req_stage,
    output wire [19:0] stage_addr,
    output reg  [31:0] stage_data,
    input  wire [7:0]  stage_ack
);

reg        req_q;
reg [19:0] addr_q;
reg [31:0] data_q;

// Register the port
always @(posedge reg_clk) begin
    req_q <= reg_req;
    addr_q <= reg_addr;
    data_q <= reg_data;
end

// Send the request to the addressed stage only
wire [7:0] stage_hit;

genvar s;

generate
    for (s = 0; s < 8; s = s + 1) begin : stage
        localparam [2:0] STAGE_CODE = s;

        assign stage_hit[s] = (addr_q[19:17] == STAGE_CODE);
    end
endgenerate

// Register address and data with the request, so that the partition takes all three from one port cycle
reg [16:0] stage_word;

always @(posedge reg_clk) begin
    req_stage <= {8{req_q}} & stage_hit;
    stage_word <= addr_q[16:0];
    stage_data <= data_q;
end

assign stage_addr = {3'b000, stage_word};

// Collect the acknowledge, only the addressed stage can raise one
always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
        reg_ack <= 1'b0;
    end else begin
        reg_ack <= |stage_ack;
    end
end

endmodule
