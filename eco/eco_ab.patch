# ============================================================================
# eco_ab.patch : store bypass bit for overflow stores
# ============================================================================
--- a/rtl/cracker.v
+++ b/rtl/cracker.v
@@ -26,6 +26,7 @@
   output reg  [3:0]                crk_line_count,
   output reg                       crk_line_vset_end,
   output reg                       crk_line_block_end,
+  output reg                       crk_overflow_store,
   input  wire                      crk_line_ready,
 
   // template store
@@ -569,6 +570,24 @@
     end
   end
 
+  // ------------------------------------------------------------ overflow store
+  // A segment store of more than 8 micro-ops marks its block until the
+  // block's last line is handed over. Its last micro-op has field len - 1 and
+  // register n - 1, so n x len > 8 is decided from those two fields.
+  wire long_store     = expand_lane_entry[0][FORM +: 6] == 6'd18;
+  wire long_overflow  = (expand_long_step[2] && expand_long_reg != 3'd0)
+                      || (expand_long_reg[2] && expand_long_step != 3'd0)
+                      || (expand_long_step[1] && expand_long_reg[1]);
+  wire overflow_store = expand_step && expand_long && expand_long_last && long_store && long_overflow;
+  wire block_handed   = crk_line_valid && crk_line_ready && crk_line_block_end;
+
+  always @(posedge clk) begin
+    if (!rst_n || redirect)
+      crk_overflow_store <= 1'b0;
+    else
+      crk_overflow_store <= overflow_store || (crk_overflow_store && !block_handed);
+  end
+
   generate
     for (g = 0; g < 8; g = g + 1) begin : line_word
       assign crk_line_uops[64*g +: 64] = {line_uop[g][46:17], line_vtype, line_vl, line_uop[g][16:0]};
--- a/rtl/line_builder.v
+++ b/rtl/line_builder.v
@@ -556,7 +556,7 @@
   // Install
   // ==========================================================================
 
-  wire keep_build = cache_enable && !bld_flushed && !flush_now && !redirect && !build_drop;
+  wire keep_build = cache_enable && !bld_flushed && !flush_now && !redirect;
 
   assign install_valid = (state == INSTALL) && keep_build;
   assign install_set   = bld_set;
@@ -576,7 +576,7 @@
           state_next = CAPTURE;
       CAPTURE:
         if (capture && crk_line_block_end) begin
-          if (too_long || line_index[2] || !cache_enable)
+          if (too_long || line_index[2] || !cache_enable || build_drop)
             state_next = FINISH;
           else
             state_next = HOLD;
--- a/rtl/rp_if.v
+++ b/rtl/rp_if.v
@@ -16,6 +16,7 @@
   output reg  [63:0] rp_rdata,
 
   output reg         cache_enable,
+  output reg         store_bypass,
   output reg         flush_req,
   input  wire        hit_pulse,
   input  wire        miss_pulse,
@@ -265,14 +266,20 @@
   wire        register_write = access_done && access_write;
   wire        control_write  = register_write && access_addr == ADDR_CONTROL;
 
+  // Setting the store bypass flushes, so no overflow store stays cached.
+  wire        bypass_set     = control_write && access_wdata[2] && !store_bypass;
+
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
       cache_enable <= 1'b1;
+      store_bypass <= 1'b0;
       flush_req    <= 1'b0;
     end else begin
-      if (control_write)
+      if (control_write) begin
         cache_enable <= access_wdata[0];
-      flush_req <= (control_write && access_wdata[1]) || (register_write && access_template);
+        store_bypass <= access_wdata[2];
+      end
+      flush_req <= (control_write && access_wdata[1]) || bypass_set || (register_write && access_template);
     end
   end
 
@@ -293,7 +300,7 @@
 
   always @(*) begin
     case (access_addr)
-      ADDR_CONTROL: read_value = {63'd0, cache_enable};
+      ADDR_CONTROL: read_value = {61'd0, store_bypass, 1'b0, cache_enable};
       ADDR_HITS:    read_value = {32'd0, hit_count};
       ADDR_MISSES:  read_value = {32'd0, miss_count};
       default:      read_value = access_template ? tpl_done_rdata : 64'd0;
--- a/rtl/uop_cache.v
+++ b/rtl/uop_cache.v
@@ -50,6 +50,7 @@
   // broadcast control
   wire         redirect;
   wire         cache_enable;
+  wire         store_bypass;
   wire         flush_req;
   wire         recycle;
   wire [2:0]   recycle_ctx;
@@ -176,7 +177,9 @@
   wire [3:0]   crk_line_count;
   wire         crk_line_vset_end;
   wire         crk_line_block_end;
+  wire         crk_overflow_store;
   wire         crk_line_ready;
+  wire         build_drop;
 
   // decode queue window
   wire [CRACK_WIDTH-1:0]    win_valid;
@@ -297,8 +300,10 @@
   // Install
   // ==========================================================================
 
-  // Held low in the base revision. ECO B drives it with its overflow-store
-  // check, which the builder applies at install.
+  // A block that holds an overflow store is not built while the store bypass
+  // is set. The builder checks it at the block's last line.
+  assign build_drop = store_bypass & crk_overflow_store;
+
   line_builder u_line_builder (
     .clk                (core_clk),
     .rst_n              (core_reset_n),
@@ -307,7 +312,7 @@
     .cache_enable       (cache_enable),
     .flush_req          (flush_req),
     .recycle            (recycle),
-    .build_drop         (1'b0),
+    .build_drop         (build_drop),
     .blk_start          (blk_start),
     .bld_busy           (bld_busy),
     .oq_set             (oq_set),
@@ -689,6 +694,7 @@
     .crk_line_count     (crk_line_count),
     .crk_line_vset_end  (crk_line_vset_end),
     .crk_line_block_end (crk_line_block_end),
+    .crk_overflow_store (crk_overflow_store),
     .crk_line_ready     (crk_line_ready),
     .tpl_ce             (tpl_ce),
     .tpl_we             (tpl_we),
@@ -729,6 +735,7 @@
     .rp_ack         (rp_ack),
     .rp_rdata       (rp_rdata),
     .cache_enable   (cache_enable),
+    .store_bypass   (store_bypass),
     .flush_req      (flush_req),
     .hit_pulse      (hit_pulse),
     .miss_pulse     (miss_pulse),
