// Register core and staging register

module adf_reg_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // crossing from the port
    input  wire         held_req,
    input  wire [19:0]  held_addr,
    input  wire [31:0]  held_data,
    output reg          done,

    // commit
    input  wire         idle_slot,
    output wire         commit_write,
    output wire [8:0]   commit_index,
    output wire [255:0] staging_data,

    // profile write
    output wire         profile_write,
    output wire [2:0]   profile_number,
    output wire [4:0]   profile_field,
    output wire [5:0]   profile_select,
    output wire         profile_enable
);

wire        req_sync;
wire        idle;
wire        write_allowed;
wire        staging_access;
wire        commit_access;
wire        profile_access;
wire        complete;
reg         busy;
reg  [19:0] core_addr;
reg  [31:0] core_data;

// Synchronize the held request
adf_sync u_req_sync (
    .clk      (clk),
    .data_in  (held_req),
    .data_out (req_sync)
);

// Copy the held address and data once the request is seen
assign idle = ~busy & ~done;

always @(posedge clk) begin
    if (idle & req_sync) begin
        core_addr <= held_addr;
        core_data <= held_data;
    end
end

// Decode the word address
assign staging_access = (core_addr[19:3] == 17'd0);
assign commit_access = (core_addr == 20'h00010);
assign profile_access = (core_addr[19:8] == 12'h001);

// Write only while the request stands and the core is out of reset
assign write_allowed = busy & req_sync & rst_n;

// Wait for an idle slot to commit, finish everything else at once
assign complete = ~commit_access | idle_slot;

// Drop the transfer when the request falls before completion
always @(posedge clk) begin
    if (!rst_n) begin
        busy <= 1'b0;
    end else if (busy) begin
        busy <= req_sync & ~complete;
    end else begin
        busy <= idle & req_sync;
    end
end

// Raise done for a completed transfer, hold it while the request stands
always @(posedge clk) begin
    if (!rst_n) begin
        done <= 1'b0;
    end else if (busy) begin
        done <= req_sync & complete;
    end else begin
        done <= done & req_sync;
    end
end

// Commit the staging register to the macros of the entry's bank
assign commit_write = write_allowed & commit_access & idle_slot;
assign commit_index = core_data[8:0];

// Write one profile field
assign profile_write = write_allowed & profile_access;
assign profile_number = core_addr[7:5];
assign profile_field = core_addr[4:0];
assign profile_select = core_data[5:0];
assign profile_enable = core_data[8];

// Write one staging word through its own clock gate
genvar w;

generate
    for (w = 0; w < 8; w = w + 1) begin : staging
        localparam [2:0] WORD_CODE = w;

        wire        word_clk;
        wire        word_write;
        reg  [31:0] word;

        assign word_write = write_allowed & staging_access & (core_addr[2:0] == WORD_CODE);

        adf_clock_gate u_gate (
            .clk       (clk),
            .enable    (word_write),
            .scan_en   (scan_en),
            .gated_clk (word_clk)
        );

        always @(posedge word_clk) begin
            word <= core_data;
        end

        assign staging_data[32*w +: 32] = word;
    end
endgenerate

endmodule
