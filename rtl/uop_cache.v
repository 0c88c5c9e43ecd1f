// ============================================================================
// uop_cache.v : micro-op cache top level
// ============================================================================
module uop_cache #(
  parameter CRACK_WIDTH = 2,
  parameter SCAN_CHAINS = 40
) (
  input  wire                   core_clk,
  input  wire                   core_rst_n,
  input  wire                   rp_clk,
  input  wire                   rp_rst_n,
  input  wire                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [SCAN_CHAINS-1:0] scan_out,
  input  wire                   fetch_valid,
  input  wire [47:0]            fetch_addr,
  output wire                   fetch_ready,
  input  wire [3:0]             dec_valid,
  input  wire [383:0]           dec_inst,
  output wire [2:0]             dec_credit,
  output wire                   dec_lookup_valid,
  output wire                   dec_lookup_hit,
  input  wire                   be_vset_valid,
  input  wire [7:0]             be_vtype,
  input  wire [8:0]             be_vl,
  output wire                   be_vset_ready,
  input  wire                   be_redirect,
  input  wire                   ren_ready,
  output wire [7:0]             ren_valid,
  output wire [511:0]           ren_uop,
  input  wire                   rp_req,
  input  wire                   rp_write,
  input  wire [11:0]            rp_addr,
  input  wire [63:0]            rp_wdata,
  output wire                   rp_ack,
  output wire [63:0]            rp_rdata,
  input  wire [295:0]           refill_in,
  output wire [295:0]           refill_out
);

  // Scan insertion connects the chains after synthesis.
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // ==========================================================================
  // Nets
  // ==========================================================================

  // broadcast control
  wire         redirect;
  wire         cache_enable;
  wire         flush_req;
  wire         recycle;
  wire [2:0]   recycle_ctx;
  wire         hit_pulse;
  wire         miss_pulse;

  // current context
  wire [2:0]   cur_ctx;
  wire [7:0]   cur_vtype;
  wire [8:0]   cur_vl;

  // tag macros
  wire         lookup_ce;
  wire [5:0]   lookup_set;
  wire         lookup_pending;
  wire         bld_tag_req;
  wire         tag_grant;
  wire         tag0_ce;
  wire         tag0_we;
  wire         tag1_ce;
  wire         tag1_we;
  wire [5:0]   tag_addr;
  wire [255:0] tag_wdata;
  wire [255:0] tag0_rdata;
  wire [255:0] tag1_rdata;

  // valid array
  wire [5:0]   va_rd_set;
  wire [55:0]  va_rd_row;
  wire         evict_valid;
  wire [5:0]   evict_set;
  wire [7:0]   evict_mask;
  wire         install_valid;
  wire [5:0]   install_set;
  wire [7:0]   install_mask;
  wire [2:0]   install_ctx;
  wire [2:0]   install_head;

  // outcome queue head
  wire         oq_valid;
  wire         oq_hit;
  wire [5:0]   oq_set;
  wire [8:0]   oq_head_ptr;
  wire [8:0]   oq_next_ptr;
  wire         oq_pop;
  wire         hit_go;
  wire [40:0]  oq_tag;
  wire [2:0]   oq_ctx;
  wire         oq_flushed;
  wire [7:0]   oq_pins;

  // stream status
  wire         stream_busy;
  wire         chain_done;
  wire         chain_last_bank;
  wire [3:0]   held_valid;
  wire [5:0]   held_set0;
  wire [5:0]   held_set1;
  wire [5:0]   held_set2;
  wire [5:0]   held_set3;
  wire [2:0]   held_way0;
  wire [2:0]   held_way1;
  wire [2:0]   held_way2;
  wire [2:0]   held_way3;

  // builder access to data and link macros
  wire         bld_macro_req;
  wire         bld_macro_gnt;
  wire [1:0]   bld_data_ce;
  wire [1:0]   bld_data_we;
  wire [7:0]   bld_data_addr0;
  wire [7:0]   bld_data_addr1;
  wire         bld_link_ce;
  wire         bld_link_we;
  wire [5:0]   bld_link_addr;
  wire [511:0] bld_line0;
  wire [511:0] bld_line1;
  wire [255:0] link_wdata;

  // data and link macro controls
  wire [1:0]   data_ce;
  wire [1:0]   data_we;
  wire [7:0]   data_addr0;
  wire [7:0]   data_addr1;
  wire         link_ce;
  wire         link_we;
  wire [5:0]   link_addr;
  wire [255:0] link_rdata;
  wire [511:0] data_rdata0;
  wire [511:0] data_rdata1;
  wire [511:0] data_wdata0;
  wire [511:0] data_wdata1;

  // stream groups
  wire         group_valid;
  wire         group_first_bank;
  wire [2:0]   group_offset;
  wire [3:0]   group_first_count;
  wire [7:0]   group_slot_valid;
  wire         deliver_space;

  // delivery select, common to the slices
  wire         slice_load;
  wire [1:0]   in_select;
  wire [3:0]   out_select;
  wire         out_force;
  wire [2:0]   skid_write;
  wire [2:0]   skid_stall_write;

  // slice-ordered micro-op bits, slice m at [128m+127:128m]
  wire [511:0] slice_crk_uops;
  wire [511:0] slice_ren_uop;

  // block sequencing and cracker lines
  wire         blk_start;
  wire [7:0]   blk_vtype;
  wire [8:0]   blk_vl;
  wire         blk_done;
  wire         cracker_idle;
  wire         bld_busy;
  wire [5:0]   pin_set;
  wire         crk_line_valid;
  wire [511:0] crk_line_uops;
  wire [3:0]   crk_line_count;
  wire         crk_line_vset_end;
  wire         crk_line_block_end;
  wire         crk_line_ready;

  // decode queue window
  wire [CRACK_WIDTH-1:0]    win_valid;
  wire [54*CRACK_WIDTH-1:0] win_entry;
  wire [2:0]                win_pop;

  // template store
  wire         tpl_ce;
  wire         tpl_we;
  wire [7:0]   tpl_addr;
  wire [63:0]  tpl_wdata;
  wire [63:0]  tpl_rdata;
  wire         tpl_req;
  wire         tpl_req_write;
  wire [7:0]   tpl_req_addr;
  wire [63:0]  tpl_req_wdata;
  wire         tpl_done;
  wire [63:0]  tpl_done_rdata;

  // ==========================================================================
  // Core reset register
  // ==========================================================================

  // core_rst_n reaches every core flop, so it is registered at its pin and the
  // distribution gets a whole cycle. The logic enters and leaves reset one
  // cycle after the port.
  reg core_reset_n;

  always @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // ==========================================================================
  // Lookup and arrays
  // ==========================================================================

  fetch_lookup u_fetch_lookup (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .fetch_valid      (fetch_valid),
    .fetch_addr       (fetch_addr),
    .fetch_ready      (fetch_ready),
    .be_redirect      (be_redirect),
    .redirect         (redirect),
    .dec_lookup_valid (dec_lookup_valid),
    .dec_lookup_hit   (dec_lookup_hit),
    .cache_enable     (cache_enable),
    .flush_req        (flush_req),
    .recycle          (recycle),
    .cur_ctx          (cur_ctx),
    .cur_vtype        (cur_vtype),
    .cur_vl           (cur_vl),
    .lookup_ce        (lookup_ce),
    .lookup_set       (lookup_set),
    .lookup_pending   (lookup_pending),
    .tag0_rdata       (tag0_rdata),
    .tag1_rdata       (tag1_rdata),
    .va_rd_row        (va_rd_row),
    .bld_tag_req      (bld_tag_req),
    .tag_grant        (tag_grant),
    .oq_valid         (oq_valid),
    .oq_hit           (oq_hit),
    .oq_set           (oq_set),
    .oq_head_ptr      (oq_head_ptr),
    .oq_next_ptr      (oq_next_ptr),
    .oq_pop           (oq_pop),
    .hit_go           (hit_go),
    .oq_tag           (oq_tag),
    .oq_ctx           (oq_ctx),
    .oq_flushed       (oq_flushed),
    .pin_set          (pin_set),
    .oq_pins          (oq_pins),
    .stream_busy      (stream_busy),
    .cracker_idle     (cracker_idle),
    .blk_start        (blk_start),
    .blk_vtype        (blk_vtype),
    .blk_vl           (blk_vl),
    .blk_done         (blk_done),
    .bld_busy         (bld_busy),
    .hit_pulse        (hit_pulse),
    .miss_pulse       (miss_pulse)
  );

  valid_array u_valid_array (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rd_set        (va_rd_set),
    .rd_row        (va_rd_row),
    .flush         (flush_req),
    .recycle       (recycle),
    .recycle_ctx   (recycle_ctx),
    .evict_valid   (evict_valid),
    .evict_set     (evict_set),
    .evict_mask    (evict_mask),
    .install_valid (install_valid),
    .install_set   (install_set),
    .install_mask  (install_mask),
    .install_ctx   (install_ctx),
    .install_head  (install_head)
  );

  context_table u_context_table (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .be_vset_valid (be_vset_valid),
    .be_vtype      (be_vtype),
    .be_vl         (be_vl),
    .be_vset_ready (be_vset_ready),
    .cur_ctx       (cur_ctx),
    .cur_vtype     (cur_vtype),
    .cur_vl        (cur_vl),
    .recycle       (recycle),
    .recycle_ctx   (recycle_ctx)
  );

  // ==========================================================================
  // Install
  // ==========================================================================

  // Held low in the base revision. ECO B drives it with its overflow-store
  // check, which the builder applies at install.
  line_builder u_line_builder (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .redirect           (redirect),
    .cache_enable       (cache_enable),
    .flush_req          (flush_req),
    .recycle            (recycle),
    .build_drop         (1'b0),
    .blk_start          (blk_start),
    .bld_busy           (bld_busy),
    .oq_set             (oq_set),
    .oq_tag             (oq_tag),
    .oq_ctx             (oq_ctx),
    .oq_flushed         (oq_flushed),
    .pin_set            (pin_set),
    .oq_pins            (oq_pins),
    .chain_done         (chain_done),
    .chain_last_bank    (chain_last_bank),
    .held_valid         (held_valid),
    .held_set0          (held_set0),
    .held_set1          (held_set1),
    .held_set2          (held_set2),
    .held_set3          (held_set3),
    .held_way0          (held_way0),
    .held_way1          (held_way1),
    .held_way2          (held_way2),
    .held_way3          (held_way3),
    .crk_line_valid     (crk_line_valid),
    .crk_line_ready     (crk_line_ready),
    .crk_line_uops      (crk_line_uops),
    .crk_line_count     (crk_line_count),
    .crk_line_vset_end  (crk_line_vset_end),
    .crk_line_block_end (crk_line_block_end),
    .lookup_ce          (lookup_ce),
    .lookup_set         (lookup_set),
    .lookup_pending     (lookup_pending),
    .bld_tag_req        (bld_tag_req),
    .tag_grant          (tag_grant),
    .tag0_ce            (tag0_ce),
    .tag0_we            (tag0_we),
    .tag1_ce            (tag1_ce),
    .tag1_we            (tag1_we),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .tag0_rdata         (tag0_rdata),
    .tag1_rdata         (tag1_rdata),
    .va_rd_set          (va_rd_set),
    .va_rd_row          (va_rd_row),
    .evict_valid        (evict_valid),
    .evict_set          (evict_set),
    .evict_mask         (evict_mask),
    .install_valid      (install_valid),
    .install_set        (install_set),
    .install_mask       (install_mask),
    .install_ctx        (install_ctx),
    .install_head       (install_head),
    .bld_macro_req      (bld_macro_req),
    .bld_macro_gnt      (bld_macro_gnt),
    .bld_data_ce        (bld_data_ce),
    .bld_data_we        (bld_data_we),
    .bld_data_addr0     (bld_data_addr0),
    .bld_data_addr1     (bld_data_addr1),
    .bld_link_ce        (bld_link_ce),
    .bld_link_we        (bld_link_we),
    .bld_link_addr      (bld_link_addr),
    .link_rdata         (link_rdata),
    .link_wdata         (link_wdata),
    .bld_line0          (bld_line0),
    .bld_line1          (bld_line1)
  );

  // ==========================================================================
  // Tag and link macros
  // ==========================================================================

  sram_64x256 u_tag0 (
    .clk   (core_clk),
    .ce    (tag0_ce),
    .we    (tag0_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag0_rdata)
  );

  sram_64x256 u_tag1 (
    .clk   (core_clk),
    .ce    (tag1_ce),
    .we    (tag1_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag1_rdata)
  );

  sram_64x256 u_link (
    .clk   (core_clk),
    .ce    (link_ce),
    .we    (link_we),
    .addr  (link_addr),
    .wdata (link_wdata),
    .rdata (link_rdata)
  );

  // ==========================================================================
  // Data macros
  // ==========================================================================

  // Macro m of a bank holds bits [16m+15:16m] of every slot, so the
  // builder's lines are regrouped by slice on their way in.
  genvar slice_index;
  genvar slot_index;
  generate
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin : g_line_order
      for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : g_slot
        assign data_wdata0[128*slice_index+16*slot_index +: 16] = bld_line0[64*slot_index+16*slice_index +: 16];
        assign data_wdata1[128*slice_index+16*slot_index +: 16] = bld_line1[64*slot_index+16*slice_index +: 16];
      end
    end
  endgenerate

  sram_256x128 u_data_b0_m0 (
    .clk   (core_clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr0),
    .wdata (data_wdata0[127:0]),
    .rdata (data_rdata0[127:0])
  );

  sram_256x128 u_data_b0_m1 (
    .clk   (core_clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr0),
    .wdata (data_wdata0[255:128]),
    .rdata (data_rdata0[255:128])
  );

  sram_256x128 u_data_b0_m2 (
    .clk   (core_clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr0),
    .wdata (data_wdata0[383:256]),
    .rdata (data_rdata0[383:256])
  );

  sram_256x128 u_data_b0_m3 (
    .clk   (core_clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr0),
    .wdata (data_wdata0[511:384]),
    .rdata (data_rdata0[511:384])
  );

  sram_256x128 u_data_b1_m0 (
    .clk   (core_clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr1),
    .wdata (data_wdata1[127:0]),
    .rdata (data_rdata1[127:0])
  );

  sram_256x128 u_data_b1_m1 (
    .clk   (core_clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr1),
    .wdata (data_wdata1[255:128]),
    .rdata (data_rdata1[255:128])
  );

  sram_256x128 u_data_b1_m2 (
    .clk   (core_clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr1),
    .wdata (data_wdata1[383:256]),
    .rdata (data_rdata1[383:256])
  );

  sram_256x128 u_data_b1_m3 (
    .clk   (core_clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr1),
    .wdata (data_wdata1[511:384]),
    .rdata (data_rdata1[511:384])
  );

  // ==========================================================================
  // Hit delivery
  // ==========================================================================

  stream_ctrl u_stream_ctrl (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .redirect           (redirect),
    .oq_valid           (oq_valid),
    .oq_hit             (oq_hit),
    .oq_set             (oq_set),
    .oq_head_ptr        (oq_head_ptr),
    .oq_next_ptr        (oq_next_ptr),
    .oq_pop             (oq_pop),
    .hit_go             (hit_go),
    .stream_busy        (stream_busy),
    .chain_done         (chain_done),
    .chain_last_bank    (chain_last_bank),
    .held_valid         (held_valid),
    .held_set0          (held_set0),
    .held_set1          (held_set1),
    .held_set2          (held_set2),
    .held_set3          (held_set3),
    .held_way0          (held_way0),
    .held_way1          (held_way1),
    .held_way2          (held_way2),
    .held_way3          (held_way3),
    .bld_macro_req      (bld_macro_req),
    .bld_macro_gnt      (bld_macro_gnt),
    .bld_data_ce        (bld_data_ce),
    .bld_data_we        (bld_data_we),
    .bld_data_addr0     (bld_data_addr0),
    .bld_data_addr1     (bld_data_addr1),
    .bld_link_ce        (bld_link_ce),
    .bld_link_we        (bld_link_we),
    .bld_link_addr      (bld_link_addr),
    .data_ce            (data_ce),
    .data_we            (data_we),
    .data_addr0         (data_addr0),
    .data_addr1         (data_addr1),
    .link_ce            (link_ce),
    .link_we            (link_we),
    .link_addr          (link_addr),
    .link_rdata         (link_rdata),
    .deliver_space      (deliver_space),
    .group_valid        (group_valid),
    .group_first_bank   (group_first_bank),
    .group_offset       (group_offset),
    .group_first_count  (group_first_count),
    .group_slot_valid   (group_slot_valid)
  );

  // Slice m carries bits [16m+15:16m] of every micro-op slot.
  generate
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin : g_slice_order
      for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : g_slot
        assign slice_crk_uops[128*slice_index+16*slot_index +: 16] = crk_line_uops[64*slot_index+16*slice_index +: 16];
        assign ren_uop[64*slot_index+16*slice_index +: 16]         = slice_ren_uop[128*slice_index+16*slot_index +: 16];
      end
    end
  endgenerate

  xbar_slice u_xbar_slice0 (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .bank0_rdata      (data_rdata0[127:0]),
    .bank1_rdata      (data_rdata1[127:0]),
    .first_bank       (group_first_bank),
    .first_offset     (group_offset),
    .first_count      (group_first_count),
    .slice_load       (slice_load),
    .in_select        (in_select),
    .out_select       (out_select),
    .out_force        (out_force),
    .skid_write       (skid_write),
    .skid_stall_write (skid_stall_write),
    .ren_ready        (ren_ready),
    .crk_uops         (slice_crk_uops[127:0]),
    .ren_uop          (slice_ren_uop[127:0])
  );

  xbar_slice u_xbar_slice1 (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .bank0_rdata      (data_rdata0[255:128]),
    .bank1_rdata      (data_rdata1[255:128]),
    .first_bank       (group_first_bank),
    .first_offset     (group_offset),
    .first_count      (group_first_count),
    .slice_load       (slice_load),
    .in_select        (in_select),
    .out_select       (out_select),
    .out_force        (out_force),
    .skid_write       (skid_write),
    .skid_stall_write (skid_stall_write),
    .ren_ready        (ren_ready),
    .crk_uops         (slice_crk_uops[255:128]),
    .ren_uop          (slice_ren_uop[255:128])
  );

  xbar_slice u_xbar_slice2 (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .bank0_rdata      (data_rdata0[383:256]),
    .bank1_rdata      (data_rdata1[383:256]),
    .first_bank       (group_first_bank),
    .first_offset     (group_offset),
    .first_count      (group_first_count),
    .slice_load       (slice_load),
    .in_select        (in_select),
    .out_select       (out_select),
    .out_force        (out_force),
    .skid_write       (skid_write),
    .skid_stall_write (skid_stall_write),
    .ren_ready        (ren_ready),
    .crk_uops         (slice_crk_uops[383:256]),
    .ren_uop          (slice_ren_uop[383:256])
  );

  xbar_slice u_xbar_slice3 (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .bank0_rdata      (data_rdata0[511:384]),
    .bank1_rdata      (data_rdata1[511:384]),
    .first_bank       (group_first_bank),
    .first_offset     (group_offset),
    .first_count      (group_first_count),
    .slice_load       (slice_load),
    .in_select        (in_select),
    .out_select       (out_select),
    .out_force        (out_force),
    .skid_write       (skid_write),
    .skid_stall_write (skid_stall_write),
    .ren_ready        (ren_ready),
    .crk_uops         (slice_crk_uops[511:384]),
    .ren_uop          (slice_ren_uop[511:384])
  );

  deliver u_deliver (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .redirect         (redirect),
    .group_valid      (group_valid),
    .group_slot_valid (group_slot_valid),
    .stream_busy      (stream_busy),
    .deliver_space    (deliver_space),
    .crk_line_valid   (crk_line_valid),
    .crk_line_count   (crk_line_count),
    .crk_line_ready   (crk_line_ready),
    .ren_ready        (ren_ready),
    .ren_valid        (ren_valid),
    .slice_load       (slice_load),
    .in_select        (in_select),
    .out_select       (out_select),
    .out_force        (out_force),
    .skid_write       (skid_write),
    .skid_stall_write (skid_stall_write)
  );

  // ==========================================================================
  // Miss path
  // ==========================================================================

  decode_queue #(
    .CRACK_WIDTH (CRACK_WIDTH)
  ) u_decode_queue (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .redirect        (redirect),
    .dec_valid       (dec_valid),
    .dec_inst        (dec_inst),
    .dec_credit      (dec_credit),
    .win_valid       (win_valid),
    .win_entry       (win_entry),
    .win_pop         (win_pop)
  );

  cracker #(
    .CRACK_WIDTH (CRACK_WIDTH)
  ) u_cracker (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .redirect           (redirect),
    .blk_start          (blk_start),
    .blk_vtype          (blk_vtype),
    .blk_vl             (blk_vl),
    .blk_done           (blk_done),
    .cracker_idle       (cracker_idle),
    .win_valid          (win_valid),
    .win_entry          (win_entry),
    .win_pop            (win_pop),
    .crk_line_valid     (crk_line_valid),
    .crk_line_uops      (crk_line_uops),
    .crk_line_count     (crk_line_count),
    .crk_line_vset_end  (crk_line_vset_end),
    .crk_line_block_end (crk_line_block_end),
    .crk_line_ready     (crk_line_ready),
    .tpl_ce             (tpl_ce),
    .tpl_we             (tpl_we),
    .tpl_addr           (tpl_addr),
    .tpl_wdata          (tpl_wdata),
    .tpl_rdata          (tpl_rdata),
    .tpl_req            (tpl_req),
    .tpl_req_write      (tpl_req_write),
    .tpl_req_addr       (tpl_req_addr),
    .tpl_req_wdata      (tpl_req_wdata),
    .tpl_done           (tpl_done),
    .tpl_done_rdata     (tpl_done_rdata)
  );

  sram_256x64 u_template (
    .clk   (core_clk),
    .ce    (tpl_ce),
    .we    (tpl_we),
    .addr  (tpl_addr),
    .wdata (tpl_wdata),
    .rdata (tpl_rdata)
  );

  // ==========================================================================
  // Register port and refill bus
  // ==========================================================================

  rp_if u_rp_if (
    .rp_clk         (rp_clk),
    .rp_rst_n       (rp_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .cache_enable   (cache_enable),
    .flush_req      (flush_req),
    .hit_pulse      (hit_pulse),
    .miss_pulse     (miss_pulse),
    .tpl_req        (tpl_req),
    .tpl_req_write  (tpl_req_write),
    .tpl_req_addr   (tpl_req_addr),
    .tpl_req_wdata  (tpl_req_wdata),
    .tpl_done       (tpl_done),
    .tpl_done_rdata (tpl_done_rdata)
  );

  refill_pipe u_refill_pipe (
    .clk        (core_clk),
    .refill_in  (refill_in),
    .refill_out (refill_out)
  );

endmodule
