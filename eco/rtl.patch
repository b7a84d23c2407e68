# ==============================================================================
# rtl.patch  Erasure candidates at or below the threshold
# ==============================================================================
--- a/rtl/erasure_marker.sv
+++ b/rtl/erasure_marker.sv
@@ -56,8 +56,8 @@
   logic candidate_b;
   logic a_goes_first;
 
-  assign candidate_a  = sym_a_valid & enable_now & (rel_a < threshold_now);
-  assign candidate_b  = sym_b_valid & enable_now & (rel_b < threshold_now);
+  assign candidate_a  = sym_a_valid & enable_now & (rel_a <= threshold_now);
+  assign candidate_b  = sym_b_valid & enable_now & (rel_b <= threshold_now);
   assign a_goes_first = candidate_a & (~candidate_b | (rel_a <= rel_b));
 
   logic [5:0] first_rel;
