// ============================================================================
// stream_ctrl.v : hit stream pair loop and macro port control
// ============================================================================
module stream_ctrl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         redirect,

  input  wire         oq_valid,
  input  wire         oq_hit,
  input  wire [5:0]   oq_set,
  input  wire [8:0]   oq_head_ptr,
  input  wire [8:0]   oq_next_ptr,
  input  wire         hit_go,
  output wire         oq_pop,

  output wire         stream_busy,
  output reg          chain_done,
  output reg          chain_last_bank,
  output wire [3:0]   held_valid,
  output wire [5:0]   held_set0,
  output wire [5:0]   held_set1,
  output wire [5:0]   held_set2,
  output wire [5:0]   held_set3,
  output wire [2:0]   held_way0,
  output wire [2:0]   held_way1,
  output wire [2:0]   held_way2,
  output wire [2:0]   held_way3,

  input  wire         bld_macro_req,
  output reg          bld_macro_gnt,
  input  wire [1:0]   bld_data_ce,
  input  wire [1:0]   bld_data_we,
  input  wire [7:0]   bld_data_addr0,
  input  wire [7:0]   bld_data_addr1,
  input  wire         bld_link_ce,
  input  wire         bld_link_we,
  input  wire [5:0]   bld_link_addr,

  output wire [1:0]   data_ce,
  output wire [1:0]   data_we,
  output wire [7:0]   data_addr0,
  output wire [7:0]   data_addr1,
  output wire         link_ce,
  output wire         link_we,
  output wire [5:0]   link_addr,
  // Bits 31:18 of every way entry are zero and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0] link_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire         deliver_space,
  output wire         group_valid,
  output wire         group_first_bank,
  output wire [2:0]   group_offset,
  output wire [3:0]   group_first_count,
  output wire [7:0]   group_slot_valid
);

  // A line pointer is {vset_end, count[3:0], way[2:0], valid}.

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // pair of lines (L0, L1)
  reg        pair_valid;
  reg        pair_read;
  reg        slice_stage_valid;
  reg [5:0]  first_set;
  reg [2:0]  first_way;
  reg [2:0]  first_head;
  reg [2:0]  first_offset;
  reg [3:0]  first_count;
  reg        first_last;
  reg        second_valid;
  reg [5:0]  second_set;
  reg [2:0]  second_way;
  reg [7:0]  second_way_hot;
  reg [2:0]  second_head;
  reg [3:0]  second_count;
  reg        second_vset_end;

  // The base design does not read this bit. It is kept so that a group can
  // be ended after a vset line by a change to use_second alone.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  reg        first_vset_end;
  /* verilator lint_on UNUSEDSIGNAL */

  // waiting chains, queue0 oldest
  reg        queue0_valid;
  reg [5:0]  queue0_set;
  reg [8:0]  queue0_head;
  reg [8:0]  queue0_next;
  reg        queue1_valid;
  reg [5:0]  queue1_set;
  reg [8:0]  queue1_head;
  reg [8:0]  queue1_next;

  // --------------------------------------------------------------------------
  // Advance decision
  // --------------------------------------------------------------------------

  // registered inputs only
  wire       use_second  = second_valid & (first_way[2] ^ second_way[2]);
  wire [4:0] pair_total  = {1'b0, first_count} + {1'b0, second_count};
  wire       both_used   = use_second & (pair_total <= 5'd8);
  wire       advance_two = ~second_valid | both_used;

  wire [3:0] carry_offset = 4'd8 - first_count;
  wire [3:0] carry_count  = second_count - carry_offset;

  wire [4:0] group_total = use_second ? pair_total : {1'b0, first_count};

  // --------------------------------------------------------------------------
  // Link entry of the second line
  // --------------------------------------------------------------------------

  wire [17:0] link_entry = ({18{second_way_hot[0]}} & link_rdata[17:0])
                         | ({18{second_way_hot[1]}} & link_rdata[49:32])
                         | ({18{second_way_hot[2]}} & link_rdata[81:64])
                         | ({18{second_way_hot[3]}} & link_rdata[113:96])
                         | ({18{second_way_hot[4]}} & link_rdata[145:128])
                         | ({18{second_way_hot[5]}} & link_rdata[177:160])
                         | ({18{second_way_hot[6]}} & link_rdata[209:192])
                         | ({18{second_way_hot[7]}} & link_rdata[241:224]);

  wire [8:0]  link_next  = link_entry[8:0];
  wire [8:0]  link_after = link_entry[17:9];
  wire        next_ok    = pair_read & second_valid & link_next[0];
  wire        after_ok   = link_after[0];

  // --------------------------------------------------------------------------
  // Source select
  // --------------------------------------------------------------------------

  wire mode_loop  = pair_read;
  wire mode_hold  = pair_valid & ~pair_read;
  wire mode_queue = ~pair_valid & queue0_valid;
  wire mode_fetch = ~pair_valid & ~queue0_valid;

  wire fetch_take = oq_valid & oq_hit & hit_go & oq_head_ptr[0] & ~bld_macro_req & ~bld_macro_gnt & ~redirect;

  // next first line
  wire first_from_second = mode_loop & ~advance_two;
  wire first_from_next   = mode_loop & advance_two & next_ok;
  wire first_from_queue  = (mode_loop & advance_two & ~next_ok) | mode_queue;
  wire first_from_fetch  = mode_fetch;

  // next second line
  wire second_from_next   = first_from_second & next_ok;
  wire second_from_after  = first_from_next & after_ok;
  wire second_from_queue  = (first_from_second & ~next_ok) | (first_from_next & ~after_ok);
  wire second_from_queue0 = first_from_queue & queue0_next[0];
  wire second_from_queue1 = first_from_queue & ~queue0_next[0];
  wire second_from_fetch  = mode_fetch;

  wire next_first_valid = first_from_second | first_from_next | (first_from_queue & queue0_valid) | (first_from_fetch & fetch_take) | mode_hold;

  // --------------------------------------------------------------------------
  // Next pair
  // --------------------------------------------------------------------------

  wire [8:1] second_ptr = {second_vset_end, second_count, second_way};

  wire [8:1] next_first_ptr = ({8{first_from_second}} & second_ptr[8:1])
                            | ({8{first_from_next}}   & link_next[8:1])
                            | ({8{first_from_queue}}  & queue0_head[8:1])
                            | ({8{first_from_fetch}}  & oq_head_ptr[8:1]);

  wire [5:0] next_first_set = ({6{first_from_second | first_from_next}} & second_set)
                            | ({6{first_from_queue}}                    & queue0_set)
                            | ({6{first_from_fetch}}                    & oq_set);

  wire [2:0] next_first_head = ({3{first_from_second | first_from_next}} & second_head)
                             | ({3{first_from_queue}}                    & queue0_head[3:1])
                             | ({3{first_from_fetch}}                    & oq_head_ptr[3:1]);

  wire next_first_last = (first_from_second & ~next_ok)
                       | (first_from_next   & ~after_ok)
                       | (first_from_queue  & ~queue0_next[0])
                       | (first_from_fetch  & ~oq_next_ptr[0]);

  wire [8:0] next_second_ptr = ({9{second_from_next}}   & link_next)
                             | ({9{second_from_after}}  & link_after)
                             | ({9{second_from_queue}}  & {queue0_head[8:1], queue0_head[0] & queue0_valid})
                             | ({9{second_from_queue0}} & {queue0_next[8:1], queue0_next[0] & queue0_valid})
                             | ({9{second_from_queue1}} & {queue1_head[8:1], queue1_head[0] & queue1_valid})
                             | ({9{second_from_fetch}}  & oq_next_ptr);

  wire [5:0] next_second_set = ({6{second_from_next | second_from_after}}  & second_set)
                             | ({6{second_from_queue | second_from_queue0}} & queue0_set)
                             | ({6{second_from_queue1}}                     & queue1_set)
                             | ({6{second_from_fetch}}                      & oq_set);

  wire [2:0] next_second_head = ({3{second_from_next | second_from_after}}  & second_head)
                              | ({3{second_from_queue | second_from_queue0}} & queue0_head[3:1])
                              | ({3{second_from_queue1}}                     & queue1_head[3:1])
                              | ({3{second_from_fetch}}                      & oq_head_ptr[3:1]);

  wire [2:0] next_offset = (first_from_second & use_second) ? carry_offset[2:0] : 3'd0;
  wire [3:0] next_count  = first_from_second ? (use_second ? carry_count : second_count) : next_first_ptr[7:4];

  // --------------------------------------------------------------------------
  // Macro addresses
  // --------------------------------------------------------------------------

  // Only next_ok and the way fields of the link entry arrive late. Every
  // other choice is made from registers while the link macro is read, and
  // next_ok picks between the two results just ahead of the macro pins.
  wire second_bank = second_way[2];
  wire queue_bank  = queue0_head[3];

  wire [7:0] second_address = {second_set, second_way[1:0]};
  wire [7:0] queue0_address = {queue0_set, queue0_head[2:1]};
  wire [7:0] queue_second_address = queue0_next[0] ? {queue0_set, queue0_next[2:1]} : {queue1_set, queue1_head[2:1]};

  // When the link gives a next line, the bank of the second line keeps that
  // line or takes the next-but-one line. The other bank takes the next line.
  wire [7:0] late_near_address = ~advance_two ? second_address : (after_ok ? {second_set, link_after[2:1]} : queue0_address);
  wire [7:0] late_far_address  = {second_set, link_next[2:1]};

  wire [7:0] late_address0 = second_bank ? late_far_address  : late_near_address;
  wire [7:0] late_address1 = second_bank ? late_near_address : late_far_address;
  wire [5:0] late_link_address = (~advance_two | after_ok) ? second_set : queue0_set;

  // other sources
  wire [7:0] queue_address0 = queue_bank ? queue_second_address : queue0_address;
  wire [7:0] queue_address1 = queue_bank ? queue0_address       : queue_second_address;

  wire [7:0] keep_address0 = second_bank ? queue0_address : second_address;
  wire [7:0] keep_address1 = second_bank ? second_address : queue0_address;

  wire [7:0] first_address = {first_set, first_way[1:0]};
  wire [7:0] hold_address0 = first_way[2] ? second_address : first_address;
  wire [7:0] hold_address1 = first_way[2] ? first_address  : second_address;

  wire [7:0] fetch_head_address = {oq_set, oq_head_ptr[2:1]};
  wire [7:0] fetch_next_address = {oq_set, oq_next_ptr[2:1]};
  wire [7:0] fetch_address0 = oq_head_ptr[3] ? fetch_next_address : fetch_head_address;
  wire [7:0] fetch_address1 = oq_head_ptr[3] ? fetch_head_address : fetch_next_address;

  reg [7:0] early_address0;
  reg [7:0] early_address1;
  reg [5:0] early_link_address;

  always @* begin
    if (bld_macro_gnt) begin
      early_address0     = bld_data_addr0;
      early_address1     = bld_data_addr1;
      early_link_address = bld_link_addr;
    end else if (first_from_second) begin
      early_address0     = keep_address0;
      early_address1     = keep_address1;
      early_link_address = queue0_set;
    end else if (mode_hold) begin
      early_address0     = hold_address0;
      early_address1     = hold_address1;
      early_link_address = second_set;
    end else if (mode_fetch) begin
      early_address0     = fetch_address0;
      early_address1     = fetch_address1;
      early_link_address = oq_set;
    end else begin
      early_address0     = queue_address0;
      early_address1     = queue_address1;
      early_link_address = queue0_next[0] ? queue0_set : queue1_set;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  wire issue = (pair_valid | queue0_valid | fetch_take) & deliver_space & ~redirect & rst_n;

  assign data_ce    = {2{issue}} | ({2{bld_macro_gnt}} & bld_data_ce);
  assign data_we    = {2{bld_macro_gnt}} & bld_data_we;
  assign data_addr0 = next_ok ? late_address0 : early_address0;
  assign data_addr1 = next_ok ? late_address1 : early_address1;
  assign link_ce    = issue | (bld_macro_gnt & bld_link_ce);
  assign link_we    = bld_macro_gnt & bld_link_we;
  assign link_addr  = next_ok ? late_link_address : early_link_address;

  // --------------------------------------------------------------------------
  // Chain queue
  // --------------------------------------------------------------------------

  wire consume_one = (first_from_queue | second_from_queue) & queue0_valid;
  wire consume_two = second_from_queue1 & queue0_valid & queue1_valid;
  wire push        = fetch_take & ~mode_fetch & ~queue1_valid;

  assign oq_pop = (fetch_take & mode_fetch) | push;

  // Queue data are chosen from registers for each number of chains taken,
  // and the late pairing decision only picks one of them. An entry loads
  // the outcome queue head only on a push, because a dry chain reads the
  // macros at the address of queue0 even when it is empty.
  wire [23:0] queue0_entry = {queue0_set, queue0_head, queue0_next};
  wire [23:0] queue1_entry = {queue1_set, queue1_head, queue1_next};
  wire [23:0] fetch_entry  = {oq_set, oq_head_ptr, oq_next_ptr};

  wire [23:0] stay_entry  = (~queue0_valid & push) ? fetch_entry : queue0_entry;
  wire [23:0] shift_entry = (~queue1_valid & push) ? fetch_entry : queue1_entry;
  wire [23:0] empty_entry = push ? fetch_entry : queue0_entry;

  wire [23:0] next_queue0_entry = consume_two ? empty_entry : (consume_one ? shift_entry : stay_entry);
  wire [23:0] next_queue1_entry = shift_entry;

  wire next_queue0_valid = consume_two ? push : (consume_one ? (queue1_valid | push) : (queue0_valid | push));
  wire next_queue1_valid = ~consume_one & (queue1_valid | (queue0_valid & push));

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wire clear = ~rst_n | redirect;

  // chain end
  wire second_end = pair_read & both_used & ~next_ok;
  wire chain_end  = (pair_read & first_last) | second_end;

  always @(posedge clk) begin
    if (clear) begin
      pair_valid        <= 1'b0;
      pair_read         <= 1'b0;
      slice_stage_valid <= 1'b0;
      second_valid      <= 1'b0;
      queue0_valid      <= 1'b0;
      queue1_valid      <= 1'b0;
      chain_done        <= 1'b0;
    end else begin
      pair_valid        <= next_first_valid;
      pair_read         <= issue & next_first_valid;
      slice_stage_valid <= pair_read;
      chain_done        <= chain_end;

      if (!mode_hold)
        second_valid <= next_second_ptr[0] & next_first_valid;

      queue0_valid <= next_queue0_valid;
      queue1_valid <= next_queue1_valid;
    end
  end

  // pair fields
  always @(posedge clk) begin
    if (!rst_n) begin
      first_set       <= 6'd0;
      first_way       <= 3'd0;
      first_head      <= 3'd0;
      first_offset    <= 3'd0;
      first_count     <= 4'd0;
      first_last      <= 1'b0;
      first_vset_end  <= 1'b0;
      second_set      <= 6'd0;
      second_way      <= 3'd0;
      second_way_hot  <= 8'd0;
      second_head     <= 3'd0;
      second_count    <= 4'd0;
      second_vset_end <= 1'b0;
    end else if (!mode_hold && next_first_valid) begin
      first_set       <= next_first_set;
      first_way       <= next_first_ptr[3:1];
      first_head      <= next_first_head;
      first_offset    <= next_offset;
      first_count     <= next_count;
      first_last      <= next_first_last;
      first_vset_end  <= next_first_ptr[8];
      second_set      <= next_second_set;
      second_way      <= next_second_ptr[3:1];
      second_way_hot  <= 8'd1 << next_second_ptr[3:1];
      second_head     <= next_second_head;
      second_count    <= next_second_ptr[7:4];
      second_vset_end <= next_second_ptr[8];
    end
  end

  // queue fields
  always @(posedge clk) begin
    if (!rst_n) begin
      queue0_set  <= 6'd0;
      queue0_head <= 9'd0;
      queue0_next <= 9'd0;
      queue1_set  <= 6'd0;
      queue1_head <= 9'd0;
      queue1_next <= 9'd0;
    end else begin
      {queue0_set, queue0_head, queue0_next} <= next_queue0_entry;
      {queue1_set, queue1_head, queue1_next} <= next_queue1_entry;
    end
  end

  // last bank and grant
  always @(posedge clk) begin
    if (!rst_n) begin
      chain_last_bank <= 1'b0;
      bld_macro_gnt   <= 1'b0;
    end else begin
      if (chain_end)
        chain_last_bank <= second_end ? second_way[2] : first_way[2];
      bld_macro_gnt <= bld_macro_req & ~stream_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign stream_busy = pair_valid | queue0_valid | slice_stage_valid;

  assign held_valid = {queue1_valid, queue0_valid, pair_valid & second_valid, pair_valid};
  assign held_set0  = first_set;
  assign held_set1  = second_set;
  assign held_set2  = queue0_set;
  assign held_set3  = queue1_set;
  assign held_way0  = first_head;
  assign held_way1  = second_head;
  assign held_way2  = queue0_head[3:1];
  assign held_way3  = queue1_head[3:1];

  assign group_valid       = pair_read;
  assign group_first_bank  = first_way[2];
  assign group_offset      = first_offset;
  assign group_first_count = first_count;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot_valid
      assign group_slot_valid[slot] = group_total > slot;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && (bld_data_ce != 2'b00 || bld_link_ce)))
        else $error("stream and line builder drive the macros in one cycle");
      assert (!(bld_macro_gnt && pair_valid))
        else $error("builder granted while the stream holds a pair");
      assert (!(next_ok && link_next[3] == second_way[2]))
        else $error("next line in the bank of its predecessor");
      assert (!(next_ok && after_ok && link_after[3] != second_way[2]))
        else $error("next-but-one line not in the bank of the second line");
    end
  end

endmodule
