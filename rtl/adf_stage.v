// Action-data fetch stage partition

`include "adf_defs.vh"

module adf_stage #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W,
    parameter SCAN_CHAINS = `ADF_STAGE_CHAINS
) (
    input  wire                    clk,
    input  wire                    reg_clk,
    input  wire                    rst_n,
    input  wire                    reg_rst_n,

    // address port
    input  wire                    addr_valid,
    input  wire [8:0]              addr_index,
    input  wire [2:0]              addr_profile,
    input  wire                    addr_chain_start,
    input  wire                    addr_idle,

    // operand port
    output wire                    op_valid,
    output wire [511:0]            op_data,
    output wire [NUM_FIELDS-1:0]   op_field_valid,

    // forwarded operand
    input  wire [511:0]            fwd_in_data,
    input  wire [NUM_FIELDS-1:0]   fwd_in_valid,
    output wire [511:0]            fwd_out_data,
    output wire [NUM_FIELDS-1:0]   fwd_out_valid,

    // register port
    input  wire                    reg_req,
    input  wire [19:0]             reg_addr,
    input  wire [31:0]             reg_data,
    output wire                    reg_ack,

    // scan
    input  wire                    scan_en,
    input  wire [SCAN_CHAINS-1:0]  scan_in,
    output wire [SCAN_CHAINS-1:0]  scan_out
);

localparam NUM_LOCAL = 256 / FIELD_W;
localparam NUM_SOURCES = NUM_LOCAL + NUM_FIELDS;
localparam SELECT_W = 6;

// register port crossing
wire                              held_req;
wire [19:0]                       held_addr;
wire [31:0]                       held_data;
wire                              done;

// table writes
wire                              commit_write;
wire [8:0]                        commit_index;
wire [255:0]                      staging_data;
wire                              profile_write;
wire [2:0]                        profile_number;
wire [4:0]                        profile_field;
wire [SELECT_W-1:0]               profile_new_select;
wire                              profile_new_enable;

// edge 0 and macro pins
wire                              idle_slot;
wire [2:0]                        header_profile;
wire [1:0]                        ram_ce;
wire                              ram_we;
wire [7:0]                        ram_row;
wire [1:0]                        bank_clk;
wire [255:0]                      bank0_data;
wire [255:0]                      bank1_data;

// edge 1
wire                              read_valid;
wire                              read_chain_start;
wire                              read_bank;
wire [NUM_FIELDS*SELECT_W-1:0]    profile_select;
wire [NUM_FIELDS-1:0]             profile_enable;

// edge 2
wire                              merge_valid;
wire [NUM_FIELDS*NUM_SOURCES-1:0] select_onehot;
wire [255:0]                      slice_data;
wire [511:0]                      upstream_data;
wire [NUM_FIELDS-1:0]             upstream_valid;

// crossbar
wire [511:0]                      merged_data;
wire [NUM_FIELDS-1:0]             merged_valid;

// edge 3
reg                               operand_valid;

// Hold the request in the reg_clk domain
adf_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_addr  (reg_addr),
    .reg_data  (reg_data),
    .reg_ack   (reg_ack),
    .held_req  (held_req),
    .held_addr (held_addr),
    .held_data (held_data),
    .done      (done)
);

// Carry out the write in the clk domain
adf_reg_core u_reg_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .held_req       (held_req),
    .held_addr      (held_addr),
    .held_data      (held_data),
    .done           (done),
    .idle_slot      (idle_slot),
    .commit_write   (commit_write),
    .commit_index   (commit_index),
    .staging_data   (staging_data),
    .profile_write  (profile_write),
    .profile_number (profile_number),
    .profile_field  (profile_field),
    .profile_select (profile_new_select),
    .profile_enable (profile_new_enable)
);

// Register the header and drive the macros
adf_addr_port u_addr_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .addr_valid       (addr_valid),
    .addr_index       (addr_index),
    .addr_profile     (addr_profile),
    .addr_chain_start (addr_chain_start),
    .addr_idle        (addr_idle),
    .commit_write     (commit_write),
    .commit_index     (commit_index),
    .idle_slot        (idle_slot),
    .header_profile   (header_profile),
    .read_valid       (read_valid),
    .read_chain_start (read_chain_start),
    .read_bank        (read_bank),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_row          (ram_row)
);

// Gate each bank's macro clocks by its chip enable
adf_clock_gate u_bank0_gate (
    .clk       (clk),
    .enable    (ram_ce[0]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[0])
);

adf_clock_gate u_bank1_gate (
    .clk       (clk),
    .enable    (ram_ce[1]),
    .scan_en   (scan_en),
    .gated_clk (bank_clk[1])
);

