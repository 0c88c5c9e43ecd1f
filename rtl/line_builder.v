// ============================================================================
// line_builder.v : line capture, way choice and install
// ============================================================================
module line_builder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         redirect,
  input  wire         cache_enable,
  input  wire         flush_req,
  input  wire         recycle,
  input  wire         build_drop,
  input  wire         blk_start,
  output wire         bld_busy,
  input  wire [5:0]   oq_set,
  input  wire [40:0]  oq_tag,
  input  wire [2:0]   oq_ctx,
  input  wire         oq_flushed,
  output wire [5:0]   pin_set,
  input  wire [7:0]   oq_pins,
  input  wire         chain_done,
  input  wire         chain_last_bank,
  input  wire [3:0]   held_valid,
  input  wire [5:0]   held_set0,
  input  wire [5:0]   held_set1,
  input  wire [5:0]   held_set2,
  input  wire [5:0]   held_set3,
  input  wire [2:0]   held_way0,
  input  wire [2:0]   held_way1,
  input  wire [2:0]   held_way2,
  input  wire [2:0]   held_way3,
  input  wire         crk_line_valid,
  input  wire         crk_line_ready,
  input  wire [511:0] crk_line_uops,
  input  wire [3:0]   crk_line_count,
  input  wire         crk_line_vset_end,
  input  wire         crk_line_block_end,
  input  wire         lookup_ce,
  input  wire [5:0]   lookup_set,
  input  wire         lookup_pending,
  output wire         bld_tag_req,
  input  wire         tag_grant,
  output wire         tag0_ce,
  output wire         tag0_we,
  output wire         tag1_ce,
  output wire         tag1_we,
  output wire [5:0]   tag_addr,
  output reg  [255:0] tag_wdata,
  input  wire [255:0] tag0_rdata,
  input  wire [255:0] tag1_rdata,
  output wire [5:0]   va_rd_set,
  input  wire [55:0]  va_rd_row,
  output reg          evict_valid,
  output wire [5:0]   evict_set,
  output reg  [7:0]   evict_mask,
  output wire         install_valid,
  output wire [5:0]   install_set,
  output wire [7:0]   install_mask,
  output wire [2:0]   install_ctx,
  output wire [2:0]   install_head,
  output wire         bld_macro_req,
  input  wire         bld_macro_gnt,
  output wire [1:0]   bld_data_ce,
  output wire [1:0]   bld_data_we,
  output wire [7:0]   bld_data_addr0,
  output wire [7:0]   bld_data_addr1,
  output wire         bld_link_ce,
  output wire         bld_link_we,
  output wire [5:0]   bld_link_addr,
  input  wire [255:0] link_rdata,
  output reg  [255:0] link_wdata,
  output wire [511:0] bld_line0,
  output wire [511:0] bld_line1
);

  localparam IDLE      = 4'd0;
  localparam CAPTURE   = 4'd1;
  localparam HOLD      = 4'd2;
  localparam READ      = 4'd3;
  localparam COMPARE   = 4'd4;
  localparam PREPARE   = 4'd5;
  localparam CHOOSE    = 4'd6;
  localparam TAG_READ  = 4'd7;
  localparam TAG_WRITE = 4'd8;
  localparam DATA0     = 4'd9;
  localparam DATA1     = 4'd10;
  localparam INSTALL   = 4'd11;
  localparam FINISH    = 4'd12;

  reg  [3:0]  state;
  reg  [3:0]  state_next;
  reg         head_bank;
  reg         last_bank;
  reg  [2:0]  line_index;
  reg         too_long;
  reg  [15:0] line_counts;
  reg  [3:0]  line_vset;
  reg  [55:0] snap_row;
  reg  [11:0] line_way;
  reg  [2:0]  rotate;

  // ==========================================================================
  // Block
  // ==========================================================================

  // The outcome entry leaves the queue when its block starts, so the block
  // is latched here. A block that starts during a build is delivered but
  // not built.
  reg  [5:0]  bld_set;
  reg  [40:0] bld_tag;
  reg  [2:0]  bld_ctx;
  reg         bld_flushed;
  reg  [2:0]  open_blocks;
  reg  [2:0]  skip_blocks;

  wire flush_now  = flush_req || recycle;
  wire take_block = (state == IDLE) && blk_start && !redirect;
  wire line_end   = crk_line_valid && crk_line_ready && crk_line_block_end;

  always @(posedge clk) begin
    if (take_block) begin
      bld_set <= oq_set;
      bld_tag <= oq_tag;
      bld_ctx <= oq_ctx;
    end
  end

  // Lines of blocks started earlier and still in the cracker are skipped.
  // The cracker holds up to four blocks, so both counts need three bits.
  always @(posedge clk) begin
    if (!rst_n || redirect) begin
      open_blocks <= 3'd0;
      skip_blocks <= 3'd0;
      bld_flushed <= 1'b0;
    end else begin
      open_blocks <= open_blocks + {2'd0, blk_start} - {2'd0, line_end};
      if (take_block)
        skip_blocks <= open_blocks - {2'd0, line_end};
      else if (line_end && skip_blocks != 3'd0)
        skip_blocks <= skip_blocks - 3'd1;
      if (take_block)
        bld_flushed <= oq_flushed || flush_now;
      else
        bld_flushed <= bld_flushed || flush_now;
    end
  end

  assign pin_set  = bld_set;
  assign bld_busy = state != IDLE;

  // line handshakes of this block
  wire capture = (state == CAPTURE) && (skip_blocks == 3'd0) && crk_line_valid && crk_line_ready;
  wire store   = capture && !line_index[2];

  // Ways are chosen only once every lookup in flight has its outcome entry.
  wire prepare = (state == PREPARE) && !lookup_pending && !redirect;
  wire choose  = (state == CHOOSE) && !redirect;

  // ==========================================================================
  // Line capture
  // ==========================================================================

  // Line i goes to buffer slot {bank, i[1]}, with its bank fixed at block
  // start, so each bank's write data need only a 2:1 select.
  wire       store_bank = head_bank ^ line_index[0];
  wire [1:0] store_slot = {store_bank, line_index[1]};
  wire [511:0] slot_line [0:3];

  genvar buffer;
  generate
    for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_buffer
      wire        slot_clk;
      reg [511:0] slot_q;

      clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (!rst_n || (store && (store_slot == buffer))),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_q <= crk_line_uops;
      end

      assign slot_line[buffer] = slot_q;
    end
  endgenerate

  integer position;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_index  <= 3'd0;
      too_long    <= 1'b0;
      line_counts <= 16'd0;
      line_vset   <= 4'd0;
    end else if (state == IDLE) begin
      line_index <= 3'd0;
      too_long   <= 1'b0;
    end else if (capture) begin
      if (line_index[2])
        too_long <= 1'b1;
      else
        line_index <= line_index + 3'd1;

      // Every field in this module is stored through a constant slice. Yosys
      // writes a store at a variable offset back as a select with a negative
      // base, which Verilator evaluates wrongly in netlist simulation.
      for (position = 0; position < 4; position = position + 1) begin
        if (store && (line_index[1:0] == position[1:0])) begin
          line_counts[4*position +: 4] <= crk_line_count;
          line_vset[position]          <= crk_line_vset_end;
        end
      end
    end
  end

  // lines in the chain, valid after capture
  wire [2:0] line_total = line_index;

  // ==========================================================================
  // Bank of the head
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n)
      last_bank <= 1'b1;
    else if (state == INSTALL && install_valid)
      last_bank <= head_bank ^ !line_total[0];
    else if (chain_done)
      last_bank <= chain_last_bank;
  end

  always @(posedge clk) begin
    if (!rst_n)
      head_bank <= 1'b0;
    else if (take_block)
      head_bank <= !last_bank;
  end

  // ==========================================================================
  // Duplicate check
  // ==========================================================================

  reg [40:0] tag_entry;
  reg        duplicate;
  integer    way;

  always @(*) begin
    duplicate = 1'b0;
    tag_entry = 41'd0;
    for (way = 0; way < 8; way = way + 1) begin
      if (way < 4)
        tag_entry = tag0_rdata[64*way +: 41];
      else
        tag_entry = tag1_rdata[64*(way-4) +: 41];
      if (snap_row[7*way] && (snap_row[7*way+6 -: 3] == way[2:0]) && (snap_row[7*way+3 -: 3] == bld_ctx) && (tag_entry[40:0] == bld_tag))
        duplicate = 1'b1;
    end
  end

  // ==========================================================================
  // Way choice
  // ==========================================================================

  // chains of this set held by the stream
  wire [7:0] stream_pin0  = {8{held_valid[0] && (held_set0 == bld_set)}} & (8'd1 << held_way0);
  wire [7:0] stream_pin1  = {8{held_valid[1] && (held_set1 == bld_set)}} & (8'd1 << held_way1);
  wire [7:0] stream_pin2  = {8{held_valid[2] && (held_set2 == bld_set)}} & (8'd1 << held_way2);
  wire [7:0] stream_pin3  = {8{held_valid[3] && (held_set3 == bld_set)}} & (8'd1 << held_way3);
  wire [7:0] stream_pins  = stream_pin0 | stream_pin1 | stream_pin2 | stream_pin3;
  wire [7:0] pinned_heads = oq_pins | stream_pins;

  // An invalid line is kept from reuse only while it may belong to a chain
  // that a flush or a recycle cleared while it was held: its recorded head
  // line is invalid too and held. A line whose recorded head line is valid
  // belongs to no chain, since every line of a valid chain is valid.
  reg  [7:0]  row_valid;
  integer     row_way;

  always @(*) begin
    for (row_way = 0; row_way < 8; row_way = row_way + 1)
      row_valid[row_way] = snap_row[7*row_way];
  end

  wire [7:0] cleared_heads = pinned_heads & ~row_valid;

  // Set picture from the snapshot and the pins, with ways numbered from the
  // head bank (ways 0 to 3 of the head bank, then 4 to 7 of the other) so
  // that the choice loop below needs no bank select.
  wire [2:0] bank_flip = {head_bank, 2'b00};
  reg  [7:0]  line_free;
  reg  [7:0]  line_victim;
  reg  [63:0] line_chain;
  reg  [7:0]  line_in_head;
  reg  [7:0]  line_in_other;
  reg  [7:0]  spare_lines;
  reg  [2:0]  line_way_abs;
  integer     line;
  integer     head;

  always @(*) begin
    spare_lines = 8'd0;
    for (line = 0; line < 8; line = line + 1) begin
      line_way_abs    = line[2:0] ^ bank_flip;
      line_free[line] = !snap_row[7*line_way_abs] && !cleared_heads[snap_row[7*line_way_abs+6 -: 3]];
    end
    for (head = 0; head < 8; head = head + 1) begin
      for (line = 0; line < 8; line = line + 1) begin
        line_way_abs = line[2:0] ^ bank_flip;
        line_chain[8*head+line] = snap_row[7*line_way_abs] && (snap_row[7*line_way_abs+6 -: 3] == head[2:0]);
      end
      line_victim[head]   = snap_row[7*head] && (snap_row[7*head+6 -: 3] == head[2:0]) && !pinned_heads[head];
      line_in_head[head]  = line_chain[8*head +: 4] != 4'd0;
      line_in_other[head] = line_chain[8*head+4 +: 4] != 4'd0;
      if (line_victim[head])
        spare_lines = spare_lines | line_chain[8*head +: 8];
    end
    spare_lines = spare_lines | line_free;
  end

  // At most two lines go to each bank, so counting stops at two.
  function enough_ways;
    input [3:0] bits;
    input [1:0] need;
    begin
      case (need)
        2'd0:    enough_ways = 1'b1;
        2'd1:    enough_ways = bits != 4'd0;
        default: enough_ways = (bits[0] && (bits[1] || bits[2] || bits[3])) || (bits[1] && (bits[2] || bits[3])) || (bits[2] && bits[3]);
      endcase
    end
  endfunction

  // The head bank takes lines 0 and 2, the other bank lines 1 and 3.
  wire [1:0] need_head  = line_total[2:1] + {1'b0, line_total[0]};
  wire [1:0] need_other = line_total[2:1];

  // Evicting a chain moves its lines from the victims to the free ways, so
  // the spare count is fixed once it is taken in PREPARE.
  reg [7:0]  free_way;
  reg [7:0]  victim_head;
  reg [63:0] chain_lines;
  reg [7:0]  in_head;
  reg [7:0]  in_other;
  reg        possible;

  wire short_head  = !enough_ways(free_way[3:0], need_head);
  wire short_other = !enough_ways(free_way[7:4], need_other);
  wire enough      = !short_head && !short_other;

  // A victim helps only when it has a line in a bank that is short. The
  // first helpful head at or after the rotation point is taken.
  wire [7:0] helpful = victim_head & (({8{short_head}} & in_head) | ({8{short_other}} & in_other));

  reg [7:0] upper;
  reg [7:0] pick_from;
  reg [7:0] victim;
  reg [7:0] victim_lines;
  reg [2:0] victim_index;

  always @(*) begin
    for (head = 0; head < 8; head = head + 1)
      upper[head] = helpful[head] && (head[2:0] >= rotate);
    pick_from    = (upper != 8'd0) ? upper : helpful;
    victim       = 8'd0;
    victim_lines = 8'd0;
    victim_index = 3'd0;
    for (head = 7; head >= 0; head = head - 1) begin
      if (pick_from[head]) begin
        victim       = 8'd1 << head;
        victim_index = head[2:0];
      end
    end
    for (head = 0; head < 8; head = head + 1) begin
      if (victim[head])
        victim_lines = victim_lines | chain_lines[8*head +: 8];
    end
  end

  wire evict = choose && !enough && possible && (helpful != 8'd0);

  function [1:0] first_free;
    input [3:0] bits;
    begin
      casez (bits)
        4'b???1: first_free = 2'd0;
        4'b??10: first_free = 2'd1;
        4'b?100: first_free = 2'd2;
        default: first_free = 2'd3;
      endcase
    end
  endfunction

  wire [1:0] head_first   = first_free(free_way[3:0]);
  wire [1:0] head_second  = first_free(free_way[3:0] & ~(4'd1 << head_first));
  wire [1:0] other_first  = first_free(free_way[7:4]);
  wire [1:0] other_second = first_free(free_way[7:4] & ~(4'd1 << other_first));

  always @(posedge clk) begin
    if (state == READ)
      snap_row <= va_rd_row;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_way    <= 8'd0;
      victim_head <= 8'd0;
      chain_lines <= 64'd0;
      in_head     <= 8'd0;
      in_other    <= 8'd0;
      possible    <= 1'b0;
      line_way    <= 12'd0;
      rotate      <= 3'd0;
      evict_valid <= 1'b0;
      evict_mask  <= 8'd0;
    end else begin
      evict_valid <= 1'b0;
      if (prepare) begin
        free_way    <= line_free;
        victim_head <= line_victim;
        chain_lines <= line_chain;
        in_head     <= line_in_head;
        in_other    <= line_in_other;
        possible    <= enough_ways(spare_lines[3:0], need_head) && enough_ways(spare_lines[7:4], need_other);
      end
      if (choose && enough)
        line_way <= {!head_bank, other_second, head_bank, head_second, !head_bank, other_first, head_bank, head_first};
      if (evict) begin
        evict_valid <= 1'b1;
        evict_mask  <= head_bank ? {victim_lines[3:0], victim_lines[7:4]} : victim_lines;
        rotate      <= victim_index + 3'd1;
        free_way    <= free_way | victim_lines;
        victim_head <= victim_head & ~victim;
      end
    end
  end

  assign evict_set = bld_set;

  // ==========================================================================
  // Chain pointers
  // ==========================================================================

  // pointer {vset_end, count, way, valid} to line i, zero past the chain end
  function [8:0] line_pointer;
    input [2:0]  index;
    input [2:0]  total;
    input [15:0] counts;
    input [3:0]  vsets;
    input [11:0] ways;
    begin
      if (index < total)
        line_pointer = {vsets[index[1:0]], counts[4*index[1:0] +: 4], ways[3*index[1:0] +: 3], 1'b1};
      else
        line_pointer = 9'd0;
    end
  endfunction

  wire [8:0] pointer1 = line_pointer(3'd1, line_total, line_counts, line_vset, line_way);
  wire [8:0] pointer2 = line_pointer(3'd2, line_total, line_counts, line_vset, line_way);
  wire [8:0] pointer3 = line_pointer(3'd3, line_total, line_counts, line_vset, line_way);

  wire [31:0] link_entry0 = {14'd0, pointer2, pointer1};
  wire [31:0] link_entry1 = {14'd0, pointer3, pointer2};
  wire [31:0] link_entry2 = {23'd0, pointer3};
  wire [31:0] link_entry3 = 32'd0;

  wire [63:0] head_entry = {9'd0, pointer1, line_vset[0], line_counts[3:0], bld_tag};

  // chain mask
  reg [7:0] chain_mask;
  integer   index;

  always @(*) begin
    chain_mask = 8'd0;
    for (index = 0; index < 4; index = index + 1) begin
      if (index < line_total)
        chain_mask[line_way[3*index +: 3]] = 1'b1;
    end
  end

  // ==========================================================================
  // Tag macros
  // ==========================================================================

  wire use_both = (state == READ);
  wire use_head = (state == TAG_READ) || (state == TAG_WRITE);
  wire use_tag  = use_both || use_head;

  assign bld_tag_req = (state == HOLD) || (state == READ) || (state == COMPARE) || (state == PREPARE) || (state == CHOOSE) || use_head;
  assign tag_addr    = use_tag ? bld_set : lookup_set;
  assign va_rd_set   = tag_addr;
  assign tag0_ce     = lookup_ce || use_both || (use_head && !head_bank);
  assign tag1_ce     = lookup_ce || use_both || (use_head && head_bank);
  assign tag0_we     = (state == TAG_WRITE) && !head_bank;
  assign tag1_we     = (state == TAG_WRITE) && head_bank;

  integer tag_word;

  // The write data are the word read in the cycle before with the head's
  // entry replaced, so no copy of the word is kept.
  always @(*) begin
    tag_wdata = head_bank ? tag1_rdata : tag0_rdata;
    for (tag_word = 0; tag_word < 4; tag_word = tag_word + 1) begin
      if (line_way[1:0] == tag_word[1:0])
        tag_wdata[64*tag_word +: 64] = head_entry;
    end
  end

  // ==========================================================================
  // Data and link macros
  // ==========================================================================

  wire data_phase = (state == DATA1);
  wire data_turn  = (state == DATA0 && bld_macro_gnt) || (state == DATA1);

  // line written to each bank in this phase
  wire [1:0] bank0_line = {data_phase, head_bank};
  wire [1:0] bank1_line = {data_phase, !head_bank};
  wire [1:0] bank0_way  = line_way[3*bank0_line +: 2];
  wire [1:0] bank1_way  = line_way[3*bank1_line +: 2];

  assign bld_macro_req  = (state == DATA0) || (state == DATA1);
  assign bld_data_ce[0] = data_turn && ({1'b0, bank0_line} < line_total);
  assign bld_data_ce[1] = data_turn && ({1'b0, bank1_line} < line_total);
  assign bld_data_we    = bld_data_ce;
  assign bld_data_addr0 = {bld_set, bank0_way};
  assign bld_data_addr1 = {bld_set, bank1_way};
  assign bld_line0      = slot_line[{1'b0, data_phase}];
  assign bld_line1      = slot_line[{1'b1, data_phase}];

  // link read in DATA0, write in DATA1
  assign bld_link_ce   = data_turn;
  assign bld_link_we   = data_phase;
  assign bld_link_addr = bld_set;

  integer link_way;

  always @(*) begin
    link_wdata = link_rdata;
    for (link_way = 0; link_way < 8; link_way = link_way + 1) begin
      if (line_way[2:0] == link_way[2:0])
        link_wdata[32*link_way +: 32] = link_entry0;
      if (line_total > 3'd1 && line_way[5:3] == link_way[2:0])
        link_wdata[32*link_way +: 32] = link_entry1;
      if (line_total > 3'd2 && line_way[8:6] == link_way[2:0])
        link_wdata[32*link_way +: 32] = link_entry2;
      if (line_total > 3'd3 && line_way[11:9] == link_way[2:0])
        link_wdata[32*link_way +: 32] = link_entry3;
    end
  end

  // ==========================================================================
  // Install
  // ==========================================================================

  wire keep_build = cache_enable && !bld_flushed && !flush_now && !redirect && !build_drop;

  assign install_valid = (state == INSTALL) && keep_build;
  assign install_set   = bld_set;
  assign install_mask  = chain_mask;
  assign install_ctx   = bld_ctx;
  assign install_head  = line_way[2:0];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always @(*) begin
    state_next = state;
    case (state)
      IDLE:
        if (take_block)
          state_next = CAPTURE;
      CAPTURE:
        if (capture && crk_line_block_end) begin
          if (too_long || line_index[2] || !cache_enable)
            state_next = FINISH;
          else
            state_next = HOLD;
        end
      HOLD:
        if (tag_grant)
          state_next = READ;
      READ:
        state_next = COMPARE;
      COMPARE:
        if (duplicate)
          state_next = FINISH;
        else
          state_next = PREPARE;
      PREPARE:
        if (!lookup_pending)
          state_next = CHOOSE;
      CHOOSE:
        if (enough)
          state_next = TAG_READ;
        else if (!evict)
          state_next = FINISH;
      TAG_READ:
        state_next = TAG_WRITE;
      TAG_WRITE:
        state_next = DATA0;
      DATA0:
        if (bld_macro_gnt)
          state_next = DATA1;
      DATA1:
        state_next = INSTALL;
      INSTALL:
        state_next = IDLE;
      FINISH:
        state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n || redirect)
      state <= IDLE;
    else
      state <= state_next;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(lookup_ce && use_tag)) else $error("line_builder: lookup and builder on the tag macros in one cycle");
      assert (!(use_tag && !tag_grant)) else $error("line_builder: tag macros used without grant");
      assert (!((bld_data_ce != 2'd0 || bld_link_ce) && !bld_macro_gnt)) else $error("line_builder: data or link macro used without grant");
      assert (open_blocks <= 3'd4) else $error("line_builder: more than four blocks open in the cracker");
      assert (skip_blocks <= open_blocks) else $error("line_builder: more blocks to skip than open");
    end
  end

endmodule
