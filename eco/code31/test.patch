Release 1.2 testbench and model change for select code 31, written by diff -u from edited copies

--- a/model/adf_model.sv
+++ b/model/adf_model.sv
@@ -38,6 +38,9 @@
     logic [5:0]   prof_sel [0:8*8*NF-1];
     logic         prof_en [0:8*8*NF-1];
     logic         prof_defined [0:8*8*NF-1];
+    logic [5:0]   prof_next_sel [0:8*8*NF-1];
+    logic         prof_next_en [0:8*8*NF-1];
+    logic         prof_in_write [0:8*8*NF-1];
 
     // Transfer in flight or last dropped
     logic         pending;
@@ -61,10 +64,18 @@
     logic [7:0]          a1_read_known [0:7];
     logic [5:0]          a1_sel [0:7][0:NF-1];
     logic                a1_en [0:7][0:NF-1];
+    logic                a1_alt [0:7][0:NF-1];
+    logic [5:0]          a1_alt_sel [0:7][0:NF-1];
+    logic                a1_alt_en [0:7][0:NF-1];
+    int                  a1_entry [0:7][0:NF-1];
     logic                a2_valid [0:7];
     logic                a2_chain [0:7];
     logic [5:0]          a2_sel [0:7][0:NF-1];
     logic                a2_en [0:7][0:NF-1];
+    logic                a2_alt [0:7][0:NF-1];
+    logic [5:0]          a2_alt_sel [0:7][0:NF-1];
+    logic                a2_alt_en [0:7][0:NF-1];
+    int                  a2_entry [0:7][0:NF-1];
     logic [FW-1:0]       slice [0:7][0:NL-1];
     logic                slice_known [0:7][0:NL-1];
     logic [NF-1:0]       fin_valid [0:7];
@@ -77,6 +88,19 @@
     logic [NF-1:0]       fwd_valid [0:7];
     logic [FW-1:0]       fwd_data [0:7][0:NF-1];
     logic [NF-1:0]       fwd_known [0:7];
+    logic [NF-1:0]       out_zero [0:7];
+    logic                out_chain [0:7];
+    logic                out_entry_known [0:7];
+
+    // Outcome of the new profile value for a header read while the write was in flight
+    logic [NF-1:0]       alt_pending [0:7];
+    logic [NF-1:0]       alt_valid [0:7];
+    logic [FW-1:0]       alt_out_data [0:7][0:NF-1];
+    logic [FW-1:0]       alt_fwd_data [0:7][0:NF-1];
+    logic [NF-1:0]       alt_out_known [0:7];
+    logic [NF-1:0]       alt_fwd_known [0:7];
+    logic [NF-1:0]       alt_zero [0:7];
+    int                  alt_entry [0:7][0:NF-1];
 
     // Stations
     logic [NF-1:0]       station_valid [0:7];
@@ -94,8 +118,17 @@
             out_known[s] = '0;
             fwd_known[s] = '0;
             station_known[s] = '0;
+            out_zero[s] = '0;
+            alt_pending[s] = '0;
+            for (int f = 0; f < NF; f++) begin
+                a1_alt[s][f] = 1'b0;
+                a2_alt[s][f] = 1'b0;
+            end
+        end
+        for (int i = 0; i < 8 * 8 * NF; i++) begin
+            prof_defined[i] = 1'b0;
+            prof_in_write[i] = 1'b0;
         end
-        for (int i = 0; i < 8 * 8 * NF; i++) prof_defined[i] = 1'b0;
         pending = 1'b0;
         reset_seen = 1'b0;
     end
@@ -124,7 +157,16 @@
             if (ram_known[n] != 8'hff || staging_known[s] != 8'hff || ram[n] !== staging[s]) ram_known[n] = '0;
         end else if (word >= 17'h100 && word < 17'h200 && word[4:0] < NF) begin
             n = s * 8 * NF + word[7:5] * NF + word[4:0];
