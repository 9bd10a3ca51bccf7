deliberate test bug: the code 31 decode takes chain start in, as the upstream sources do, so a
chain-start header leaves a code 31 field invalid. Written by diff -u. Apply at the project root
with patch -p1 to the patched copy that make stage-eco-src writes.

--- a/build/stage_eco/src/rtl/adf_select_decode.v
+++ b/build/stage_eco/src/rtl/adf_select_decode.v
@@ -49,7 +49,7 @@
         end
 
         // Code 31 selects the constant-zero source, valid with a header alone
-        assign next_zero[f] = read_valid & enable & (code == 6'd31);
+        assign next_zero[f] = read_valid & enable & ~read_chain_start & (code == 6'd31);
     end
 endgenerate
 
