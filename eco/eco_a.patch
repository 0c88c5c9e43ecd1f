# ============================================================================
# eco_a.patch : group end after micro-ops that write vtype or VL
# ============================================================================
--- a/rtl/stream_ctrl.v
+++ b/rtl/stream_ctrl.v
@@ -73,6 +73,7 @@
   reg [2:0]  first_offset;
   reg [3:0]  first_count;
   reg        first_last;
+  reg        first_vset_end;
   reg        second_valid;
   reg [5:0]  second_set;
   reg [2:0]  second_way;
@@ -81,13 +82,6 @@
   reg [3:0]  second_count;
   reg        second_vset_end;
 
-  // The base design does not read this bit. It is kept so that a group can
-  // be ended after a vset line by a change to use_second alone.
-  /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *)
-  reg        first_vset_end;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   // waiting chains, queue0 oldest
   reg        queue0_valid;
   reg [5:0]  queue0_set;
@@ -102,8 +96,9 @@
   // Advance decision
   // --------------------------------------------------------------------------
 
-  // registered inputs only
-  wire       use_second  = second_valid & (first_way[2] ^ second_way[2]);
+  // Registered inputs only. A first line that ends with a micro-op that
+  // writes vtype or VL is not paired, so the group ends with that micro-op.
+  wire       use_second  = second_valid & (first_way[2] ^ second_way[2]) & ~first_vset_end;
   wire [4:0] pair_total  = {1'b0, first_count} + {1'b0, second_count};
   wire       both_used   = use_second & (pair_total <= 5'd8);
   wire       advance_two = ~second_valid | both_used;