-            if (prof_sel[n] !== data[5:0] || prof_en[n] !== data[8]) prof_defined[n] = 1'b0;
+            if (prof_in_write[n]) begin
+                if (prof_next_sel[n] !== data[5:0] || prof_next_en[n] !== data[8]) begin
+                    prof_defined[n] = 1'b0;
+                    prof_in_write[n] = 1'b0;
+                end
+            end else if (prof_defined[n] && (prof_sel[n] !== data[5:0] || prof_en[n] !== data[8])) begin
+                prof_next_sel[n] = data[5:0];
+                prof_next_en[n] = data[8];
+                prof_in_write[n] = 1'b1;
+            end
         end
     endfunction
 
@@ -154,6 +196,7 @@
             prof_sel[n] = data[5:0];
             prof_en[n] = data[8];
             prof_defined[n] = 1'b1;
+            prof_in_write[n] = 1'b0;
         end
         if (pending && pending_addr == addr && pending_data == data) pending = 1'b0;
     endfunction
@@ -163,17 +206,74 @@
         return ram_known[s * 512 + index] == 8'hff;
     endfunction
 
+    // Source of one output field
+    function automatic void pick_source(input int s, input logic [5:0] sel, input logic chain,
+                                        output logic valid, output logic known, output logic [FW-1:0] data);
+        valid = 1'b0;
+        known = 1'b0;
+        data = '0;
+        if (sel < NL) begin
+            valid = 1'b1;
+            known = slice_known[s][sel];
+            data = slice[s][sel];
+        end else if (sel == 31) begin
+            valid = 1'b1;
+            known = 1'b1;
+        end else if (sel >= 32 && sel < 32 + NF) begin
+            valid = fin_valid[s][sel - 32] & !chain;
+            known = fin_known[s][sel - 32];
+            data = fin_data[s][sel - 32];
+        end
+    endfunction
+
+    // The design showed the new profile value for field f of stage s. Every later header of the stage
+    // must then use it too, including those already in the pipeline.
+    function automatic void take_new(input int s, input int f);
+        int n;
+        n = alt_entry[s][f];
+        out_field_valid[s][f] = alt_valid[s][f];
+        fwd_valid[s][f] = alt_valid[s][f];
+        out_data[s][f] = alt_out_data[s][f];
+        fwd_data[s][f] = alt_fwd_data[s][f];
+        out_known[s][f] = alt_out_known[s][f];
+        fwd_known[s][f] = alt_fwd_known[s][f];
+        out_zero[s][f] = alt_zero[s][f];
+        alt_pending[s][f] = 1'b0;
+        if (prof_in_write[n]) begin
+            prof_sel[n] = prof_next_sel[n];
+            prof_en[n] = prof_next_en[n];
+            prof_in_write[n] = 1'b0;
+        end
+        if (a2_alt[s][f] && a2_entry[s][f] == n) begin
+            a2_sel[s][f] = a2_alt_sel[s][f];
+            a2_en[s][f] = a2_alt_en[s][f];
+            a2_alt[s][f] = 1'b0;
+        end
+        if (a1_alt[s][f] && a1_entry[s][f] == n) begin
+            a1_sel[s][f] = a1_alt_sel[s][f];
+            a1_en[s][f] = a1_alt_en[s][f];
+            a1_alt[s][f] = 1'b0;
+        end
+    endfunction
+
+    function automatic void keep_old(input int s, input int f);
+        alt_pending[s][f] = 1'b0;
+    endfunction
+
     // Clock edge
     always @(posedge clk) begin : edge_step
         logic          core_reset;
         logic [NF-1:0] link_valid;
         logic [NF-1:0] link_known;
         logic [FW-1:0] link_data [0:NF-1];
-        logic [5:0]    sel;
         logic          src_valid;
         logic          src_known;
         logic [FW-1:0] src_data;
         logic          take;
+        logic          new_valid;
+        logic          new_known;
+        logic [FW-1:0] new_data;
+        logic          new_take;
         int            n;
 
         core_reset = !reset_dist;
