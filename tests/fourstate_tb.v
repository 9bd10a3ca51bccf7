// Four-state reset check of both levels

`timescale 1ns/1ps
`include "adf_defs.vh"

module fourstate_tb;

localparam NUM_FIELDS = 512 / `ADF_FIELD_W;
localparam STAGE_CHAINS = `ADF_STAGE_CHAINS;
localparam TOP_SCAN = 8 * `ADF_STAGE_CHAINS + `ADF_TOP_CHAINS;

// Clock periods and run lengths, in cycles of each clock
localparam real CLK_PERIOD = 0.889;
localparam real REG_CLK_PERIOD = 4.0;
localparam RESET_CYCLES = 12;
localparam IDLE_CYCLES = 48;

reg clk = 1'b0;
reg reg_clk = 1'b0;
reg rst_n = 1'b0;
reg reg_rst_n = 1'b0;

always #(CLK_PERIOD / 2) clk = ~clk;
always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

// Top outputs
wire [7:0]              top_op_valid;
wire [4095:0]           top_op_data;
wire [8*NUM_FIELDS-1:0] top_op_field_valid;
wire                    top_op_ready;
wire [511:0]            top_chain_out_data;
wire [NUM_FIELDS-1:0]   top_chain_out_valid;
wire                    top_reg_ack;
wire [TOP_SCAN-1:0]     top_scan_out;

// Partition outputs
wire                    stage_op_valid;
wire [511:0]            stage_op_data;
wire [NUM_FIELDS-1:0]   stage_op_field_valid;
wire [511:0]            stage_fwd_out_data;
wire [NUM_FIELDS-1:0]   stage_fwd_out_valid;
wire                    stage_reg_ack;
wire [STAGE_CHAINS-1:0] stage_scan_out;

// Drive idle inputs into both levels
adf_top u_top (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .addr_valid       (8'h00),
    .addr_index       (72'd0),
    .addr_profile     (24'd0),
    .addr_chain_start (8'h00),
    .addr_idle        (8'hff),
    .op_valid         (top_op_valid),
    .op_data          (top_op_data),
    .op_field_valid   (top_op_field_valid),
    .op_ready         (top_op_ready),
    .chain_in_data    (512'd0),
    .chain_in_valid   ({NUM_FIELDS{1'b0}}),
    .chain_out_data   (top_chain_out_data),
    .chain_out_valid  (top_chain_out_valid),
    .reg_req          (1'b0),
    .reg_addr         (20'd0),
    .reg_data         (32'd0),
    .reg_ack          (top_reg_ack),
    .scan_en          (1'b0),
    .scan_in          ({TOP_SCAN{1'b0}}),
    .scan_out         (top_scan_out)
);

adf_stage u_stage (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .addr_valid       (1'b0),
    .addr_index       (9'd0),
    .addr_profile     (3'd0),
    .addr_chain_start (1'b0),
    .addr_idle        (1'b1),
    .op_valid         (stage_op_valid),
    .op_data          (stage_op_data),
    .op_field_valid   (stage_op_field_valid),
    .fwd_in_data      (512'd0),
    .fwd_in_valid     ({NUM_FIELDS{1'b0}}),
    .fwd_out_data     (stage_fwd_out_data),
    .fwd_out_valid    (stage_fwd_out_valid),
    .reg_req          (1'b0),
    .reg_addr         (20'd0),
    .reg_data         (32'd0),
    .reg_ack          (stage_reg_ack),
    .scan_en          (1'b0),
    .scan_in          ({STAGE_CHAINS{1'b0}}),
    .scan_out         (stage_scan_out)
);

// Control outputs, one name per group
localparam GROUPS = 9;

function [8*24-1:0] group_name(input integer group);
    case (group)
        0: group_name = "top op_valid";
        1: group_name = "top op_field_valid";
        2: group_name = "top op_ready";
        3: group_name = "top chain_out_valid";
        4: group_name = "top reg_ack";
        5: group_name = "stage op_valid";
        6: group_name = "stage op_field_valid";
        7: group_name = "stage fwd_out_valid";
        default: group_name = "stage reg_ack";
    endcase
endfunction

function group_unknown(input integer group);
    case (group)
        0: group_unknown = (^top_op_valid) === 1'bx;
        1: group_unknown = (^top_op_field_valid) === 1'bx;
        2: group_unknown = (^top_op_ready) === 1'bx;
        3: group_unknown = (^top_chain_out_valid) === 1'bx;
        4: group_unknown = (^top_reg_ack) === 1'bx;
        5: group_unknown = (^stage_op_valid) === 1'bx;
        6: group_unknown = (^stage_op_field_valid) === 1'bx;
        7: group_unknown = (^stage_fwd_out_valid) === 1'bx;
        default: group_unknown = (^stage_reg_ack) === 1'bx;
    endcase
endfunction

// Record the last clk cycle after release at which each group was unknown
integer cycle = -1;
integer last_unknown [0:GROUPS-1];
integer group;

initial begin
    for (group = 0; group < GROUPS; group = group + 1) begin
        last_unknown[group] = -1;
    end
end

always @(negedge clk) begin
    if (cycle >= 0) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            if (group_unknown(group)) begin
                last_unknown[group] = cycle;
            end
        end
        cycle = cycle + 1;
    end
end

// Hold both resets, release them, then idle
integer unknown;
integer failures;

initial begin
    $display("fourstate: resets low for %0d reg_clk cycles with both clocks running", RESET_CYCLES);
    @(negedge clk);
    for (group = 0; group < GROUPS; group = group + 1) begin
        if (group_unknown(group)) begin
            $display("fourstate: %0s unknown at the start", group_name(group));
        end
    end
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    cycle = 0;
    $display("fourstate: resets released at %0.3f ns, idling for %0d reg_clk cycles", $realtime, IDLE_CYCLES);

    repeat (IDLE_CYCLES / 8) begin
        repeat (8) @(posedge reg_clk);
        unknown = 0;
        for (group = 0; group < GROUPS; group = group + 1) begin
            if (group_unknown(group)) begin
                unknown = unknown + 1;
            end
        end
        $display("fourstate: clk cycle %0d, %0d of %0d control output groups unknown", cycle, unknown, GROUPS);
    end

    failures = 0;
    for (group = 0; group < GROUPS; group = group + 1) begin
        if (group_unknown(group)) begin
            $display("FAIL %0s unknown at the end (clk cycle %0d after release)", group_name(group), cycle);
            failures = failures + 1;
        end else if (last_unknown[group] >= 0) begin
            $display("ok   %0s known from clk cycle %0d after release", group_name(group), last_unknown[group] + 1);
        end else begin
            $display("ok   %0s known at every cycle after release", group_name(group));
        end
    end

    if (failures != 0) begin
        $error("FOURSTATE FAIL: %0d control output groups unknown after reset", failures);
        $finish(1);
    end
    $display("FOURSTATE PASS");
    $finish;
end

endmodule