// Place word w of bank b in macro u_ram_b<b>_w<w>
adf_sram_256x64 u_ram_b0_w0 (
    .clk   (bank_clk[0]),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[63:0]),
    .rdata (bank0_data[63:0])
);

adf_sram_256x64 u_ram_b0_w1 (
    .clk   (bank_clk[0]),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[127:64]),
    .rdata (bank0_data[127:64])
);

adf_sram_256x64 u_ram_b0_w2 (
    .clk   (bank_clk[0]),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[191:128]),
    .rdata (bank0_data[191:128])
);

adf_sram_256x64 u_ram_b0_w3 (
    .clk   (bank_clk[0]),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[255:192]),
    .rdata (bank0_data[255:192])
);

adf_sram_256x64 u_ram_b1_w0 (
    .clk   (bank_clk[1]),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[63:0]),
    .rdata (bank1_data[63:0])
);

adf_sram_256x64 u_ram_b1_w1 (
    .clk   (bank_clk[1]),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[127:64]),
    .rdata (bank1_data[127:64])
);

adf_sram_256x64 u_ram_b1_w2 (
    .clk   (bank_clk[1]),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[191:128]),
    .rdata (bank1_data[191:128])
);

adf_sram_256x64 u_ram_b1_w3 (
    .clk   (bank_clk[1]),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_row),
    .wdata (staging_data[255:192]),
    .rdata (bank1_data[255:192])
);

// Look up the header's profile
adf_profile_table #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS),
    .SELECT_W   (SELECT_W)
) u_profile_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .write          (profile_write),
    .write_profile  (profile_number),
    .write_field    (profile_field),
    .new_select     (profile_new_select),
    .new_enable     (profile_new_enable),
    .read_profile   (header_profile),
    .profile_select (profile_select),
    .profile_enable (profile_enable)
);

// Select the read bank into the slice register
adf_slice_word u_slice_w0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (read_valid),
    .bank       (read_bank),
    .bank0_data (bank0_data[63:0]),
    .bank1_data (bank1_data[63:0]),
    .slice      (slice_data[63:0])
);

adf_slice_word u_slice_w1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (read_valid),
    .bank       (read_bank),
    .bank0_data (bank0_data[127:64]),
    .bank1_data (bank1_data[127:64]),
    .slice      (slice_data[127:64])
);

adf_slice_word u_slice_w2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (read_valid),
    .bank       (read_bank),
    .bank0_data (bank0_data[191:128]),
    .bank1_data (bank1_data[191:128]),
    .slice      (slice_data[191:128])
);

adf_slice_word u_slice_w3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (read_valid),
    .bank       (read_bank),
    .bank0_data (bank0_data[255:192]),
    .bank1_data (bank1_data[255:192]),
    .slice      (slice_data[255:192])
);

// Register the upstream operand
adf_field_reg #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_forward_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (fwd_in_valid),
    .data_in   (fwd_in_data),
    .valid_out (upstream_valid),
    .data_out  (upstream_data)
);

// Decode the profile into one-hot selects
adf_select_decode #(
    .FIELD_W     (FIELD_W),
    .NUM_FIELDS  (NUM_FIELDS),
    .NUM_LOCAL   (NUM_LOCAL),
    .NUM_SOURCES (NUM_SOURCES),
    .SELECT_W    (SELECT_W)
) u_select_decode (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_valid       (read_valid),
    .read_chain_start (read_chain_start),
    .profile_select   (profile_select),
    .profile_enable   (profile_enable),
    .merge_valid      (merge_valid),
    .select_onehot    (select_onehot)
);

// Merge local and upstream fields
adf_crossbar #(
    .FIELD_W     (FIELD_W),
    .NUM_FIELDS  (NUM_FIELDS),
    .NUM_LOCAL   (NUM_LOCAL),
    .NUM_SOURCES (NUM_SOURCES)
) u_crossbar (
    .select_onehot  (select_onehot),
    .local_data     (slice_data),
    .upstream_data  (upstream_data),
    .upstream_valid (upstream_valid),
    .merged_data    (merged_data),
    .merged_valid   (merged_valid)
);

// Register the operand for the action units
always @(posedge clk) begin
    if (!rst_n) begin
        operand_valid <= 1'b0;
    end else begin
        operand_valid <= merge_valid;
    end
end

assign op_valid = operand_valid;

adf_field_reg #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_operand (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (merged_valid & {NUM_FIELDS{merge_valid}}),
    .data_in   (merged_data),
    .valid_out (op_field_valid),
    .data_out  (op_data)
);

// Register the operand for the next stage
adf_field_reg #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_forward_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (merged_valid),
    .data_in   (merged_data),
    .valid_out (fwd_out_valid),
    .data_out  (fwd_out_data)
);

// Tie off scan until the chains are stitched
assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