@@ -191,22 +291,31 @@
             station_valid[s] = core_reset ? '0 : fwd_valid[s];
 
             // Edge 3: operand and forwarded-out registers
+            alt_pending[s] = '0;
             if (a2_valid[s]) begin
+                out_chain[s] = a2_chain[s];
+                out_entry_known[s] = 1'b1;
+                for (int i = 0; i < NL; i++) begin
+                    if (!slice_known[s][i]) out_entry_known[s] = 1'b0;
+                end
                 for (int f = 0; f < NF; f++) begin
-                    sel = a2_sel[s][f];
-                    src_valid = 1'b0;
-                    src_known = 1'b0;
-                    src_data = '0;
-                    if (sel < NL) begin
-                        src_valid = 1'b1;
-                        src_known = slice_known[s][sel];
-                        src_data = slice[s][sel];
-                    end else if (sel >= 32 && sel < 32 + NF) begin
-                        src_valid = fin_valid[s][sel - 32] & !a2_chain[s];
-                        src_known = fin_known[s][sel - 32];
-                        src_data = fin_data[s][sel - 32];
-                    end
+                    pick_source(s, a2_sel[s][f], a2_chain[s], src_valid, src_known, src_data);
                     take = a2_en[s][f] & src_valid;
+
+                    // Keep the outcome of the new profile value apart, for the testbench to choose
+                    if (a2_alt[s][f] && !core_reset) begin
+                        pick_source(s, a2_alt_sel[s][f], a2_chain[s], new_valid, new_known, new_data);
+                        new_take = a2_alt_en[s][f] & new_valid;
+                        alt_pending[s][f] = new_take != take || (take && (new_data !== src_data || new_known != src_known));
+                        alt_valid[s][f] = new_take;
+                        alt_out_data[s][f] = new_take ? new_data : out_data[s][f];
+                        alt_fwd_data[s][f] = new_take ? new_data : fwd_data[s][f];
+                        alt_out_known[s][f] = new_take ? new_known : out_known[s][f];
+                        alt_fwd_known[s][f] = new_take ? new_known : fwd_known[s][f];
+                        alt_zero[s][f] = new_take && a2_alt_sel[s][f] == 31;
+                        alt_entry[s][f] = a2_entry[s][f];
+                    end
+                    out_zero[s][f] = !core_reset && take && a2_sel[s][f] == 31;
                     out_field_valid[s][f] = core_reset ? 1'b0 : take;
                     if (take) begin
                         out_data[s][f] = src_data;
@@ -220,6 +329,7 @@
             end else begin
                 out_valid[s] = 1'b0;
                 out_field_valid[s] = '0;
+                out_zero[s] = '0;
                 for (int f = 0; f < NF; f++) begin
                     if (fin_valid[s][f]) begin
                         fwd_data[s][f] = fin_data[s][f];
@@ -257,6 +367,10 @@
             for (int f = 0; f < NF; f++) begin
                 a2_sel[s][f] = a1_sel[s][f];
                 a2_en[s][f] = a1_en[s][f];
+                a2_alt[s][f] = a1_alt[s][f];
+                a2_alt_sel[s][f] = a1_alt_sel[s][f];
+                a2_alt_en[s][f] = a1_alt_en[s][f];
+                a2_entry[s][f] = a1_entry[s][f];
             end
 
             // Edge 1: RAM read and selected profile
@@ -266,6 +380,10 @@
                 n = s * 8 * NF + a0_profile[s] * NF + f;
                 a1_sel[s][f] = prof_sel[n];
                 a1_en[s][f] = prof_en[n];
+                a1_alt[s][f] = prof_in_write[n];
+                a1_alt_sel[s][f] = prof_next_sel[n];
+                a1_alt_en[s][f] = prof_next_en[n];
+                a1_entry[s][f] = n;
                 if (reset_seen && a0_valid[s] && !core_reset && !prof_defined[n]) begin
                     $error("model: stage %0d header uses profile %0d field %0d, which is not defined",
                            s, a0_profile[s], f);
