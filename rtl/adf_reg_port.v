// Register port, reg_clk side

module adf_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    // register port
    input  wire        reg_req,
    input  wire [19:0] reg_addr,
    input  wire [31:0] reg_data,
    output wire        reg_ack,

    // crossing to the core
    output reg         held_req,
    output reg  [19:0] held_addr,
    output reg  [31:0] held_data,
    input  wire        done
);

localparam [2:0] QUIET = 3'd4;

wire       done_sync;
wire       take;
reg        ack;
reg  [2:0] quiet;

// Synchronize the core's done
adf_sync u_done_sync (
    .clk      (reg_clk),
    .data_in  (done),
    .data_out (done_sync)
);

// Take a request only while the last done has settled
assign take = ~held_req & (quiet == 3'd0) & reg_req & ~done_sync;

// Hold the request until the requester drops it
always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
        held_req <= 1'b0;
    end else if (held_req) begin
        held_req <= reg_req;
    end else begin
        held_req <= take;
    end
end

always @(posedge reg_clk) begin
    if (take) begin
        held_addr <= reg_addr;
        held_data <= reg_data;
    end
end

// Acknowledge once done arrives, until the request falls
always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
        ack <= 1'b0;
    end else if (held_req) begin
        ack <= reg_req & (ack | done_sync);
    end
end

assign reg_ack = ack;

// Wait four cycles after each drop and after reset.
// A done raised just before the core saw the drop can still be on its way back,
// and four reg_clk cycles cover both synchronizers and the core's done update.
always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
        quiet <= QUIET;
    end else if (held_req) begin
        if (!reg_req) begin
            quiet <= QUIET;
        end
    end else if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
    end
end

endmodule
