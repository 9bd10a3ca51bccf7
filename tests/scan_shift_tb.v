// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

// Shift period of both clocks, and bits checked after each chain has filled
localparam real HALF_PERIOD = 5.0;
localparam CHECKED_BITS = 64;
localparam MAX_CHAINS = 512;

integer chain_id     [0:MAX_CHAINS-1];
integer chain_in     [0:MAX_CHAINS-1];
integer chain_out    [0:MAX_CHAINS-1];
integer chain_clock  [0:MAX_CHAINS-1];
integer chain_length [0:MAX_CHAINS-1];
integer chain_invert [0:MAX_CHAINS-1];

`include "scan_chains.vh"

reg                   clk = 1'b0;
reg                   reg_clk = 1'b0;
reg                   scan_en = 1'b1;
reg  [SCAN_WIDTH-1:0] scan_in = {SCAN_WIDTH{1'b0}};
wire [SCAN_WIDTH-1:0] scan_out;

// Leave functional inputs open, since shift ignores them
`SCAN_TOP dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
);

// Give each chain its own bit sequence
function pattern(input integer chain, input integer step);
    reg [31:0] hash;
    begin
        hash = (step + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2c1b3c6d;
        pattern = hash[31] ^ hash[13];
    end
endfunction

integer clock;
integer chain;
integer step;
integer steps;
integer expected;
integer checked [0:MAX_CHAINS-1];
integer errors  [0:MAX_CHAINS-1];
integer failed_chains = 0;

initial begin
    $display("scan: %0d chains on %0d scan ports, shift period %0.1f ns", CHAINS, SCAN_WIDTH, 2 * HALF_PERIOD);

    // Shift the chains of one clock while the other clock stands
    for (clock = 0; clock < 2; clock = clock + 1) begin
        steps = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            checked[chain] = 0;
            errors[chain] = 0;
            if (chain_clock[chain] == clock && chain_length[chain] + CHECKED_BITS > steps) begin
                steps = chain_length[chain] + CHECKED_BITS;
            end
        end
        $display("scan: shifting %0s chains for %0d cycles", clock ? "reg_clk" : "clk", steps);

        for (step = 0; step < steps; step = step + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (chain_clock[chain] == clock) begin
                    scan_in[chain_in[chain]] = pattern(chain, step);
                end
            end
            #(HALF_PERIOD);
            if (clock) reg_clk = 1'b1; else clk = 1'b1;
            #(HALF_PERIOD);
            if (clock) reg_clk = 1'b0; else clk = 1'b0;

            // Compare what left each full chain with what entered it
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (chain_clock[chain] == clock && step >= chain_length[chain] - 1
                        && checked[chain] < CHECKED_BITS) begin
                    expected = pattern(chain, step - chain_length[chain] + 1) ^ chain_invert[chain];
                    if (scan_out[chain_out[chain]] !== expected[0]) begin
                        if (errors[chain] == 0) begin
                            $display("scan: chain %0d: cycle %0d gave %b at scan_out[%0d], expected %b",
                                chain_id[chain], step, scan_out[chain_out[chain]], chain_out[chain], expected[0]);
                        end
                        errors[chain] = errors[chain] + 1;
                    end
                    checked[chain] = checked[chain] + 1;
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_clock[chain] == clock) begin
                $display("%0s chain %0d (%0s, %0d flops, %0s): %0d of %0d bits wrong",
                    errors[chain] == 0 ? "ok  " : "FAIL", chain_id[chain], clock ? "reg_clk" : "clk",
                    chain_length[chain], chain_invert[chain] ? "inverting" : "not inverting",
                    errors[chain], checked[chain]);
                if (errors[chain] != 0) begin
                    failed_chains = failed_chains + 1;
                end
            end
        end
    end

    if (failed_chains != 0) begin
        $error("SCAN FAIL: %0d of %0d chains shifted wrongly", failed_chains, CHAINS);
        $finish(1);
    end
    $display("SCAN PASS");
    $finish;
end

endmodule