@@ -287,6 +405,7 @@
                 prof_en[i] = 1'b0;
                 if (!prof_defined[i]) prof_sel[i] = '0;
                 prof_defined[i] = 1'b1;
+                prof_in_write[i] = 1'b0;
             end
             if (pending) forget_target(pending_addr, pending_data);
         end
--- a/tb/adf_tb.sv
+++ b/tb/adf_tb.sv
@@ -221,6 +221,7 @@
     int  read_count [0:7];
     int  read_list [0:7][0:15];
     int  profile_mask [0:7];
+    bit  through_writes [0:7];
     int  chain_in_percent;
 
     // One header forced at the next edge
@@ -260,6 +261,11 @@
     logic [NF-1:0]   previous_chain_out_valid;
     logic [NF-1:0]   previous_forward [0:7];
     logic [NF-1:0]   previous_station [0:7];
+    int  zero_loads;
+    int  zero_loads_chain;
+    int  zero_loads_open_entry;
+    int  profile_old_seen;
+    int  profile_new_seen;
 
     always @(posedge clk) cycle <= cycle + 1;
 
@@ -323,10 +329,41 @@
         held_checks += $countones(ref_op_known & ~ref_op_field_valid) + $countones(ref_chain_out_known & ~ref_chain_out_valid);
     endfunction
 
+    // A header between a profile write's request and acknowledge may use the old or the new value. The model
+    // follows the design's choice, and from the first header with the new value on it allows only the new one.
+    function automatic void settle_profile_writes();
+        logic               dut_valid;
+        logic [FIELD_W-1:0] dut_data;
+        bit                 old_fits;
+        bit                 new_fits;
+        for (int s = 0; s < 8; s++) begin
+            for (int f = 0; f < NF; f++) begin
+                if (reference.alt_pending[s][f]) begin
+                    dut_valid = op_field_valid[s * NF + f];
+                    dut_data = op_data[s * 512 + f * FIELD_W +: FIELD_W];
+                    old_fits = dut_valid === reference.out_field_valid[s][f]
+                               && (!reference.out_known[s][f] || dut_data === reference.out_data[s][f]);
+                    new_fits = dut_valid === reference.alt_valid[s][f]
+                               && (!reference.alt_out_known[s][f] || dut_data === reference.alt_out_data[s][f]);
+                    if (new_fits && !old_fits) begin
+                        reference.take_new(s, f);
+                        profile_new_seen++;
+                    end else begin
+                        reference.keep_old(s, f);
+                        if (old_fits) profile_old_seen++;
+                    end
+                end
+            end
+        end
+    endfunction
+
     // Count operands, field transitions and the latency probe
     function automatic void collect();
         string text;
         for (int s = 0; s < 8; s++) begin
