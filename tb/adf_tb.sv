// Action-data fetch top testbench

`timescale 1ns/1ps
`include "adf_defs.vh"

module adf_tb;

    localparam FIELD_W = `ADF_FIELD_W;
    localparam NF = 512 / FIELD_W;
    localparam NL = 256 / FIELD_W;
    localparam SCAN_CHAINS = 8 * `ADF_STAGE_CHAINS + `ADF_TOP_CHAINS;

    // Traffic modes of one stage
    localparam MODE_OFF = 0;
    localparam MODE_IDLE = 1;
    localparam MODE_RANDOM = 2;
    localparam MODE_FULL = 3;
    localparam MODE_FOLLOW = 4;

    // Register agent states
    localparam AGENT_IDLE = 0;
    localparam AGENT_REQUEST = 1;
    localparam AGENT_RELEASE = 2;
    localparam AGENT_DROPPED = 3;

    // An acknowledge raised before the drop reached the partition can still cross the top's registers
    localparam DROP_WINDOW = 4;
    // A done already in flight when a reset starts can still reach reg_ack
    localparam RESET_WINDOW = 5;

    localparam COMMIT_WORD = 17'h10;
    localparam PROFILE_BASE = 17'h100;

    // Ports
    logic                     clk;
    logic                     reg_clk;
    logic                     rst_n;
    logic                     reg_rst_n;
    logic [7:0]               addr_valid;
    logic [71:0]              addr_index;
    logic [23:0]              addr_profile;
    logic [7:0]               addr_chain_start;
    logic [7:0]               addr_idle;
    wire  [7:0]               op_valid;
    wire  [4095:0]            op_data;
    wire  [8*NF-1:0]          op_field_valid;
    wire                      op_ready;
    logic [511:0]             chain_in_data;
    logic [NF-1:0]            chain_in_valid;
    wire  [511:0]             chain_out_data;
    wire  [NF-1:0]            chain_out_valid;
    logic                     reg_req;
    logic [19:0]              reg_addr;
    logic [31:0]              reg_data;
    wire                      reg_ack;
    logic                     scan_en;
    logic [SCAN_CHAINS-1:0]   scan_in;
    wire  [SCAN_CHAINS-1:0]   scan_out;

    // Reference outputs
    wire                      ref_op_ready;
    wire  [7:0]               ref_op_valid;
    wire  [4095:0]            ref_op_data;
    wire  [8*NF-1:0]          ref_op_field_valid;
    wire  [8*NF-1:0]          ref_op_known;
    wire  [511:0]             ref_chain_out_data;
    wire  [NF-1:0]            ref_chain_out_valid;
    wire  [NF-1:0]            ref_chain_out_known;

    adf_top dut (
        .clk              (clk),
        .reg_clk          (reg_clk),
        .rst_n            (rst_n),
        .reg_rst_n        (reg_rst_n),
        .addr_valid       (addr_valid),
        .addr_index       (addr_index),
        .addr_profile     (addr_profile),
        .addr_chain_start (addr_chain_start),
        .addr_idle        (addr_idle),
        .op_valid         (op_valid),
        .op_data          (op_data),
        .op_field_valid   (op_field_valid),
        .op_ready         (op_ready),
        .chain_in_data    (chain_in_data),
        .chain_in_valid   (chain_in_valid),
        .chain_out_data   (chain_out_data),
        .chain_out_valid  (chain_out_valid),
        .reg_req          (reg_req),
        .reg_addr         (reg_addr),
        .reg_data         (reg_data),
        .reg_ack          (reg_ack),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    adf_model reference (
        .clk              (clk),
        .rst_n            (rst_n),
        .addr_valid       (addr_valid),
        .addr_index       (addr_index),
        .addr_profile     (addr_profile),
        .addr_chain_start (addr_chain_start),
        .chain_in_data    (chain_in_data),
        .chain_in_valid   (chain_in_valid),
        .op_ready         (ref_op_ready),
        .op_valid         (ref_op_valid),
        .op_data          (ref_op_data),
        .op_field_valid   (ref_op_field_valid),
        .op_known         (ref_op_known),
        .chain_out_data   (ref_chain_out_data),
        .chain_out_valid  (ref_chain_out_valid),
        .chain_out_known  (ref_chain_out_known)
    );

    // Run settings
    string test_name;
    real   period_ns;
    int    seed;

    // Clocks
    initial begin
        period_ns = 0.889;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // reg_clk is asynchronous to clk, so its phase is not a multiple of the clk half period
    initial begin
        reg_clk = 1'b0;
        #1.371;
        forever #2.0 reg_clk = ~reg_clk;
    end

    // Random numbers
    logic [31:0] traffic_state;
    logic [31:0] data_state;

    function automatic logic [31:0] next_random(inout logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic logic [31:0] traffic_random();
        return next_random(traffic_state);
    endfunction

    function automatic logic [31:0] data_random();
        return next_random(data_state);
    endfunction

    function automatic int traffic_below(input int n);
        return int'(traffic_random() % n);
    endfunction

    function automatic logic [255:0] random_entry();
        logic [255:0] e;
        for (int w = 0; w < 8; w++) e[w * 32 +: 32] = data_random();
        return e;
    endfunction

    // Errors
    int errors;
    int notes;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 40) $display("ERROR %0t cycle %0d: %s", $realtime, cycle, what);
        if (errors == 41) $display("ERROR further mismatches are counted, not printed");
    endfunction

    function automatic void note(input string what);
        $display("[%0t] %s", $realtime, what);
    endfunction

    task automatic finish_run();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("%s: %0d clk cycles, no mismatch", test_name, cycle);
            $display("BENCH PASS");
        end else begin
            $display("%s: %0d mismatches", test_name, errors);
            $display("BENCH FAIL");
            $error("%0d mismatches against the reference model", errors);
        end
        $finish;
    endtask

    // Watchdog
    real watchdog_ns;

    initial begin
        watchdog_ns = 400000.0;
        #1;
        #(watchdog_ns);
        $display("ERROR watchdog: %s still running after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
    end

    // Traffic policy per stage
    int  mode [0:7];
    int  valid_percent [0:7];
    int  idle_percent [0:7];
    int  chain_percent [0:7];
    bit  idle_with_valid [0:7];
    int  read_count [0:7];
    int  read_list [0:7][0:15];
    int  profile_mask [0:7];
    int  chain_in_percent;

    // One header forced at the next edge
    bit  shot [0:7];
    bit  shot_valid [0:7];
    bit  shot_idle [0:7];
    int  shot_index [0:7];
    int  shot_profile [0:7];
    bit  shot_chain [0:7];

    // Headers driven in the last cycles, for stages that follow their upstream stage
    bit  history_valid [0:7][0:7];
    int  history_index [0:7][0:7];
    int  history_profile [0:7][0:7];

    // Measurements
    int  cycle;
    bit  checking;
    int  idle_slots [0:7];
    bit  counting;
    int  count_cycles;
    int  headers_offered [0:7];
    int  operands_seen [0:7];
    bit  latency_probe;
    int  probe_edge;
    int  latency [0:7];
    int  latency_worst;
    bit  ready_seen;
    int  ready_edge;
    bit  ready_tracking;
    int  op_field_falls [0:7];
    int  forward_falls [0:7];
    int  station_falls [0:7];
    int  chain_out_falls;
    int  held_checks;
    logic [8*NF-1:0] previous_field_valid;
    logic [NF-1:0]   previous_chain_out_valid;
    logic [NF-1:0]   previous_forward [0:7];
    logic [NF-1:0]   previous_station [0:7];

    always @(posedge clk) cycle <= cycle + 1;

    // Known data bits of the reference
    wire [4095:0] ref_op_known_bits;
    wire [511:0]  ref_chain_out_known_bits;

    for (genvar g = 0; g < 8 * NF; g++) begin : known_op
        assign ref_op_known_bits[g * FIELD_W +: FIELD_W] = {FIELD_W{ref_op_known[g]}};
    end

    for (genvar g = 0; g < NF; g++) begin : known_chain
        assign ref_chain_out_known_bits[g * FIELD_W +: FIELD_W] = {FIELD_W{ref_chain_out_known[g]}};
    end

    // Compare every output with the reference
    function automatic void check_outputs();
        string text;
        if (op_ready !== ref_op_ready) begin
            $sformat(text, "op_ready %b, expected %b", op_ready, ref_op_ready);
            fail(text);
        end
        if (op_valid !== ref_op_valid || op_field_valid !== ref_op_field_valid
            || ((op_data ^ ref_op_data) & ref_op_known_bits) !== '0) begin
            for (int s = 0; s < 8; s++) begin
                if (op_valid[s] !== ref_op_valid[s]) begin
                    $sformat(text, "stage %0d op_valid %b, expected %b", s, op_valid[s], ref_op_valid[s]);
                    fail(text);
                end
                if (op_field_valid[s * NF +: NF] !== ref_op_field_valid[s * NF +: NF]) begin
                    $sformat(text, "stage %0d op_field_valid %h, expected %h", s,
                             op_field_valid[s * NF +: NF], ref_op_field_valid[s * NF +: NF]);
                    fail(text);
                end
                for (int f = 0; f < NF; f++) begin
                    if (ref_op_known[s * NF + f]
                        && op_data[s * 512 + f * FIELD_W +: FIELD_W] !== ref_op_data[s * 512 + f * FIELD_W +: FIELD_W]) begin
                        $sformat(text, "stage %0d field %0d op_data %h, expected %h (field valid %b)", s, f,
                                 op_data[s * 512 + f * FIELD_W +: FIELD_W],
                                 ref_op_data[s * 512 + f * FIELD_W +: FIELD_W], ref_op_field_valid[s * NF + f]);
                        fail(text);
                    end
                end
            end
        end
        if (chain_out_valid !== ref_chain_out_valid) begin
            $sformat(text, "chain_out_valid %h, expected %h", chain_out_valid, ref_chain_out_valid);
            fail(text);
        end
        if (((chain_out_data ^ ref_chain_out_data) & ref_chain_out_known_bits) !== '0) begin
            for (int f = 0; f < NF; f++) begin
                if (ref_chain_out_known[f]
                    && chain_out_data[f * FIELD_W +: FIELD_W] !== ref_chain_out_data[f * FIELD_W +: FIELD_W]) begin
                    $sformat(text, "chain_out field %0d data %h, expected %h (field valid %b)", f,
                             chain_out_data[f * FIELD_W +: FIELD_W], ref_chain_out_data[f * FIELD_W +: FIELD_W],
                             ref_chain_out_valid[f]);
                    fail(text);
                end
            end
        end
        held_checks += $countones(ref_op_known & ~ref_op_field_valid) + $countones(ref_chain_out_known & ~ref_chain_out_valid);
    endfunction

    // Count operands, field transitions and the latency probe
    function automatic void collect();
        string text;
        for (int s = 0; s < 8; s++) begin
            if (counting && op_valid[s] === 1'b1) operands_seen[s]++;
            op_field_falls[s] += $countones(previous_field_valid[s * NF +: NF] & ~op_field_valid[s * NF +: NF]);
            forward_falls[s] += $countones(previous_forward[s] & ~reference.fwd_valid[s]);
            station_falls[s] += $countones(previous_station[s] & ~reference.station_valid[s]);
            previous_forward[s] = reference.fwd_valid[s];
            previous_station[s] = reference.station_valid[s];
            if (probe_edge >= 0 && latency[s] < 0 && op_valid[s] === 1'b1) latency[s] = cycle - probe_edge;
        end
        chain_out_falls += $countones(previous_chain_out_valid & ~chain_out_valid);
        previous_field_valid = op_field_valid;
        previous_chain_out_valid = chain_out_valid;
        if (counting) count_cycles++;

        // First packet after a core reset
        if (ready_tracking && !ready_seen && op_ready === 1'b1) begin
            ready_seen = 1'b1;
            ready_edge = cycle + 1;
        end
        if (ready_tracking && ready_seen) begin
            for (int s = 0; s < 8; s++) begin
                if (cycle == ready_edge + 3 * s + 3 && op_valid[s] !== 1'b1) begin
                    $sformat(text, "stage %0d did not process the packet sampled at the first edge with op_ready 1", s);
                    fail(text);
                end
            end
        end
    endfunction

    // Drive the address ports and the chain input for the next edge
    function automatic void drive();
        bit  valid;
        bit  idle;
        int  index;
        int  profile;
        bit  chain;
        int  slot;
        slot = (cycle + 1) % 8;
        for (int s = 0; s < 8; s++) begin
            valid = 1'b0;
            idle = 1'b0;
            chain = traffic_below(100) < chain_percent[s];
            index = read_count[s] > 0 ? read_list[s][traffic_below(read_count[s])] : traffic_below(512);
            profile = traffic_below(8);
            if (profile_mask[s] != 0) begin
                while (!profile_mask[s][profile]) profile = traffic_below(8);
            end
            case (mode[s])
                MODE_IDLE: idle = 1'b1;
                MODE_RANDOM: begin
                    valid = traffic_below(100) < valid_percent[s];
                    idle = valid ? traffic_random() & 1 : traffic_below(100) < idle_percent[s];
                end
                MODE_FULL: begin
                    valid = 1'b1;
                    idle = idle_with_valid[s];
                end
                MODE_FOLLOW: begin
                    valid = history_valid[s - 1][(cycle + 6) % 8];
                    index = history_index[s - 1][(cycle + 6) % 8];
                    profile = history_profile[s - 1][(cycle + 6) % 8];
                    idle = !valid;
                end
                default: ;
            endcase
            if (latency_probe) begin
                valid = 1'b1;
                idle = 1'b0;
            end
            if (shot[s]) begin
                valid = shot_valid[s];
                idle = shot_idle[s];
                index = shot_index[s];
                profile = shot_profile[s];
                chain = shot_chain[s];
                shot[s] = 1'b0;
            end
            addr_valid[s] = valid;
            addr_idle[s] = idle;
            addr_index[s * 9 +: 9] = index[8:0];
            addr_profile[s * 3 +: 3] = profile[2:0];
            addr_chain_start[s] = chain;
            history_valid[s][slot] = valid;
            history_index[s][slot] = index;
            history_profile[s][slot] = profile;
            if (op_ready === 1'b1 && !valid && idle) idle_slots[s]++;
            if (counting && op_ready === 1'b1) headers_offered[s] += valid;
        end
        if (latency_probe) begin
            probe_edge = cycle + 1;
            latency_probe = 1'b0;
        end
        for (int f = 0; f < NF; f++) begin
            chain_in_valid[f] = traffic_below(100) < chain_in_percent;
        end
        for (int w = 0; w < 16; w++) chain_in_data[w * 32 +: 32] = traffic_random();
    endfunction

    always @(negedge clk) begin
        if (checking) check_outputs();
        collect();
        drive();
    end

    // Register agent: drives the four-phase handshake and judges every acknowledge
    int           agent_state;
    bit           command_raise;
    bit           command_drop;
    logic [19:0]  command_addr;
    logic [31:0]  command_data;
    logic [19:0]  transfer_addr;
    logic [31:0]  transfer_data;
    bit           transfer_acked;
    int           transfer_wait;
    int           transfer_latency;
    int           latency_worst_reg;
    int           idle_at_raise;
    int           ack_limit;
    int           restart_gap;
    int           gap;
    int           gap_needed;
    int           reg_cycle;
    int           transfers_done;
    int           core_reset_cycles;
    int           reg_reset_cycles;
    logic         ack_before;

    function automatic bit is_commit(input logic [19:0] addr);
        return addr[16:0] == COMMIT_WORD;
    endfunction

    always @(negedge reg_clk) begin : agent
        logic ack;
        bit rise;
        string text;
        reg_cycle++;
        ack = reg_ack;
        rise = (ack === 1'b1) && (ack_before !== 1'b1);
        core_reset_cycles = (rst_n === 1'b0) ? core_reset_cycles + 1 : 0;
        reg_reset_cycles = (reg_rst_n === 1'b0) ? reg_reset_cycles + 1 : 0;
        if (checking && rise && core_reset_cycles > RESET_WINDOW) fail("reg_ack rose while rst_n is asserted");
        if (checking && reg_reset_cycles > RESET_WINDOW && ack !== 1'b0) fail("reg_ack not low while reg_rst_n is asserted");
        case (agent_state)
            AGENT_IDLE: begin
                if (checking && rise) fail("reg_ack rose with no request");
                gap++;
                if (command_raise && ack === 1'b0 && gap > gap_needed) begin
                    reg_req = 1'b1;
                    reg_addr = command_addr;
                    reg_data = command_data;
                    transfer_addr = command_addr;
                    transfer_data = command_data;
                    transfer_acked = 1'b0;
                    transfer_wait = 0;
                    idle_at_raise = idle_slots[command_addr[19:17]];
                    reference.begin_transfer(command_addr, command_data);
                    command_raise = 1'b0;
                    agent_state = AGENT_REQUEST;
                end
            end
            AGENT_REQUEST: begin
                transfer_wait++;
                if (ack === 1'b1) begin
                    reference.apply_transfer(transfer_addr, transfer_data);
                    transfer_acked = 1'b1;
                    transfer_latency = transfer_wait;
                    transfers_done++;
                    if (transfer_wait > latency_worst_reg) latency_worst_reg = transfer_wait;
                    if (is_commit(transfer_addr) && idle_slots[transfer_addr[19:17]] == idle_at_raise) begin
                        $sformat(text, "commit to stage %0d index %0d acknowledged with no idle slot since the request",
                                 transfer_addr[19:17], transfer_data[8:0]);
                        fail(text);
                    end
                    reg_req = 1'b0;
                    transfer_wait = 0;
                    agent_state = AGENT_RELEASE;
                end else if (command_drop) begin
                    reg_req = 1'b0;
                    command_drop = 1'b0;
                    transfer_wait = 0;
                    agent_state = AGENT_DROPPED;
                end else if (transfer_wait > ack_limit) begin
                    $sformat(text, "no acknowledge for address %h data %h after %0d reg_clk cycles",
                             transfer_addr, transfer_data, transfer_wait);
                    fail(text);
                    reg_req = 1'b0;
                    transfer_wait = 0;
                    agent_state = AGENT_DROPPED;
                end
            end
            AGENT_RELEASE: begin
                transfer_wait++;
                if (ack === 1'b0) begin
                    gap = 0;
                    gap_needed = 0;
                    agent_state = AGENT_IDLE;
                end else if (transfer_wait > 12) begin
                    if (transfer_wait == 13) fail("reg_ack still high 12 reg_clk cycles after reg_req fell");
                end
            end
            AGENT_DROPPED: begin
                transfer_wait++;
                if (rise) begin
                    if (transfer_wait <= DROP_WINDOW && !transfer_acked) begin
                        $sformat(text, "acknowledge of the dropped transfer %h %h arrived %0d cycles after the drop",
                                 transfer_addr, transfer_data, transfer_wait);
                        note(text);
                        reference.apply_transfer(transfer_addr, transfer_data);
                        transfer_acked = 1'b1;
                    end else if (checking) begin
                        fail("reg_ack rose for a dropped request");
                    end
                end
                if (transfer_wait >= DROP_WINDOW && ack === 1'b0) begin
                    gap = 0;
                    gap_needed = restart_gap;
                    agent_state = AGENT_IDLE;
                end
            end
            default: ;
        endcase
        ack_before = ack;
    end

    // Register port tasks
    task automatic reg_issue(input logic [19:0] addr, input logic [31:0] data);
        @(posedge reg_clk);
        while (agent_state != AGENT_IDLE || command_raise) @(posedge reg_clk);
        command_addr = addr;
        command_data = data;
        command_raise = 1'b1;
    endtask

    task automatic reg_finish();
        @(posedge reg_clk);
        while (command_raise || agent_state != AGENT_IDLE) @(posedge reg_clk);
    endtask

    task automatic reg_write(input logic [19:0] addr, input logic [31:0] data);
        reg_issue(addr, data);
        reg_finish();
    endtask

    task automatic reg_drop();
        @(posedge reg_clk);
        while (command_raise) @(posedge reg_clk);
        if (agent_state == AGENT_REQUEST) begin
            command_drop = 1'b1;
            while (command_drop) @(posedge reg_clk);
        end
    endtask

    // Wait for the transfer in flight to be acknowledged, within a limit
    task automatic reg_expect_ack(input int limit, input string what);
        int n;
        n = 0;
        @(posedge reg_clk);
        while ((command_raise || agent_state == AGENT_REQUEST) && n < limit) begin
            @(posedge reg_clk);
            n++;
        end
        if (!transfer_acked) fail({what, ": no acknowledge in time"});
        reg_finish();
    endtask

    // Hold for a number of reg_clk cycles and fail on an acknowledge
    task automatic reg_expect_no_ack(input int cycles, input string what);
        repeat (cycles) begin
            @(posedge reg_clk);
            if (transfer_acked || reg_ack === 1'b1) begin
                fail({what, ": acknowledged too early"});
                return;
            end
        end
    endtask

    function automatic logic [19:0] stage_addr(input int s, input int word);
        logic [19:0] a;
        a[19:17] = s[2:0];
        a[16:0] = word[16:0];
        return a;
    endfunction

    // Table writes
    task automatic load_staging(input int s, input logic [255:0] entry);
        for (int w = 0; w < 8; w++) begin
            if (!reference.staging_known[s][w] || reference.staging[s][w * 32 +: 32] !== entry[w * 32 +: 32]) begin
                reg_write(stage_addr(s, w), entry[w * 32 +: 32]);
            end
        end
    endtask

    task automatic commit(input int s, input int index);
        logic [31:0] d;
        d = data_random();
        d[8:0] = index[8:0];
        reg_write(stage_addr(s, COMMIT_WORD), d);
    endtask

    task automatic load_entry(input int s, input int index, input logic [255:0] entry);
        load_staging(s, entry);
        commit(s, index);
    endtask

    function automatic logic [31:0] profile_data(input int sel, input bit enable);
        logic [31:0] d;
        d = data_random();
        d[5:0] = sel[5:0];
        d[8] = enable;
        return d;
    endfunction

    task automatic load_profile_field(input int s, input int p, input int f, input int sel, input bit enable);
        reg_write(stage_addr(s, PROFILE_BASE + 32 * p + f), profile_data(sel, enable));
    endtask

    // Local fields 0 to NL-1 in output fields 0 to NL-1
    task automatic load_local_profile(input int s, input int p);
        for (int f = 0; f < NL; f++) load_profile_field(s, p, f, f, 1'b1);
    endtask

    // Traffic helpers
    task automatic clk_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic reg_cycles(input int n);
        repeat (n) @(posedge reg_clk);
    endtask

    task automatic set_mode(input int s, input int m);
        @(posedge clk);
        mode[s] = m;
    endtask

    task automatic set_all_modes(input int m);
        @(posedge clk);
        for (int s = 0; s < 8; s++) mode[s] = m;
    endtask

    task automatic set_reads(input int s, input int a, input int b, input int c, input int d);
        read_list[s][0] = a;
        read_list[s][1] = b;
        read_list[s][2] = c;
        read_list[s][3] = d;
        read_count[s] = 4;
    endtask

    task automatic core_reset_pulse(input int cycles);
        @(posedge clk);
        rst_n <= 1'b0;
        clk_cycles(cycles);
        rst_n <= 1'b1;
    endtask

    task automatic single_idle_slot(input int s);
        @(posedge clk);
        shot[s] = 1'b1;
        shot_valid[s] = 1'b0;
        shot_idle[s] = 1'b1;
        shot_index[s] = 0;
        shot_profile[s] = 0;
        shot_chain[s] = 1'b0;
    endtask

    // Power-up: both resets under traffic, then the latency probe
    task automatic start_up();
        for (int s = 0; s < 8; s++) begin
            mode[s] = MODE_FULL;
            valid_percent[s] = 50;
            idle_percent[s] = 50;
            chain_percent[s] = 20;
            idle_with_valid[s] = 1'b0;
            read_count[s] = 0;
            profile_mask[s] = 0;
            latency[s] = -1;
        end
        chain_in_percent = 50;
        ready_tracking = 1'b1;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        clk_cycles(8);
        checking = 1'b1;
        reg_cycles(8);
        reg_rst_n <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
        while (op_ready !== 1'b1) @(posedge clk);
        clk_cycles(30);
        ready_tracking = 1'b0;
        set_all_modes(MODE_OFF);
        clk_cycles(8);
        latency_probe = 1'b1;
        clk_cycles(10);
        for (int s = 0; s < 8; s++) begin
            if (latency[s] > latency_worst) latency_worst = latency[s];
            if (latency[s] < 0) latency_worst = 99;
        end
        $display("FIGURE operand_latency_cycles %0d", latency_worst);
        if (latency_worst > 5 || latency_worst < 0) fail("operand latency above five cycles");
        set_all_modes(MODE_IDLE);
        note("start-up done: both resets released, first packet processed at all stages");
    endtask

    // Core reset with a check of the packet issued at the first edge with op_ready 1
    task automatic core_reset_checked(input int cycles);
        ready_seen = 1'b0;
        ready_tracking = 1'b1;
        core_reset_pulse(cycles);
        while (op_ready !== 1'b1) @(posedge clk);
        clk_cycles(30);
        ready_tracking = 1'b0;
    endtask

    // Sustained chained workload on all stages
    task automatic test_workload();
        int index [0:3];
        logic [255:0] entry;
        int total_offered;
        int total_seen;
        real rate;
        real from_ns;
        start_up();
        index[0] = 3;
        index[1] = 77;
        index[2] = 300;
        index[3] = 511;
        for (int s = 0; s < 8; s++) begin
            entry = random_entry();
            for (int i = 0; i < 4; i++) begin
                entry[(i * 3 % 8) * 32 +: 32] = data_random();
                entry[((i * 3 + 5) % 8) * 32 +: 32] = data_random();
                load_entry(s, index[i], entry);
            end
            set_reads(s, index[0], index[1], index[2], index[3]);
            note($sformatf("stage %0d entries written", s));
        end
        for (int s = 0; s < 8; s++) begin
            for (int f = 0; f < NF; f++) begin
                if (f % 2 == 0) load_profile_field(s, 0, f, (f / 2 + s) % NL, 1'b1);
                else load_profile_field(s, 0, f, 32 + (f + s) % NF, 1'b1);
            end
            for (int f = 0; f < NF; f++) begin
                if (f < NL) load_profile_field(s, 1, f, 32 + NF - 1 - f, f % 5 != 4);
                else load_profile_field(s, 1, f, (f - NL + 3) % NL, 1'b1);
            end
            profile_mask[s] = 3;
            chain_percent[s] = 2;
            note($sformatf("stage %0d profiles written", s));
        end
        chain_in_percent = 75;
        set_all_modes(MODE_FULL);
        clk_cycles(30);
        from_ns = $realtime;
        counting = 1'b1;
        clk_cycles(1200);
        counting = 1'b0;
        $display("FIGURE workload_from_ns %0.1f", from_ns);
        $display("FIGURE workload_to_ns %0.1f", $realtime);
        total_offered = 0;
        total_seen = 0;
        for (int s = 0; s < 8; s++) begin
            total_offered += headers_offered[s];
            total_seen += operands_seen[s];
            note($sformatf("stage %0d: %0d headers offered, %0d operands delivered", s, headers_offered[s], operands_seen[s]));
        end
        rate = real'(total_seen) / real'(8 * count_cycles);
        $display("FIGURE headers_per_cycle %0.3f", rate);
        if (rate < 1.0) fail("fewer than one operand per stage per offered cycle");
        set_all_modes(MODE_IDLE);
        clk_cycles(40);
    endtask

    // Defaults
    initial begin
        $timeformat(-9, 1, " ns", 0);
        errors = 0;
        cycle = 0;
        reg_cycle = 0;
        checking = 1'b0;
        counting = 1'b0;
        count_cycles = 0;
        latency_probe = 1'b0;
        probe_edge = -1;
        latency_worst = 0;
        ready_tracking = 1'b0;
        ready_seen = 1'b0;
        held_checks = 0;
        chain_out_falls = 0;
        previous_field_valid = '0;
        previous_chain_out_valid = '0;
        agent_state = AGENT_IDLE;
        command_raise = 1'b0;
        command_drop = 1'b0;
        transfer_acked = 1'b0;
        ack_limit = 80;
        restart_gap = 0;
        gap = 0;
        gap_needed = 0;
        latency_worst_reg = 0;
        transfers_done = 0;
        core_reset_cycles = 0;
        reg_reset_cycles = 0;
        ack_before = 1'b0;
        reg_req = 1'b0;
        reg_addr = '0;
        reg_data = '0;
        scan_en = 1'b0;
        scan_in = '0;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        addr_valid = '0;
        addr_index = '0;
        addr_profile = '0;
        addr_chain_start = '0;
        addr_idle = '0;
        chain_in_data = '0;
        chain_in_valid = '0;
        for (int s = 0; s < 8; s++) begin
            mode[s] = MODE_OFF;
            shot[s] = 1'b0;
            idle_slots[s] = 0;
            headers_offered[s] = 0;
            operands_seen[s] = 0;
            op_field_falls[s] = 0;
            forward_falls[s] = 0;
            station_falls[s] = 0;
            previous_forward[s] = '0;
            previous_station[s] = '0;
            read_count[s] = 0;
            profile_mask[s] = 0;
            for (int i = 0; i < 8; i++) history_valid[s][i] = 1'b0;
        end
    end

    // Dispatch
    initial begin
        #0.001;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        traffic_state = 32'h9e3779b9 ^ seed;
        data_state = 32'h6a09e667 ^ (seed * 7919);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        $display("run %s, FIELD_W %0d, clk period %0.3f ns", test_name, FIELD_W, period_ns);
        case (test_name)
            "workload": test_workload();
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase
        $display("transfers %0d, worst acknowledge latency %0d reg_clk cycles, held-data checks %0d",
                 transfers_done, latency_worst_reg, held_checks);
        finish_run();
    end

endmodule
