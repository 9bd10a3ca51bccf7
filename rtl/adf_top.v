// Action-data fetch top with spine

`include "adf_defs.vh"

module adf_top #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W,
    parameter STAGE_CHAINS = `ADF_STAGE_CHAINS,
    parameter TOP_CHAINS = `ADF_TOP_CHAINS,
    parameter SCAN_CHAINS = 8 * STAGE_CHAINS + TOP_CHAINS
) (
    input  wire                      clk,
    input  wire                      reg_clk,
    input  wire                      rst_n,
    input  wire                      reg_rst_n,

    // address ports, stage s at bit s
    input  wire [7:0]                addr_valid,
    input  wire [71:0]               addr_index,
    input  wire [23:0]               addr_profile,
    input  wire [7:0]                addr_chain_start,
    input  wire [7:0]                addr_idle,

    // operand ports
    output wire [7:0]                op_valid,
    output wire [4095:0]             op_data,
    output wire [8*NUM_FIELDS-1:0]   op_field_valid,
    output wire                      op_ready,

    // chain from and to the other pipeline half
    input  wire [511:0]              chain_in_data,
    input  wire [NUM_FIELDS-1:0]     chain_in_valid,
    output wire [511:0]              chain_out_data,
    output wire [NUM_FIELDS-1:0]     chain_out_valid,

    // register port
    input  wire                      reg_req,
    input  wire [19:0]               reg_addr,
    input  wire [31:0]               reg_data,
    output wire                      reg_ack,

    // scan
    input  wire                      scan_en,
    input  wire [SCAN_CHAINS-1:0]    scan_in,
    output wire [SCAN_CHAINS-1:0]    scan_out
);

// distributed resets
wire                      core_rst_n;
wire                      port_rst_n;

// register port towards the partitions
wire [7:0]                req_stage;
wire [19:0]               stage_addr;
wire [31:0]               stage_data;
wire [7:0]                stage_ack;

// forwarded links, stage outputs and station outputs
wire [4095:0]             stage_fwd_data;
wire [8*NUM_FIELDS-1:0]   stage_fwd_valid;
wire [3583:0]             link_data;
wire [7*NUM_FIELDS-1:0]   link_valid;

// Synchronize and distribute both resets
adf_reset_dist u_reset_dist (
    .clk        (clk),
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .port_rst_n (port_rst_n),
    .op_ready   (op_ready)
);

// Decode the register port by stage
adf_reg_decode u_reg_decode (
    .reg_clk    (reg_clk),
    .reg_rst_n  (port_rst_n),
    .reg_req    (reg_req),
    .reg_addr   (reg_addr),
    .reg_data   (reg_data),
    .reg_ack    (reg_ack),
    .req_stage  (req_stage),
    .stage_addr (stage_addr),
    .stage_data (stage_data),
    .stage_ack  (stage_ack)
);

// Place the eight stages.
// Stage 0 takes chain_in without a register, so the link between two subsystem copies also takes two cycles.
adf_stage u_stage0 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[0]),
    .addr_index       (addr_index[8:0]),
    .addr_profile     (addr_profile[2:0]),
    .addr_chain_start (addr_chain_start[0]),
    .addr_idle        (addr_idle[0]),
    .op_valid         (op_valid[0]),
    .op_data          (op_data[511:0]),
    .op_field_valid   (op_field_valid[0*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (chain_in_data),
    .fwd_in_valid     (chain_in_valid),
    .fwd_out_data     (stage_fwd_data[511:0]),
    .fwd_out_valid    (stage_fwd_valid[0*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[0]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[0*STAGE_CHAINS +: STAGE_CHAINS])
);

adf_stage u_stage1 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[1]),
    .addr_index       (addr_index[17:9]),
    .addr_profile     (addr_profile[5:3]),
    .addr_chain_start (addr_chain_start[1]),
    .addr_idle        (addr_idle[1]),
    .op_valid         (op_valid[1]),
    .op_data          (op_data[1023:512]),
    .op_field_valid   (op_field_valid[1*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (link_data[511:0]),
    .fwd_in_valid     (link_valid[0*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_out_data     (stage_fwd_data[1023:512]),
    .fwd_out_valid    (stage_fwd_valid[1*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[1]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[1*STAGE_CHAINS +: STAGE_CHAINS])
);

adf_stage u_stage2 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[2]),
    .addr_index       (addr_index[26:18]),
    .addr_profile     (addr_profile[8:6]),
    .addr_chain_start (addr_chain_start[2]),
    .addr_idle        (addr_idle[2]),
    .op_valid         (op_valid[2]),
    .op_data          (op_data[1535:1024]),
    .op_field_valid   (op_field_valid[2*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (link_data[1023:512]),
    .fwd_in_valid     (link_valid[1*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_out_data     (stage_fwd_data[1535:1024]),
    .fwd_out_valid    (stage_fwd_valid[2*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[2]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[2*STAGE_CHAINS +: STAGE_CHAINS])
);

adf_stage u_stage3 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[3]),
    .addr_index       (addr_index[35:27]),
    .addr_profile     (addr_profile[11:9]),
    .addr_chain_start (addr_chain_start[3]),
    .addr_idle        (addr_idle[3]),
    .op_valid         (op_valid[3]),
    .op_data          (op_data[2047:1536]),
    .op_field_valid   (op_field_valid[3*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (link_data[1535:1024]),
    .fwd_in_valid     (link_valid[2*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_out_data     (stage_fwd_data[2047:1536]),
    .fwd_out_valid    (stage_fwd_valid[3*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[3]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[3*STAGE_CHAINS +: STAGE_CHAINS])
);

adf_stage u_stage4 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[4]),
    .addr_index       (addr_index[44:36]),
    .addr_profile     (addr_profile[14:12]),
    .addr_chain_start (addr_chain_start[4]),
    .addr_idle        (addr_idle[4]),
    .op_valid         (op_valid[4]),
    .op_data          (op_data[2559:2048]),
    .op_field_valid   (op_field_valid[4*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (link_data[2047:1536]),
    .fwd_in_valid     (link_valid[3*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_out_data     (stage_fwd_data[2559:2048]),
    .fwd_out_valid    (stage_fwd_valid[4*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[4]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[4*STAGE_CHAINS +: STAGE_CHAINS])
);

adf_stage u_stage5 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[5]),
    .addr_index       (addr_index[53:45]),
    .addr_profile     (addr_profile[17:15]),
    .addr_chain_start (addr_chain_start[5]),
    .addr_idle        (addr_idle[5]),
    .op_valid         (op_valid[5]),
    .op_data          (op_data[3071:2560]),
    .op_field_valid   (op_field_valid[5*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (link_data[2559:2048]),
    .fwd_in_valid     (link_valid[4*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_out_data     (stage_fwd_data[3071:2560]),
    .fwd_out_valid    (stage_fwd_valid[5*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[5]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[5*STAGE_CHAINS +: STAGE_CHAINS])
);

adf_stage u_stage6 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[6]),
    .addr_index       (addr_index[62:54]),
    .addr_profile     (addr_profile[20:18]),
    .addr_chain_start (addr_chain_start[6]),
    .addr_idle        (addr_idle[6]),
    .op_valid         (op_valid[6]),
    .op_data          (op_data[3583:3072]),
    .op_field_valid   (op_field_valid[6*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (link_data[3071:2560]),
    .fwd_in_valid     (link_valid[5*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_out_data     (stage_fwd_data[3583:3072]),
    .fwd_out_valid    (stage_fwd_valid[6*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[6]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[6*STAGE_CHAINS +: STAGE_CHAINS])
);

adf_stage u_stage7 (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (core_rst_n),
    .reg_rst_n        (port_rst_n),
    .addr_valid       (addr_valid[7]),
    .addr_index       (addr_index[71:63]),
    .addr_profile     (addr_profile[23:21]),
    .addr_chain_start (addr_chain_start[7]),
    .addr_idle        (addr_idle[7]),
    .op_valid         (op_valid[7]),
    .op_data          (op_data[4095:3584]),
    .op_field_valid   (op_field_valid[7*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_in_data      (link_data[3583:3072]),
    .fwd_in_valid     (link_valid[6*NUM_FIELDS +: NUM_FIELDS]),
    .fwd_out_data     (stage_fwd_data[4095:3584]),
    .fwd_out_valid    (stage_fwd_valid[7*NUM_FIELDS +: NUM_FIELDS]),
    .reg_req          (req_stage[7]),
    .reg_addr         (stage_addr),
    .reg_data         (stage_data),
    .reg_ack          (stage_ack[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7*STAGE_CHAINS +: STAGE_CHAINS]),
    .scan_out         (scan_out[7*STAGE_CHAINS +: STAGE_CHAINS])
);

// Register each forwarded link at its midpoint
adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[511:0]),
    .valid_in  (stage_fwd_valid[0*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (link_data[511:0]),
    .valid_out (link_valid[0*NUM_FIELDS +: NUM_FIELDS])
);

adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[1023:512]),
    .valid_in  (stage_fwd_valid[1*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (link_data[1023:512]),
    .valid_out (link_valid[1*NUM_FIELDS +: NUM_FIELDS])
);

adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[1535:1024]),
    .valid_in  (stage_fwd_valid[2*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (link_data[1535:1024]),
    .valid_out (link_valid[2*NUM_FIELDS +: NUM_FIELDS])
);

adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[2047:1536]),
    .valid_in  (stage_fwd_valid[3*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (link_data[2047:1536]),
    .valid_out (link_valid[3*NUM_FIELDS +: NUM_FIELDS])
);

adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[2559:2048]),
    .valid_in  (stage_fwd_valid[4*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (link_data[2559:2048]),
    .valid_out (link_valid[4*NUM_FIELDS +: NUM_FIELDS])
);

adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[3071:2560]),
    .valid_in  (stage_fwd_valid[5*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (link_data[3071:2560]),
    .valid_out (link_valid[5*NUM_FIELDS +: NUM_FIELDS])
);

adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[3583:3072]),
    .valid_in  (stage_fwd_valid[6*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (link_data[3583:3072]),
    .valid_out (link_valid[6*NUM_FIELDS +: NUM_FIELDS])
);

adf_station #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_station7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_in   (stage_fwd_data[4095:3584]),
    .valid_in  (stage_fwd_valid[7*NUM_FIELDS +: NUM_FIELDS]),
    .data_out  (chain_out_data),
    .valid_out (chain_out_valid)
);

// Tie off the top's own scan chains until they are stitched
assign scan_out[SCAN_CHAINS-1:8*STAGE_CHAINS] = {TOP_CHAINS{1'b0}};

endmodule
