// ============================================================================
// fetch_lookup.v : fetch port, tag lookup and outcome queue
// ============================================================================
module fetch_lookup (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fetch_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [47:0]  fetch_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          fetch_ready,
  input  wire         be_redirect,
  output reg          redirect,
  output reg          dec_lookup_valid,
  output reg          dec_lookup_hit,
  input  wire         cache_enable,
  input  wire         flush_req,
  input  wire         recycle,
  input  wire [2:0]   cur_ctx,
  input  wire [7:0]   cur_vtype,
  input  wire [8:0]   cur_vl,
  output wire         lookup_ce,
  output wire [5:0]   lookup_set,
  output wire         lookup_pending,
  input  wire [255:0] tag0_rdata,
  input  wire [255:0] tag1_rdata,
  input  wire [55:0]  va_rd_row,
  input  wire         bld_tag_req,
  output reg          tag_grant,
  output wire         oq_valid,
  output wire         oq_hit,
  output wire [5:0]   oq_set,
  output wire [8:0]   oq_head_ptr,
  output wire [8:0]   oq_next_ptr,
  input  wire         oq_pop,
  output wire         hit_go,
  output wire [40:0]  oq_tag,
  output wire [2:0]   oq_ctx,
  output wire         oq_flushed,
  input  wire [5:0]   pin_set,
  output reg  [7:0]   oq_pins,
  input  wire         stream_busy,
  input  wire         cracker_idle,
  output wire         blk_start,
  output wire [7:0]   blk_vtype,
  output wire [8:0]   blk_vl,
  input  wire         blk_done,
  input  wire         bld_busy,
  output reg          hit_pulse,
  output reg          miss_pulse
);

  localparam DEPTH = 8;

  wire flush_now = flush_req || recycle;
  wire accept    = fetch_valid && fetch_ready;

  // ==========================================================================
  // F stage
  // ==========================================================================

  reg        f_valid;
  reg [46:0] f_addr;
  reg        f_held;
  reg        f_flushed;
  reg [2:0]  f_ctx;
  reg [7:0]  f_vtype;
  reg [8:0]  f_vl;

  // A fetch taken while the tag macros are granted waits here. fetch_ready is
  // low in every cycle with tag_grant high, so nothing can overwrite it.
  wire f_issue = f_valid && !tag_grant;
  wire f_stall = f_valid && tag_grant;

  always @(posedge clk) begin
    if (!rst_n)
      f_valid <= 1'b0;
    else if (accept)
      f_valid <= 1'b1;
    else if (f_issue || redirect)
      f_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (fetch_ready)
      f_addr <= fetch_addr[47:1];
  end

  // A waiting fetch keeps the pair that was current at the edge after its
  // handshake, and every flush from that edge on, as if it had not waited.
  always @(posedge clk) begin
    if (!rst_n || accept) begin
      f_held    <= 1'b0;
      f_flushed <= 1'b0;
    end else if (f_stall) begin
      f_held    <= 1'b1;
      f_flushed <= f_flushed || flush_now;
    end
  end

  always @(posedge clk) begin
    if (f_stall && !f_held) begin
      f_ctx   <= cur_ctx;
      f_vtype <= cur_vtype;
      f_vl    <= cur_vl;
    end
  end

  assign lookup_ce  = f_issue;
  assign lookup_set = f_addr[5:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      redirect  <= 1'b0;
      tag_grant <= 1'b0;
    end else begin
      redirect  <= be_redirect;
      tag_grant <= bld_tag_req;
    end
  end

  // ==========================================================================
  // T stage
  // ==========================================================================

  reg        t_valid;
  reg        t_flushed;
  reg [5:0]  t_set;
  reg [40:0] t_tag;
  reg [55:0] t_row;
  reg [2:0]  t_ctx;
  reg [7:0]  t_vtype;
  reg [8:0]  t_vl;

  always @(posedge clk) begin
    if (!rst_n)
      t_valid <= 1'b0;
    else
      t_valid <= f_issue && !redirect;
  end

  // A flush in the cycle of the read still finds the old valid bits.
  always @(posedge clk) begin
    t_flushed <= flush_now || f_flushed;
    t_set     <= f_addr[5:0];
    t_tag     <= f_addr[46:6];
    t_row     <= va_rd_row;
    t_ctx     <= f_held ? f_ctx : cur_ctx;
    t_vtype   <= f_held ? f_vtype : cur_vtype;
    t_vl      <= f_held ? f_vl : cur_vl;
  end

  // ==========================================================================
  // W stage
  // ==========================================================================

  reg [7:0]  way_hit;
  reg [8:0]  hit_next;
  reg [4:0]  hit_info;
  reg [2:0]  hit_way;
  reg [54:0] way_entry;
  integer    way;

  always @(*) begin
    way_hit  = 8'd0;
    hit_next = 9'd0;
    hit_info = 5'd0;
    hit_way  = 3'd0;
    for (way = 0; way < 8; way = way + 1) begin
      if (way < 4)
        way_entry = tag0_rdata[64*way +: 55];
      else
        way_entry = tag1_rdata[64*(way-4) +: 55];
      way_hit[way] = t_row[7*way] && (t_row[7*way+6 -: 3] == way[2:0]) && (t_row[7*way+3 -: 3] == t_ctx) && (way_entry[40:0] == t_tag);
      if (way_hit[way]) begin
        hit_next = hit_next | way_entry[54:46];
        hit_info = hit_info | way_entry[45:41];
        hit_way  = hit_way | way[2:0];
      end
    end
  end

  wire lookup_hit = cache_enable && (way_hit != 8'd0);
  wire push       = t_valid && !redirect;

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_lookup_valid <= 1'b0;
      dec_lookup_hit   <= 1'b0;
      hit_pulse        <= 1'b0;
      miss_pulse       <= 1'b0;
    end else begin
      dec_lookup_valid <= push;
      dec_lookup_hit   <= push && lookup_hit;
      hit_pulse        <= push && lookup_hit;
      miss_pulse       <= push && !lookup_hit;
    end
  end

  // ==========================================================================
  // Outcome queue
  // ==========================================================================

  reg [DEPTH-1:0]    entry_valid;
  reg [DEPTH-1:0]    entry_hit;
  reg [DEPTH-1:0]    entry_flushed;
  reg [6*DEPTH-1:0]  entry_set;
  reg [3*DEPTH-1:0]  entry_way;
  reg [5*DEPTH-1:0]  entry_info;
  reg [9*DEPTH-1:0]  entry_next;
  reg [3*DEPTH-1:0]  entry_ctx;
  reg [41*DEPTH-1:0] entry_tag;
  reg [8*DEPTH-1:0]  entry_vtype;
  reg [9*DEPTH-1:0]  entry_vl;
  reg [2:0]          write_ptr;
  reg [2:0]          read_ptr;
  reg [3:0]          reserved;
  reg [2:0]          crack_blocks;
  integer            slot;

  wire miss_pop;
  wire pop = oq_valid && ((oq_hit && oq_pop) || miss_pop);

  // pointers and state bits
  always @(posedge clk) begin
    if (!rst_n || redirect) begin
      entry_valid <= {DEPTH{1'b0}};
      write_ptr   <= 3'd0;
      read_ptr    <= 3'd0;
    end else begin
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin
        if (push && (write_ptr == slot[2:0]))
          entry_valid[slot] <= 1'b1;
        else if (pop && (read_ptr == slot[2:0]))
          entry_valid[slot] <= 1'b0;
      end
      if (push)
        write_ptr <= write_ptr + 3'd1;
      if (pop)
        read_ptr <= read_ptr + 3'd1;
    end
  end

  // Every entry records a flush, including the one being written.
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_flushed <= {DEPTH{1'b0}};
    end else begin
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin
        if (push && (write_ptr == slot[2:0]))
          entry_flushed[slot] <= t_flushed || flush_now;
        else if (flush_now)
          entry_flushed[slot] <= 1'b1;
      end
    end
  end

  // entry fields
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_hit  <= {DEPTH{1'b0}};
      entry_set  <= {6*DEPTH{1'b0}};
      entry_way  <= {3*DEPTH{1'b0}};
      entry_info <= {5*DEPTH{1'b0}};
      entry_next <= {9*DEPTH{1'b0}};
      entry_ctx  <= {3*DEPTH{1'b0}};
    end else begin
      for (slot = 0; slot < DEPTH; slot = slot + 1) begin
        if (push && (write_ptr == slot[2:0])) begin
          entry_hit[slot]           <= lookup_hit;
          entry_set[6*slot +: 6]    <= t_set;
          entry_way[3*slot +: 3]    <= hit_way;
          entry_info[5*slot +: 5]   <= hit_info;
          entry_next[9*slot +: 9]   <= hit_next;
          entry_ctx[3*slot +: 3]    <= t_ctx;
        end
      end
    end
  end

  // miss fields, no reset
  always @(posedge clk) begin
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      if (push && (write_ptr == slot[2:0])) begin
        entry_tag[41*slot +: 41]  <= t_tag;
        entry_vtype[8*slot +: 8]  <= t_vtype;
        entry_vl[9*slot +: 9]     <= t_vl;
      end
    end
  end

  // head of queue
  assign oq_valid    = entry_valid[read_ptr];
  assign oq_hit      = entry_hit[read_ptr];
  assign oq_set      = entry_set[6*read_ptr +: 6];
  assign oq_head_ptr = {entry_info[5*read_ptr +: 5], entry_way[3*read_ptr +: 3], 1'b1};
  assign oq_next_ptr = entry_next[9*read_ptr +: 9];
  assign oq_tag      = entry_tag[41*read_ptr +: 41];
  assign oq_ctx      = entry_ctx[3*read_ptr +: 3];
  assign oq_flushed  = entry_flushed[read_ptr];
  assign blk_vtype   = entry_vtype[8*read_ptr +: 8];
  assign blk_vl      = entry_vl[9*read_ptr +: 9];
  assign hit_go      = oq_valid && oq_hit && !redirect && (crack_blocks == 3'd0) && !bld_busy;

  // Head ways of the hits queued in the builder's set, never taken as
  // victims. Registered, so they trail the queue by one cycle, which
  // lookup_pending covers.
  reg [7:0] pins;

  always @(*) begin
    pins = 8'd0;
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      if (entry_valid[slot] && entry_hit[slot] && (entry_set[6*slot +: 6] == pin_set))
        pins[entry_way[3*slot +: 3]] = 1'b1;
    end
  end

  reg pushed;

  always @(posedge clk) begin
    if (!rst_n) begin
      oq_pins <= 8'd0;
      pushed  <= 1'b0;
    end else begin
      oq_pins <= pins;
      pushed  <= push;
    end
  end

  assign lookup_pending = t_valid || pushed;

  // ==========================================================================
  // Fetch flow control
  // ==========================================================================

  // reserved counts every accepted fetch until its entry leaves the queue
  wire [3:0] kept = reserved - {3'd0, pop};
  wire [3:0] reserved_next = redirect ? {3'd0, accept} : kept + {3'd0, accept};

  always @(posedge clk) begin
    if (!rst_n) begin
      reserved    <= 4'd0;
      fetch_ready <= 1'b0;
    end else begin
      reserved    <= reserved_next;
      fetch_ready <= !bld_tag_req && (reserved_next < DEPTH);
    end
  end

  // ==========================================================================
  // Miss sequencing
  // ==========================================================================

  // A miss leaves the queue when the cracker takes its block, so misses
  // follow each other without waiting for installs. A hit waits until every
  // older block is delivered and the builder is idle. crack_blocks counts
  // the blocks started and not yet handed over; the cracker holds up to four
  // (two in its block queue, one in its expand stage, one in its line
  // output).
  assign blk_start = oq_valid && !oq_hit && !stream_busy && cracker_idle && !redirect;
  assign miss_pop  = blk_start;

  always @(posedge clk) begin
    if (!rst_n || redirect)
      crack_blocks <= 3'd0;
    else
      crack_blocks <= crack_blocks + {2'd0, blk_start} - {2'd0, blk_done};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && t_valid) begin
      assert ((way_hit & (way_hit - 8'd1)) == 8'd0) else $error("fetch_lookup: more than one way matches a lookup");
    end
    if (rst_n) begin
      assert (crack_blocks <= 3'd4) else $error("fetch_lookup: more than four blocks in the cracker");
    end
  end

endmodule
