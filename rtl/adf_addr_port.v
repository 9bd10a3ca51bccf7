// Address port and RAM control

module adf_addr_port (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    // address port
    input  wire       addr_valid,
    input  wire [8:0] addr_index,
    input  wire [2:0] addr_profile,
    input  wire       addr_chain_start,
    input  wire       addr_idle,

    // commit from the register core
    input  wire       commit_write,
    input  wire [8:0] commit_index,
    output wire       idle_slot,

    // header towards the profile table and bank multiplexer
    output wire [2:0] header_profile,
    output reg        read_valid,
    output reg        read_chain_start,
    output reg        read_bank,

    // macro pins, sampled at the next edge
    output wire [1:0] ram_ce,
    output wire       ram_we,
    output wire [7:0] ram_row
);

reg       addr_valid_q;
reg [8:0] addr_index_q;
reg [2:0] addr_profile_q;
reg       addr_chain_start_q;
reg       addr_idle_q;

// Register the address port
always @(posedge clk) begin
    if (!rst_n) begin
        addr_valid_q <= 1'b0;
    end else begin
        addr_valid_q <= addr_valid;
    end
end

always @(posedge clk) begin
    addr_index_q <= addr_index;
    addr_profile_q <= addr_profile;
    addr_chain_start_q <= addr_chain_start;
    addr_idle_q <= addr_idle;
end

assign header_profile = addr_profile_q;

// Offer the slot to a commit when no header is present
assign idle_slot = ~addr_valid_q & addr_idle_q;

// Enable the four macros of one bank, never during scan shift
wire [1:0] read_bank_select;
wire [1:0] write_bank_select;

assign read_bank_select = {addr_index_q[8], ~addr_index_q[8]};
assign write_bank_select = {commit_index[8], ~commit_index[8]};

assign ram_ce = {2{~scan_en}} & (({2{addr_valid_q}} & read_bank_select) | ({2{commit_write}} & write_bank_select));
assign ram_we = commit_write;
assign ram_row = commit_write ? commit_index[7:0] : addr_index_q[7:0];

// Pipeline the header alongside the read
always @(posedge clk) begin
    if (!rst_n) begin
        read_valid <= 1'b0;
    end else begin
        read_valid <= addr_valid_q;
    end
end

always @(posedge clk) begin
    read_chain_start <= addr_chain_start_q;
    read_bank <= addr_index_q[8];
end

endmodule
