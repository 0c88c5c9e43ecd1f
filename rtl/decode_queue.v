// ============================================================================
// decode_queue.v : credited queue of decoded instructions
// ============================================================================
module decode_queue #(
  parameter CRACK_WIDTH = 4
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,
  input  wire                      redirect,

  // decode port
  input  wire [3:0]                dec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [383:0]              dec_inst,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [2:0]                dec_credit,

  // head window to the cracker
  output wire [CRACK_WIDTH-1:0]    win_valid,
  output wire [54*CRACK_WIDTH-1:0] win_entry,
  input  wire [2:0]                win_pop
);

  // A slot keeps bits 94:53 of the decoded instruction. The marker bit is
  // consumed at the port register and bits 52:0 are never used. A window
  // entry adds the form table's 12 bits.
  localparam       ENTRY      = 42;
  localparam       WIDTH      = 54;
  localparam       DEPTH      = 24;
  localparam       ROWS       = 6;
  localparam       LANES      = CRACK_WIDTH;
  localparam [2:0] LANE_COUNT = CRACK_WIDTH;

  integer s;
  integer b;
  integer r;
  integer i;
  integer k;
  genvar  g;

  // ------------------------------------------------------------ port registers
  reg [3:0]       port_valid;
  reg [3:0]       port_marker;
  reg [ENTRY-1:0] port_entry [0:3];

  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 4'b0;
    else
      port_valid <= dec_valid;
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      port_marker[s] <= dec_inst[96*s+95];
      port_entry[s]  <= dec_inst[96*s+53 +: ENTRY];
    end
  end

  // ------------------------------------------------------------ markers and drops
  reg [4:0] markers_owed;
  reg [3:0] keep;
  reg [1:0] keep_rank [0:3];
  reg [2:0] keep_count;
  reg [2:0] marker_count;
  reg [2:0] arrive_count;

  // An instruction is kept only when every marker owed before it has arrived.
  always @(*) begin
    marker_count = 3'd0;
    keep_count   = 3'd0;
    arrive_count = 3'd0;
    for (s = 0; s < 4; s = s + 1) begin
      keep_rank[s] = keep_count[1:0];
      keep[s]      = port_valid[s] && !port_marker[s] && !redirect && markers_owed <= {2'b0, marker_count};
      marker_count = marker_count + {2'b0, port_valid[s] && port_marker[s]};
      keep_count   = keep_count + {2'b0, keep[s]};
      arrive_count = arrive_count + {2'b0, port_valid[s]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      markers_owed <= 5'd0;
    else
      markers_owed <= markers_owed - {2'b0, marker_count} + {4'b0, redirect};
  end

  // ------------------------------------------------------------ slot writes
  // The 24 slots form a ring of 6 rows by 4 banks, slot 4 * row + bank. The
  // j-th instruction kept in a cycle goes to bank (tail_bank + j) mod 4, so
  // each bank takes at most one a cycle.
  reg  [2:0]       head_row;
  reg  [1:0]       head_bank;
  reg  [2:0]       tail_row;
  reg  [1:0]       tail_bank;
  reg  [4:0]       ring_count;

  wire [2:0]       head_row_inc = (head_row == ROWS - 1) ? 3'd0 : head_row + 3'd1;
  wire [2:0]       tail_row_inc = (tail_row == ROWS - 1) ? 3'd0 : tail_row + 3'd1;

  reg  [ENTRY-1:0] bank_write_entry [0:3];
  reg  [2:0]       bank_write_row   [0:3];
  reg  [3:0]       bank_write;
  reg  [1:0]       bank_rank;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      bank_rank           = b[1:0] - tail_bank;
      bank_write[b]       = {1'b0, bank_rank} < keep_count;
      bank_write_row[b]   = (b[1:0] < tail_bank) ? tail_row_inc : tail_row;
      bank_write_entry[b] = {ENTRY{1'b0}};
      for (s = 0; s < 4; s = s + 1) begin
        if (keep[s] && keep_rank[s] == bank_rank)
          bank_write_entry[b] = bank_write_entry[b] | port_entry[s];
      end
    end
  end

  wire [ENTRY-1:0] slot_entry [0:DEPTH-1];

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : gen_slot
      localparam integer ROW  = g / 4;
      localparam integer BANK = g % 4;
      wire             slot_clk;
      wire             slot_write = bank_write[BANK] && bank_write_row[BANK] == ROW[2:0];
      reg  [ENTRY-1:0] entry;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (slot_write || !rst_n),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (!rst_n)
          entry <= {ENTRY{1'b0}};
        else
          entry <= bank_write_entry[BANK];
      end

      assign slot_entry[g] = entry;
    end
  endgenerate

  // ------------------------------------------------------------ ring head read
  reg [ENTRY-1:0] bank_read_entry [0:3];
  reg [ENTRY-1:0] ring_read       [0:LANES-1];
  reg [2:0]       bank_read_row;
  reg [1:0]       read_bank;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      bank_read_row      = (b[1:0] < head_bank) ? head_row_inc : head_row;
      bank_read_entry[b] = {ENTRY{1'b0}};
      for (r = 0; r < ROWS; r = r + 1) begin
        if (bank_read_row == r[2:0])
          bank_read_entry[b] = bank_read_entry[b] | slot_entry[4*r+b];
      end
    end
    for (k = 0; k < LANES; k = k + 1) begin
      read_bank    = head_bank + k[1:0];
      ring_read[k] = bank_read_entry[read_bank];
    end
  end

  // ------------------------------------------------------------ form lookup
  wire [WIDTH-1:0] ring_entry [0:LANES-1];

  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_form
      wire       vset;
      wire       vec;
      wire       wide;
      wire       long_form;
      wire       grouped;
      wire       fault_first;
      wire [1:0] long_group;
      wire [3:0] long_length;

      form_table u_form_table (
        .form        (ring_read[g][40:35]),
        .nf          (ring_read[g][19:17]),
        .vset        (vset),
        .vec         (vec),
        .wide        (wide),
        .long_form   (long_form),
        .grouped     (grouped),
        .fault_first (fault_first),
        .long_group  (long_group),
        .long_length (long_length)
      );

      assign ring_entry[g] = {long_length, long_group, fault_first, grouped, long_form, wide, vec, vset, ring_read[g]};
    end
  endgenerate

  // ------------------------------------------------------------ head window
  // The window registers sit between the ring and the cracker, so the pop
  // count selects only among entries that are already read. Entries moved
  // into the window have left the ring and their credits are returned.
  reg [WIDTH-1:0] window       [0:LANES-1];
  reg [2:0]       window_count;

  // The window followed by the ring head, as one sequence
  reg [WIDTH-1:0] sequence_entry [0:2*LANES-1];

  always @(*) begin
    for (i = 0; i < 2 * LANES; i = i + 1) begin
      sequence_entry[i] = {WIDTH{1'b0}};
      for (k = 0; k < LANES; k = k + 1) begin
        if (i < LANES && k == i && window_count > i[2:0])
          sequence_entry[i] = sequence_entry[i] | window[k];
        if ({1'b0, window_count} + k[3:0] == i[3:0])
          sequence_entry[i] = sequence_entry[i] | ring_entry[k];
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < LANES; k = k + 1) begin
      window[k] <= {WIDTH{1'b0}};
      for (i = 0; i < 2 * LANES; i = i + 1) begin
        if ({1'b0, win_pop} + k[3:0] == i[3:0])
          window[k] <= sequence_entry[i];
      end
    end
  end

  generate
    for (g = 0; g < LANES; g = g + 1) begin : gen_lane
      assign win_valid[g]                = window_count > g;
      assign win_entry[WIDTH*g +: WIDTH] = window[g];
    end
  endgenerate

  // ------------------------------------------------------------ counts and credits
  // Every count is prepared for each pop value, because the pop arrives
  // late in the cycle. Freed slots are returned at most four a cycle, and
  // reset loads all 24, so they go back in the six cycles after release.
  reg  [4:0] credits_pending;
  wire [2:0] credit_give  = (credits_pending > 5'd4) ? 3'd4 : credits_pending[2:0];
  wire [4:0] credits_kept = credits_pending - {2'b0, credit_give} + {2'b0, arrive_count - keep_count};
  wire [4:0] ring_filled  = ring_count + {2'b0, keep_count};

  reg  [2:0] window_room;
  reg  [2:0] moved_by_pop [0:LANES];
  reg  [2:0] window_count_next;
  reg  [4:0] ring_count_next;
  reg  [4:0] credits_next;
  reg  [2:0] head_sum;
  reg  [2:0] head_row_next;
  reg  [1:0] head_bank_next;

  always @(*) begin
    window_count_next = 3'd0;
    ring_count_next   = 5'd0;
    credits_next      = 5'd0;
    head_row_next     = 3'd0;
    head_bank_next    = 2'd0;
    for (k = 0; k <= LANES; k = k + 1) begin
      window_room     = LANE_COUNT - window_count + k[2:0];
      moved_by_pop[k] = ({2'b0, window_room} > ring_count) ? ring_count[2:0] : window_room;
      head_sum        = {1'b0, head_bank} + moved_by_pop[k];
      if (win_pop == k[2:0]) begin
        window_count_next = window_count - k[2:0] + moved_by_pop[k];
        ring_count_next   = ring_filled - {2'b0, moved_by_pop[k]};
        credits_next      = credits_kept + {2'b0, moved_by_pop[k]};
        head_row_next     = head_sum[2] ? head_row_inc : head_row;
        head_bank_next    = head_sum[1:0];
      end
    end
  end

  wire [2:0] tail_sum = {1'b0, tail_bank} + keep_count;

  always @(posedge clk) begin
    if (!rst_n || redirect) begin
      window_count <= 3'd0;
      head_row     <= 3'd0;
      head_bank    <= 2'd0;
      tail_row     <= 3'd0;
      tail_bank    <= 2'd0;
      ring_count   <= 5'd0;
    end else begin
      window_count <= window_count_next;
      head_row     <= head_row_next;
      head_bank    <= head_bank_next;
      tail_row     <= tail_sum[2] ? tail_row_inc : tail_row;
      tail_bank    <= tail_sum[1:0];
      ring_count   <= ring_count_next;
    end
  end

  // A redirect returns the credits of the ring and of every arrival. Window
  // entries were returned when they left the ring.
  always @(posedge clk) begin
    if (!rst_n) begin
      credits_pending <= 5'd24;
      dec_credit      <= 3'd0;
    end else begin
      credits_pending <= redirect ? credits_pending - {2'b0, credit_give} + ring_count + {2'b0, arrive_count} : credits_next;
      dec_credit      <= credit_give;
    end
  end

  // ------------------------------------------------------------ checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, ring_count} + {3'b0, keep_count} <= 6'd24);
      assert (win_pop <= window_count);
      assert (markers_owed >= {2'b0, marker_count});
      assert (markers_owed != 5'd31 || !redirect);
    end
  end

endmodule
