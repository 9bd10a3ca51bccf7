--- a/rtl/adf_crossbar.v
+++ b/rtl/adf_crossbar.v
@@ -9,6 +9,7 @@
     parameter NUM_SOURCES = NUM_LOCAL + NUM_FIELDS
 ) (
     input  wire [NUM_FIELDS*NUM_SOURCES-1:0] select_onehot,
+    input  wire [NUM_FIELDS-1:0]             select_zero,
     input  wire [NUM_LOCAL*FIELD_W-1:0]      local_data,
     input  wire [NUM_FIELDS*FIELD_W-1:0]     upstream_data,
     input  wire [NUM_FIELDS-1:0]             upstream_valid,
@@ -39,14 +40,14 @@
     end
 endgenerate
 
-// Merge source valids, local fields always valid
+// Merge source valids, local fields and the zero source always valid
 wire [NUM_SOURCES-1:0] source_valid;
 
 assign source_valid = {upstream_valid, {NUM_LOCAL{1'b1}}};
 
 generate
     for (f = 0; f < NUM_FIELDS; f = f + 1) begin : field_valid
-        assign merged_valid[f] = |(select_onehot[f*NUM_SOURCES +: NUM_SOURCES] & source_valid);
+        assign merged_valid[f] = |(select_onehot[f*NUM_SOURCES +: NUM_SOURCES] & source_valid) | select_zero[f];
     end
 endgenerate
 
--- a/rtl/adf_select_decode.v
+++ b/rtl/adf_select_decode.v
@@ -16,10 +16,12 @@
     input  wire [NUM_FIELDS*SELECT_W-1:0]   profile_select,
     input  wire [NUM_FIELDS-1:0]            profile_enable,
     output reg                              merge_valid,
-    output reg  [NUM_FIELDS*NUM_SOURCES-1:0] select_onehot
+    output reg  [NUM_FIELDS*NUM_SOURCES-1:0] select_onehot,
+    output reg  [NUM_FIELDS-1:0]             select_zero
 );
 
 wire [NUM_FIELDS*NUM_SOURCES-1:0] next_onehot;
+wire [NUM_FIELDS-1:0]             next_zero;
 
 genvar f;
 genvar s;
@@ -45,6 +47,9 @@
 
             assign next_onehot[f*NUM_SOURCES + NUM_LOCAL + s] = read_valid ? (enable & ~read_chain_start & (code == UPSTREAM_CODE)) : (s == f);
         end
+
+        // Code 31 selects the constant-zero source, valid with a header alone
+        assign next_zero[f] = read_valid & enable & (code == 6'd31);
     end
 endgenerate
 
@@ -53,6 +58,11 @@
     select_onehot <= next_onehot;
 end
 
+// Register the zero selects apart, so that the one-hot selects keep their bits
+always @(posedge clk) begin
+    select_zero <= next_zero;
+end
+
 // Pipeline the header valid
 always @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/adf_stage.v
+++ b/rtl/adf_stage.v
@@ -82,6 +82,7 @@
 // edge 2
 wire                              merge_valid;
 wire [NUM_FIELDS*NUM_SOURCES-1:0] select_onehot;
+wire [NUM_FIELDS-1:0]             select_zero;
 wire [255:0]                      slice_data;
 wire [511:0]                      upstream_data;
 wire [NUM_FIELDS-1:0]             upstream_valid;
@@ -325,7 +326,8 @@
     .profile_select   (profile_select),
     .profile_enable   (profile_enable),
     .merge_valid      (merge_valid),
-    .select_onehot    (select_onehot)
+    .select_onehot    (select_onehot),
+    .select_zero      (select_zero)
 );
 
 // Merge local and upstream fields
@@ -336,6 +338,7 @@
     .NUM_SOURCES (NUM_SOURCES)
 ) u_crossbar (
     .select_onehot  (select_onehot),
+    .select_zero    (select_zero),
     .local_data     (slice_data),
     .upstream_data  (upstream_data),
     .upstream_valid (upstream_valid),