+            zero_loads += $countones(reference.out_zero[s]);
+            if (reference.out_chain[s]) zero_loads_chain += $countones(reference.out_zero[s]);
+            if (!reference.out_entry_known[s]) zero_loads_open_entry += $countones(reference.out_zero[s]);
             if (counting && op_valid[s] === 1'b1) operands_seen[s]++;
             op_field_falls[s] += $countones(previous_field_valid[s * NF +: NF] & ~op_field_valid[s * NF +: NF]);
             forward_falls[s] += $countones(previous_forward[s] & ~reference.fwd_valid[s]);
@@ -370,7 +407,8 @@
             idle = 1'b0;
             chain = traffic_below(100) < chain_percent[s];
             index = read_count[s] > 0 ? read_list[s][traffic_below(read_count[s])] : traffic_below(512);
-            allowed = (profile_mask[s] != 0 ? 8'(profile_mask[s]) : 8'hff) & ~profiles_in_write(s);
+            allowed = profile_mask[s] != 0 ? 8'(profile_mask[s]) : 8'hff;
+            if (!through_writes[s]) allowed &= ~profiles_in_write(s);
             profile = traffic_below(8);
             if (allowed != 8'hff && allowed != 0) begin
                 while (!allowed[profile]) profile = traffic_below(8);
@@ -426,6 +464,12 @@
         for (int w = 0; w < 16; w++) chain_in_data[w * 32 +: 32] = traffic_random();
     endfunction
 
+    // Settle ahead of the check, so the model's outputs follow the choice before they are compared
+    always @(posedge clk) begin
+        #(CLK_PERIOD_NS / 4.0);
+        if (checking) settle_profile_writes();
+    end
+
     always @(negedge clk) begin
         if (checking) check_outputs();
         collect();
@@ -860,13 +904,16 @@
         reg_write(stage_addr(s, PROFILE_BASE + 32 * p + f), profile_data(sel, enable));
     endtask
 
-    // Four local fields spread over the entry's words, in output fields 0 to 3
+    // Four local fields spread over the entry's words, in output fields 0 to 3, and the zero source in field 4
     function automatic int read_field(input int k);
         return (k * NL) / 4 + (NL >= 8 ? k % 2 : 0);
     endfunction
 
+    localparam ZERO_CODE = 31;
+
     task automatic load_read_profile(input int s, input int p);
         for (int k = 0; k < 4; k++) load_profile_field(s, p, k, read_field(k), 1'b1);
+        load_profile_field(s, p, 4, ZERO_CODE, 1'b1);
     endtask
 
     // Traffic tasks
@@ -1044,6 +1091,11 @@
         short_core_pulses = 0;
         short_reg_pulses = 0;
         held_checks = 0;
+        zero_loads = 0;
+        zero_loads_chain = 0;
+        zero_loads_open_entry = 0;
+        profile_old_seen = 0;
+        profile_new_seen = 0;
         chain_out_falls = 0;
         previous_field_valid = '0;
         previous_chain_out_valid = '0;
@@ -1108,6 +1160,7 @@
             previous_station[s] = '0;
             read_count[s] = 0;
             profile_mask[s] = 0;
+            through_writes[s] = 1'b0;
             latency[s] = -1;
             clear_edge[s] = -1000;
             for (int i = 0; i < 8; i++) history_valid[s][i] = 1'b0;
@@ -1198,6 +1251,156 @@
         '{4, 0, 31, 53}, '{2, 0, 25, 40}, '{2, 3, 11, 0}, '{2, 6, 9, 2}
     };
 
+    // Code 31 in profile 2 at every stage: fields 1 and 5 turn from local data to zero, field 2 to zero with
+    // enable 0, and fields 4 and 6 stay on a local and an upstream code
+    localparam ZERO_INDEX = 123;
+    localparam ZERO_PROFILE = 2;
+
+    function automatic logic [FIELD_W-1:0] field_of(input logic [511:0] bus, input int f);
+        return bus[f * FIELD_W +: FIELD_W];
+    endfunction
+
+    task automatic header_shot(input int s, input int index, input int p, input bit chain);
+        @(posedge clk);
+        shot[s] = 1'b1;
+        shot_valid[s] = 1'b1;
+        shot_idle[s] = 1'b0;
+        shot_index[s] = index;
+        shot_profile[s] = p;
+        shot_chain[s] = chain;
+    endtask
+
+    // One header to stage s with every other stage quiet, so the forwarded fields reach chain_out unchanged
+    task automatic zero_probe(input int s, input bit chain, inout int cleared);
+        logic [FIELD_W-1:0] earlier [0:2];
+        int fields [0:2];
+        string text;
+        fields = '{5, 1, 2};
+        header_shot(s, ZERO_INDEX, ZERO_PROFILE, chain);
+        clk_cycles(3);
+        @(negedge clk);
+        for (int k = 0; k < 3; k++) earlier[k] = field_of(op_data[s * 512 +: 512], fields[k]);
+
+        // Operand loaded at the third edge after the header
+        @(posedge clk);
+        @(negedge clk);
+        if (op_valid[s] !== 1'b1) fail($sformatf("stage %0d: no operand for the code 31 header", s));
+        for (int k = 0; k < 2; k++) begin
+            if (op_field_valid[s * NF + fields[k]] !== 1'b1 || field_of(op_data[s * 512 +: 512], fields[k]) !== '0) begin
+                $sformat(text, "stage %0d field %0d on code 31, chain start %0d: op valid %b data %h, expected valid zero",
+                         s, fields[k], chain, op_field_valid[s * NF + fields[k]], field_of(op_data[s * 512 +: 512], fields[k]));
+                fail(text);
+            end
+            if (earlier[k] !== '0) cleared++;
+        end
+        if (op_field_valid[s * NF + 2] !== 1'b0 || field_of(op_data[s * 512 +: 512], 2) !== earlier[2]) begin
+            $sformat(text, "stage %0d field 2 on code 31 with enable 0: op valid %b data %h, expected invalid holding %h",
+                     s, op_field_valid[s * NF + 2], field_of(op_data[s * 512 +: 512], 2), earlier[2]);
+            fail(text);
+        end
+
+        // Forwarded output, passed on by the quiet stages below
+        repeat (1 + 3 * (7 - s)) @(posedge clk);
+        @(negedge clk);
+        for (int k = 0; k < 2; k++) begin
+            if (chain_out_valid[fields[k]] !== 1'b1 || field_of(chain_out_data, fields[k]) !== '0) begin
+                $sformat(text, "stage %0d field %0d on code 31: chain_out valid %b data %h, expected valid zero",
+                         s, fields[k], chain_out_valid[fields[k]], field_of(chain_out_data, fields[k]));
+                fail(text);
+            end
+        end
+    endtask
+
+    task automatic zero_source_cases(input logic [255:0] entry [0:7]);
+        logic [255:0] marked [0:7];
+        int cleared;
+        int chained;
+        for (int s = 0; s < 8; s++) begin
+            marked[s] = entry[s];
+            marked[s][0 +: FIELD_W] = FIELD_W'(16'h5a5a);
+            marked[s][FIELD_W +: FIELD_W] = FIELD_W'(16'hc0de);
+            marked[s][3 * FIELD_W +: FIELD_W] = FIELD_W'(16'hbeef);
+        end
+        set_all_modes(MODE_IDLE);
+        note("code 31 after local data: entry 123 holds 0xBEEF in local field 3, profile 2 reads it in field 5");
+        for (int w = 0; w < 8; w++) begin
+            for (int s = 0; s < 8; s++) reg_queue(stage_addr(s, w), marked[s][w * 32 +: 32]);
+        end
+        for (int s = 0; s < 8; s++) reg_queue(stage_addr(s, COMMIT_WORD), ZERO_INDEX);
+        for (int s = 0; s < 8; s++) begin
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 1), profile_data(0, 1'b1));
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 2), profile_data(1, 1'b1));
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 4), profile_data(2, 1'b1));
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 5), profile_data(3, 1'b1));
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 6), profile_data(32 + 6, 1'b1));
+        end
+        reg_drain();
+        for (int s = 0; s < 8; s++) begin
+            header_shot(s, ZERO_INDEX, ZERO_PROFILE, 1'b0);
+            clk_cycles(6);
+            if (field_of(op_data[s * 512 +: 512], 5) !== FIELD_W'(16'hbeef)) begin
+                fail($sformatf("stage %0d field 5 did not load 0xBEEF from local field 3", s));
+            end
+        end
+
+        // Fields 1 and 5 to code 31, field 2 to code 31 with enable 0
+        for (int s = 0; s < 8; s++) begin
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 1), profile_data(ZERO_CODE, 1'b1));
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 2), profile_data(ZERO_CODE, 1'b0));
+            reg_queue(stage_addr(s, PROFILE_BASE + 32 * ZERO_PROFILE + 5), profile_data(ZERO_CODE, 1'b1));
+        end
+        reg_drain();
+        cleared = 0;
+        for (int s = 0; s < 8; s++) zero_probe(s, s % 2, cleared);
+        note($sformatf("code 31 after local data: %0d fields cleared from nonzero data on both outputs, field 2 disabled and held", cleared));
+        if (cleared != 16) fail("code 31 after local data: not every probed field held nonzero data before");
+
+        note("code 31 with chain start: the same headers with chain start flipped");
+        chained = zero_loads_chain;
+        for (int s = 0; s < 8; s++) zero_probe(s, !(s % 2), cleared);
+        note($sformatf("code 31 with chain start: %0d zero fields loaded under chain start", zero_loads_chain - chained));
+        if (zero_loads_chain == chained) fail("code 31 with chain start: no zero field loaded under chain start");
+
+        note("code 31 beside local and upstream codes: random headers on every profile, entry 123 among the reads");
+        for (int s = 0; s < 8; s++) begin
+            read_list[s][2] = ZERO_INDEX;
+            read_count[s] = 3;
+        end
+        set_all_modes(MODE_RANDOM);
+        clk_cycles(300);
+    endtask
+
+    // Profile writes to and from code 31 while every header of the stage uses the profile
+    task automatic zero_write_cases(input int s, input int p);
+        int codes [0:5];
+        bit enables [0:5];
+        int f;
+        int old_seen;
+        int new_seen;
+        f = (s + 3) % NF;
+        codes = '{30, ZERO_CODE, ZERO_CODE, ZERO_CODE, 3, ZERO_CODE};
+        enables = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
+        profile_mask[s] = 1 << p;
+        through_writes[s] = 1'b1;
+        set_mode(s, MODE_FULL);
+        for (int i = 0; i < 6; i++) begin
+            old_seen = profile_old_seen;
+            new_seen = profile_new_seen;
+            load_profile_field(s, p, f, codes[i], enables[i]);
+            clk_cycles(8);
+            if (i > 0) begin
+                note($sformatf("code 31 written under traffic: stage %0d profile %0d field %0d from code %0d enable %0d to code %0d enable %0d, %0d headers in flight took the old value before the new one held",
+                               s, p, f, codes[i - 1], enables[i - 1], codes[i], enables[i], profile_old_seen - old_seen));
+                if (profile_old_seen == old_seen || profile_new_seen == new_seen) begin
+                    fail("code 31 written under traffic: the headers between request and acknowledge did not see both values");
+                end
+            end
+        end
+        through_writes[s] = 1'b0;
+        profile_mask[s] = 0;
+        set_mode(s, MODE_RANDOM);
+    endtask
+
     task automatic test_select_codes();
         logic [255:0] entry [0:7];
         int seen_on [0:63];
@@ -1268,6 +1471,11 @@
             clk_cycles(300);
         end
 
+        zero_source_cases(entry);
+        zero_write_cases(1, 5);
+        zero_write_cases(6, 5);
+        note($sformatf("code 31 in select_codes: %0d zero fields loaded, %0d under chain start", zero_loads, zero_loads_chain));
+
         count_on = 0;
         count_off = 0;
         for (int c = 0; c < 64; c++) begin
@@ -1359,6 +1567,8 @@
     task automatic test_chain();
         logic [255:0] entry;
         bit covered;
+        int zero_wave;
+        int zero_before;
         start_up();
         for (int s = 0; s < 8; s++) begin
             entry = random_entry();
@@ -1367,6 +1577,7 @@
             entry[7 * 32 +: 32] = data_random();
             load_entry(s, 260, entry);
             for (int f = 0; f < NL; f += 2) load_profile_field(s, 0, f, 32 + f, 1'b1);
+            for (int f = 1; f < NF; f += 4) load_profile_field(s, 0, f, ZERO_CODE, 1'b1);
             for (int f = NL + 1; f < NF; f += 2) load_profile_field(s, 1, f, f - NL, 1'b1);
             for (int k = 0; k < 4; k++) load_profile_field(s, 2, NL + read_field(k), 32 + (NL + read_field(k) + 1) % NF, 1'b1);
             read_count[s] = 2;
@@ -1383,6 +1594,7 @@
 
         // Every field valid, then invalid, along the whole chain
         note("pass-through wave: all chain_in fields valid then invalid");
+        zero_wave = zero_loads;
         for (int s = 0; s < 8; s++) begin
             profile_mask[s] = 1;
             chain_percent[s] = 0;
@@ -1396,9 +1608,15 @@
         clk_cycles(40);
 
         // No headers: forwarded fields pass through, operand data holds
-        note("no headers: forwarded fields pass through the stages");
+        note("no headers: forwarded fields pass through the stages, profile 0 with code 31 in every fourth field");
         set_all_modes(MODE_OFF);
-        clk_cycles(200);
+        clk_cycles(4);
+        zero_before = zero_loads;
+        clk_cycles(196);
+        note($sformatf("code 31 fields passing upstream data without headers: %0d zero fields loaded in the wave before, none since",
+                       zero_before - zero_wave));
+        if (zero_before == zero_wave) fail("code 31 fields passing upstream data without headers: the wave loaded no zero field");
+        if (zero_loads != zero_before) fail("code 31 fields passing upstream data without headers: a zero field loaded with no header");
         set_all_modes(MODE_IDLE);
         clk_cycles(30);
 
@@ -1477,6 +1695,9 @@
         commit_cases(3, 10);
         commit_cases(6, 200);
         clk_cycles(30);
+        note($sformatf("code 31 at an entry under commit: %0d zero fields loaded by headers that read an entry in flight, %0d in all",
+                       zero_loads_open_entry, zero_loads));
+        if (zero_loads_open_entry == 0) fail("code 31 at an entry under commit: no header read an entry in flight with field 4 on code 31");
     endtask
 
     // rst_n alone: mid-traffic, mid-transfer, and an access in the first reg_clk cycle after it
@@ -1509,6 +1730,7 @@
         logic [255:0] entry [0:7];
         logic [255:0] changed;
         logic [31:0]  word;
+        int zero_before;
         start_up();
         for (int s = 0; s < 8; s++) begin
             entry[s] = random_entry();
@@ -1527,6 +1749,8 @@
         set_all_modes(MODE_RANDOM);
         clk_cycles(100);
 
+        note($sformatf("code 31 through rst_n: %0d zero fields loaded before the reset", zero_loads));
+        if (zero_loads == 0) fail("code 31 through rst_n: no zero field loaded before the reset");
         note("rst_n pulse under traffic, with a staging write in the first reg_clk cycle after it");
         set_all_modes(MODE_FULL);
         ready_seen = 1'b0;
@@ -1535,6 +1759,7 @@
         @(posedge clk);
         rst_n <= 1'b0;
         clk_cycles(20);
+        zero_before = zero_loads;
         rst_n <= 1'b1;
         reg_raise(stage_addr(2, 3), data_random());
         reg_finish();
@@ -1542,6 +1767,10 @@
         clk_cycles(30);
         ready_tracking = 1'b0;
 
+        note($sformatf("code 31 through rst_n: %0d zero fields loaded from the end of the reset to the first profile write",
+                       zero_loads - zero_before));
+        if (zero_loads != zero_before) fail("code 31 through rst_n: a zero field loaded while every enable was cleared");
+        zero_before = zero_loads;
         note("profiles cleared by rst_n; rewriting profile 1 while profile 0 is in use");
         for (int s = 0; s < 8; s++) rewrite_profile(s);
         note("reading entries written before rst_n, and committing the staging kept through it");
@@ -1550,6 +1779,8 @@
         read_list[2][2] = 21;
         read_count[2] = 3;
         clk_cycles(150);
+        note($sformatf("code 31 through rst_n: %0d zero fields loaded once the profiles were written again", zero_loads - zero_before));
+        if (zero_loads == zero_before) fail("code 31 through rst_n: no zero field loaded after the profiles were written again");
 
         note("rst_n while a commit waits under full traffic, request held");
         set_all_modes(MODE_FULL);
