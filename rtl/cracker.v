// ============================================================================
// cracker.v : vector instruction cracker and line packer
// ============================================================================
module cracker #(
  parameter CRACK_WIDTH = 4
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      redirect,

  // block sequencing
  input  wire                      blk_start,
  input  wire [7:0]                blk_vtype,
  input  wire [8:0]                blk_vl,
  output reg                       blk_done,
  output reg                       cracker_idle,

  // decode queue head window
  input  wire [CRACK_WIDTH-1:0]    win_valid,
  input  wire [54*CRACK_WIDTH-1:0] win_entry,
  output wire [2:0]                win_pop,

  // lines to deliver
  output reg                       crk_line_valid,
  output wire [511:0]              crk_line_uops,
  output reg  [3:0]                crk_line_count,
  output reg                       crk_line_vset_end,
  output reg                       crk_line_block_end,
  input  wire                      crk_line_ready,

  // template store
  output wire                      tpl_ce,
  output wire                      tpl_we,
  output wire [7:0]                tpl_addr,
  output wire [63:0]               tpl_wdata,
  input  wire [63:0]               tpl_rdata,

  // register port template access
  input  wire                      tpl_req,
  input  wire                      tpl_req_write,
  input  wire [7:0]                tpl_req_addr,
  input  wire [63:0]               tpl_req_wdata,
  output reg                       tpl_done,
  output reg  [63:0]               tpl_done_rdata
);

  localparam LANES = CRACK_WIDTH;

  // window entry: instruction bits 94:53, then the form table bits
  localparam IMM         = 0;
  localparam VS2         = 20;
  localparam VS1         = 25;
  localparam VD          = 30;
  localparam FORM        = 35;
  localparam LAST        = 41;
  localparam VSET        = 42;
  localparam VEC         = 43;
  localparam WIDE        = 44;
  localparam LONG        = 45;
  localparam GROUPED     = 46;
  localparam FAULT_FIRST = 47;
  localparam LONG_GROUP  = 48;
  localparam LONG_LENGTH = 50;

  localparam [1:0] TPL_IDLE    = 2'd0;
  localparam [1:0] TPL_ACCESS  = 2'd1;
  localparam [1:0] TPL_CAPTURE = 2'd2;
  localparam [1:0] TPL_WAIT    = 2'd3;

  integer k;
  integer s;
  integer a;
  integer b;
  integer q;
  genvar  g;

  // ------------------------------------------------------------ block queue
  // Two blocks are held, the one being planned and the next, so that the
  // plan moves from one block to the next without a gap.
  reg  [1:0] block_valid;
  reg        load_bank;
  reg        plan_bank;
  reg  [7:0] block_vtype     [0:1];
  reg  [8:0] block_vl        [0:1];
  reg  [3:0] block_regs      [0:1];
  reg  [2:0] block_wide_last [0:1];

  // Micro-ops in lanes 0 to k when a of them are VEC and b are WIDE
  reg  [5:0] block_mix       [0:1][0:LANES-1][0:LANES][0:LANES];

  // n = min(LMUL, max(1, ceil(VL * SEW / 256)))
  wire [1:0]  start_shift = blk_vtype[5] ? 2'd3 : blk_vtype[4:3];
  wire [11:0] start_bytes = {3'b0, blk_vl} << start_shift;
  wire [7:0]  start_need  = {1'b0, start_bytes[11:5]} + {7'b0, start_bytes[4:0] != 5'd0};
  wire [3:0]  start_lmul  = blk_vtype[2] ? 4'd1 : (4'd1 << blk_vtype[1:0]);
  wire [3:0]  start_regs  = (start_need == 8'd0)               ? 4'd1       :
                            (start_need >= {4'b0, start_lmul}) ? start_lmul :
                                                                 start_need[3:0];
  wire [3:0]  start_wide  = (start_regs > 4'd4) ? 4'd8 : {start_regs[2:0], 1'b0};

  wire        block_take  = blk_start && cracker_idle;
  wire        block_end;

  always @(posedge clk) begin
    for (q = 0; q < 2; q = q + 1) begin
      if (block_take && load_bank == q[0]) begin
        block_vtype[q]     <= blk_vtype;
        block_vl[q]        <= blk_vl;
        block_regs[q]      <= start_regs;
        block_wide_last[q] <= start_wide[2:0] - 3'd1;
        for (k = 0; k < LANES; k = k + 1) begin
          for (a = 0; a <= LANES; a = a + 1) begin
            for (b = 0; b <= LANES; b = b + 1) begin
              block_mix[q][k][a][b] <= k[5:0] + 6'd1 + a[2:0] * ({2'b0, start_regs} - 6'd1) + b[2:0] * ({2'b0, start_wide} - 6'd1);
            end
          end
        end
      end
    end
  end

  reg [1:0] block_valid_next;

  always @(*) begin
    block_valid_next = block_valid;
    if (block_take)
      block_valid_next[load_bank] = 1'b1;
    if (block_end)
      block_valid_next[plan_bank] = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n || redirect) begin
      block_valid  <= 2'b00;
      load_bank    <= 1'b0;
      plan_bank    <= 1'b0;
      cracker_idle <= rst_n;
    end else begin
      block_valid  <= block_valid_next;
      load_bank    <= load_bank ^ block_take;
      plan_bank    <= plan_bank ^ block_end;
      cracker_idle <= !block_valid_next[load_bank ^ block_take];
    end
  end

  wire [7:0] plan_vtype     = block_vtype[plan_bank];
  wire [8:0] plan_vl        = block_vl[plan_bank];
  wire [3:0] plan_regs      = block_regs[plan_bank];
  wire [2:0] plan_wide_last = block_wide_last[plan_bank];

  // ------------------------------------------------------------ plan stage
  // The loop of head window, counts, slots used and pop closes here every
  // cycle. A lane count is 1, n or min(8, 2n), so every prefix sum is set up
  // at block start for each mix of lane kinds and the window only selects.
  reg         plan_resync;
  reg  [2:0]  plan_fill;
  reg  [5:0]  head_index;
  reg  [2:0]  long_step;
  reg  [2:0]  long_reg;
  reg         long_active;
  wire        plan_active = block_valid[plan_bank] && !plan_resync;
  wire        plan_go;
  wire        long_allowed;

  wire [3:0]  line_space = 4'd8 - {1'b0, plan_fill};
  wire [4:0]  head_space = {1'b0, line_space} + {2'b0, head_index[2:0]};
  wire [3:0]  fill_shift = {1'b0, plan_fill} - {1'b0, head_index[2:0]};

  reg  [5:0]  mix_sum   [0:LANES-1][0:LANES][0:LANES];
  reg  [3:0]  mix_room  [0:LANES-1][0:LANES][0:LANES];
  reg  [3:0]  mix_fill  [0:LANES-1][0:LANES][0:LANES];
  reg         mix_fits  [0:LANES-1][0:LANES][0:LANES];
  reg         mix_exact [0:LANES-1][0:LANES][0:LANES];
  reg  [5:0]  mix_base;

  always @(*) begin
    for (k = 0; k < LANES; k = k + 1) begin
      for (a = 0; a <= LANES; a = a + 1) begin
        for (b = 0; b <= LANES; b = b + 1) begin
          mix_base           = block_mix[plan_bank][k][a][b];
          mix_sum[k][a][b]   = mix_base - {3'b0, head_index[2:0]};
          mix_room[k][a][b]  = head_space[3:0] - mix_base[3:0];
          mix_fill[k][a][b]  = fill_shift + mix_base[3:0];
          mix_fits[k][a][b]  = mix_base <= {1'b0, head_space};
          mix_exact[k][a][b] = mix_base == {1'b0, head_space};
        end
      end
    end
  end

  // lane kinds
  wire [53:0]      lane_entry [0:LANES-1];
  wire [LANES-1:0] lane_vec;
  wire [LANES-1:0] lane_wide;
  wire [LANES-1:0] lane_vset_end;
  wire [LANES-1:0] lane_stop;

  generate
    for (g = 0; g < LANES; g = g + 1) begin : plan_lane
      assign lane_entry[g]    = win_entry[54*g +: 54];
      assign lane_vec[g]      = lane_entry[g][VEC];
      assign lane_wide[g]     = lane_entry[g][WIDE];
      assign lane_vset_end[g] = lane_entry[g][VSET] || lane_entry[g][FAULT_FIRST];
      assign lane_stop[g]     = lane_vset_end[g] || lane_entry[g][LAST];
    end
  endgenerate

  // prefix sums picked by the mix of kinds up to each lane
  reg  [2:0]       vec_lanes;
  reg  [2:0]       wide_lanes;
  reg  [5:0]       lane_start [0:LANES-1];
  reg  [5:0]       lane_end   [0:LANES-1];
  reg  [3:0]       lane_room  [0:LANES-1];
  reg  [3:0]       lane_fill  [0:LANES-1];
  reg  [LANES-1:0] lane_fits;
  reg  [LANES-1:0] lane_exact;

  always @(*) begin
    vec_lanes  = 3'd0;
    wide_lanes = 3'd0;
    for (k = 0; k < LANES; k = k + 1) begin
      vec_lanes     = vec_lanes + {2'b0, lane_vec[k]};
      wide_lanes    = wide_lanes + {2'b0, lane_wide[k]};
      lane_end[k]   = 6'd0;
      lane_room[k]  = 4'd0;
      lane_fill[k]  = 4'd0;
      lane_fits[k]  = 1'b0;
      lane_exact[k] = 1'b0;
      for (a = 0; a <= k + 1; a = a + 1) begin
        for (b = 0; b <= k + 1 - a; b = b + 1) begin
          if (vec_lanes == a[2:0] && wide_lanes == b[2:0]) begin
            lane_end[k]   = lane_end[k] | mix_sum[k][a][b];
            lane_room[k]  = lane_room[k] | mix_room[k][a][b];
            lane_fill[k]  = lane_fill[k] | mix_fill[k][a][b];
            lane_fits[k]  = lane_fits[k] | mix_fits[k][a][b];
            lane_exact[k] = lane_exact[k] | mix_exact[k][a][b];
          end
        end
      end
    end
    lane_start[0] = 6'd0;
    for (k = 1; k < LANES; k = k + 1)
      lane_start[k] = lane_end[k-1];
  end

  // lanes taken, line close and pop
  reg  [LANES-1:0] lane_go;
  reg  [LANES-1:0] lane_done;
  reg              lane_open;
  reg              plan_close;
  reg              plan_block_end;
  reg              plan_vset_end;
  reg  [2:0]       plan_pop;
  reg  [3:0]       plan_count;
  reg  [5:0]       plan_next_index;

  always @(*) begin
    lane_open       = plan_active;
    plan_close      = 1'b0;
    plan_block_end  = 1'b0;
    plan_vset_end   = 1'b0;
    plan_pop        = 3'd0;
    plan_count      = 4'd0;
    plan_next_index = 6'd0;
    for (k = 0; k < LANES; k = k + 1) begin
      lane_go[k]   = lane_open && win_valid[k] && !lane_entry[k][LONG];
      lane_done[k] = lane_go[k] && lane_fits[k];
      if (lane_go[k] && !lane_done[k]) begin
        plan_close      = 1'b1;
        plan_count      = 4'd8;
        plan_next_index = (k == 0) ? head_index + {2'b0, line_space} : {2'b0, lane_room[(k == 0) ? 0 : k-1]};
      end
      if (lane_done[k]) begin
        plan_pop   = plan_pop + 3'd1;
        plan_count = lane_fill[k];
        if (lane_exact[k] || lane_stop[k])
          plan_close = 1'b1;
        if (lane_stop[k]) begin
          plan_block_end = lane_entry[k][LAST];
          plan_vset_end  = lane_vset_end[k];
        end
      end
      lane_open = lane_done[k] && !lane_exact[k] && !lane_stop[k];
    end
  end

  wire plan_step = plan_go && lane_go[0];

  // slot map
  reg  [LANES-1:0] plan_slot_lane  [0:7];
  reg  [2:0]       plan_slot_index [0:7];
  reg  [7:0]       plan_slot_write;
  reg  [3:0]       slot_offset;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      slot_offset        = s[3:0] - {1'b0, plan_fill};
      plan_slot_write[s] = 1'b0;
      plan_slot_index[s] = 3'd0;
      for (k = 0; k < LANES; k = k + 1) begin
        plan_slot_lane[s][k] = lane_go[k] && s[3:0] >= {1'b0, plan_fill} &&
                               {2'b0, slot_offset} >= lane_start[k] && {2'b0, slot_offset} < lane_end[k];
        if (plan_slot_lane[s][k]) begin
          plan_slot_write[s] = 1'b1;
          plan_slot_index[s] = slot_offset[2:0] - lane_start[k][2:0] + ((k == 0) ? head_index[2:0] : 3'd0);
        end
      end
    end
  end

  // ------------------------------------------------------------ long forms
  // One micro-op a cycle, field j fastest, from template base + j
  wire [3:0] long_length    = lane_entry[0][LONG_LENGTH +: 4];
  wire [6:0] long_uop_count = plan_regs * long_length;
  wire [7:0] long_addr      = {3'b000, lane_entry[0][LONG_GROUP +: 2], long_step};
  wire       long_last      = {1'b0, head_index} == long_uop_count - 7'd1;
  wire       long_step_last = {1'b0, long_step} == long_length - 4'd1;
  wire       long_issue     = plan_active && win_valid[0] && lane_entry[0][LONG] && long_allowed && plan_go;

  // ------------------------------------------------------------ plan state
  reg  [2:0] expand_fill;
  reg        expand_valid;

  assign block_end = (plan_step && plan_block_end) || (long_issue && long_last && lane_entry[0][LAST]);
  assign win_pop   = plan_step ? plan_pop : {2'b0, long_issue && long_last};

  always @(posedge clk) begin
    if (!rst_n || redirect) begin
      plan_resync <= 1'b0;
      plan_fill   <= 3'd0;
      head_index  <= 6'd0;
      long_step   <= 3'd0;
      long_reg    <= 3'd0;
      long_active <= 1'b0;
    end else if (plan_resync) begin
      // A template word can close the line early, so after a long form the
      // plan takes the fill level back from the expand stage.
      if (!expand_valid) begin
        plan_resync <= 1'b0;
        plan_fill   <= expand_fill;
      end
    end else if (plan_step) begin
      plan_fill  <= plan_close ? 3'd0 : plan_count[2:0];
      head_index <= plan_next_index;
    end else if (long_issue) begin
      long_active <= !long_last;
      if (long_last) begin
        plan_resync <= !lane_entry[0][LAST];
        plan_fill   <= 3'd0;
        head_index  <= 6'd0;
        long_step   <= 3'd0;
        long_reg    <= 3'd0;
      end else begin
        head_index <= head_index + 6'd1;
        long_step  <= long_step_last ? 3'd0 : long_step + 3'd1;
        long_reg   <= long_step_last ? long_reg + 3'd1 : long_reg;
      end
    end
  end

  // every block end line handed over
  always @(posedge clk) begin
    if (!rst_n || redirect)
      blk_done <= 1'b0;
    else
      blk_done <= crk_line_valid && crk_line_ready && crk_line_block_end;
  end

  // ------------------------------------------------------------ template port
  reg  [1:0] tpl_state;
  wire       tpl_access = tpl_state == TPL_ACCESS;

  // A register-port access waits for the end of a long form and then goes
  // ahead of the next one, so no long form sees two template versions.
  assign long_allowed = !tpl_access && !(tpl_state == TPL_IDLE && tpl_req && !long_active);

  always @(posedge clk) begin
    if (!rst_n) begin
      tpl_state <= TPL_IDLE;
      tpl_done  <= 1'b0;
    end else begin
      tpl_done <= tpl_state == TPL_CAPTURE;
      case (tpl_state)
        TPL_IDLE:    if (tpl_req && !long_active) tpl_state <= TPL_ACCESS;
        TPL_ACCESS:  tpl_state <= TPL_CAPTURE;
        TPL_CAPTURE: tpl_state <= TPL_WAIT;
        default:     if (!tpl_req) tpl_state <= TPL_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (tpl_state == TPL_CAPTURE)
      tpl_done_rdata <= tpl_rdata;
  end

  assign tpl_ce    = tpl_access || long_issue;
  assign tpl_we    = tpl_access && tpl_req_write;
  assign tpl_addr  = tpl_access ? tpl_req_addr : long_addr;
  assign tpl_wdata = tpl_req_wdata;

  // ------------------------------------------------------------ expand stage
  reg              expand_long;
  reg              expand_fresh;
  reg  [LANES-1:0] expand_slot_lane  [0:7];
  reg  [2:0]       expand_slot_index [0:7];
  reg  [7:0]       expand_slot_write;
  reg  [53:0]      expand_lane_entry [0:LANES-1];
  reg              expand_close;
  reg  [3:0]       expand_count;
  reg              expand_vset_end;
  reg              expand_block_end;
  reg  [2:0]       expand_long_step;
  reg  [2:0]       expand_long_reg;
  reg              expand_long_first;
  reg              expand_long_last;
  reg  [7:0]       expand_vtype;
  reg  [8:0]       expand_vl;
  reg  [2:0]       expand_regs_last;
  reg  [2:0]       expand_wide_last;

  wire line_stall  = crk_line_valid && !crk_line_ready;
  wire expand_step = expand_valid && !line_stall;
  wire expand_load = plan_step || long_issue;

  assign plan_go = !expand_valid || !line_stall;

  always @(posedge clk) begin
    if (!rst_n || redirect) begin
      expand_valid <= 1'b0;
      expand_fresh <= 1'b0;
    end else begin
      expand_valid <= expand_load || (expand_valid && line_stall);
      expand_fresh <= long_issue;
    end
  end

  always @(posedge clk) begin
    if (expand_load) begin
      expand_long       <= long_issue;
      expand_slot_write <= plan_slot_write;
      expand_close      <= plan_close;
      expand_count      <= plan_count;
      expand_vset_end   <= plan_vset_end;
      expand_block_end  <= plan_block_end;
      expand_long_step  <= long_step;
      expand_long_reg   <= long_reg;
      expand_long_first <= head_index == 6'd0;
      expand_long_last  <= long_last;
      expand_vtype      <= plan_vtype;
      expand_vl         <= plan_vl;
      expand_regs_last  <= plan_regs[2:0] - 3'd1;
      expand_wide_last  <= plan_wide_last;
      for (s = 0; s < 8; s = s + 1) begin
        expand_slot_lane[s]  <= plan_slot_lane[s];
        expand_slot_index[s] <= plan_slot_index[s];
      end
      for (k = 0; k < LANES; k = k + 1)
        expand_lane_entry[k] <= lane_entry[k];
    end
  end

  // Template word, held while the line register is stalled. The fakeram
  // output is valid only in the cycle after the read.
  wire [38:0] tpl_fields = {tpl_rdata[63], tpl_rdata[60:40], tpl_rdata[16:0]};
  reg  [38:0] tpl_hold;
  wire [38:0] tpl_word   = expand_fresh ? tpl_fields : tpl_hold;

  wire        tpl_vset   = tpl_word[38];
  wire [5:0]  tpl_op     = tpl_word[37:32];
  wire [4:0]  tpl_vd     = tpl_word[31:27];
  wire [4:0]  tpl_vs1    = tpl_word[26:22];
  wire [4:0]  tpl_vs2    = tpl_word[21:17];
  wire [16:0] tpl_imm    = tpl_word[16:0];

  always @(posedge clk) begin
    if (expand_fresh)
      tpl_hold <= tpl_fields;
  end

  // micro-op without the pair: {vset, first, last, op, vd, vs1, vs2, field, reg, imm}
  reg  [46:0] slot_uop [0:7];
  reg  [53:0] slot_entry;
  reg  [2:0]  slot_last_index;
  reg  [2:0]  slot_step;

  always @(*) begin
    for (s = 0; s < 8; s = s + 1) begin
      slot_entry = 54'd0;
      for (k = 0; k < LANES; k = k + 1) begin
        if (expand_slot_lane[s][k])
          slot_entry = slot_entry | expand_lane_entry[k];
      end
      slot_last_index = slot_entry[VEC]  ? expand_regs_last :
                        slot_entry[WIDE] ? expand_wide_last :
                                           3'd0;
      slot_step       = slot_entry[WIDE] ? {1'b0, expand_slot_index[s][2:1]} : expand_slot_index[s];

      slot_uop[s][46]    = slot_entry[VSET] || (slot_entry[FAULT_FIRST] && expand_slot_index[s] == slot_last_index);
      slot_uop[s][45]    = expand_slot_index[s] == 3'd0;
      slot_uop[s][44]    = expand_slot_index[s] == slot_last_index;
      slot_uop[s][43:38] = slot_entry[FORM +: 6];
      slot_uop[s][37:33] = slot_entry[VD +: 5] + {2'b0, expand_slot_index[s]};
      slot_uop[s][32:28] = slot_entry[VS1 +: 5] + (slot_entry[GROUPED] ? {2'b0, slot_step} : 5'd0);
      slot_uop[s][27:23] = slot_entry[VS2 +: 5] + {2'b0, slot_step};
      slot_uop[s][22:20] = 3'd0;
      slot_uop[s][19:17] = expand_slot_index[s];
      slot_uop[s][16:0]  = slot_entry[IMM +: 17];
    end
  end

  // long form: template word merged with the instruction's registers
  wire [53:0] long_entry     = expand_lane_entry[0];
  wire [46:0] long_uop       = {tpl_vset,
                                expand_long_first,
                                expand_long_last,
                                tpl_op,
                                tpl_vd + long_entry[VD +: 5] + {2'b0, expand_long_reg},
                                tpl_vs1 + long_entry[VS1 +: 5],
                                tpl_vs2 + long_entry[VS2 +: 5] + {2'b0, expand_long_reg},
                                expand_long_step,
                                expand_long_reg,
                                tpl_imm};
  wire        long_block_end = expand_long_last && long_entry[LAST];
  wire        long_close     = expand_fill == 3'd7 || tpl_vset || long_block_end;

  wire        expand_close_now = expand_long ? long_close : expand_close;
  wire [3:0]  expand_count_now = expand_long ? {1'b0, expand_fill} + 4'd1 : expand_count;

  // ------------------------------------------------------------ line register
  // Lines are built in place. A closed line waits here for deliver, and a
  // stalled line stops the expand and plan stages.
  reg [46:0] line_uop [0:7];
  reg [7:0]  line_vtype;
  reg [8:0]  line_vl;

  always @(posedge clk) begin
    for (s = 0; s < 8; s = s + 1) begin
      if (expand_step && (expand_long ? expand_fill == s[2:0] : expand_slot_write[s]))
        line_uop[s] <= expand_long ? long_uop : slot_uop[s];
    end
    if (expand_step) begin
      line_vtype <= expand_vtype;
      line_vl    <= expand_vl;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || redirect) begin
      crk_line_valid <= 1'b0;
      expand_fill    <= 3'd0;
    end else if (expand_step) begin
      crk_line_valid <= expand_close_now;
      expand_fill    <= expand_close_now ? 3'd0 : expand_count_now[2:0];
    end else if (crk_line_ready) begin
      crk_line_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      crk_line_count     <= 4'd0;
      crk_line_vset_end  <= 1'b0;
      crk_line_block_end <= 1'b0;
    end else if (expand_step && expand_close_now) begin
      crk_line_count     <= expand_count_now;
      crk_line_vset_end  <= expand_long ? tpl_vset : expand_vset_end;
      crk_line_block_end <= expand_long ? long_block_end : expand_block_end;
    end
  end

  generate
    for (g = 0; g < 8; g = g + 1) begin : line_word
      assign crk_line_uops[64*g +: 64] = {line_uop[g][46:17], line_vtype, line_vl, line_uop[g][16:0]};
    end
  endgenerate

  // ------------------------------------------------------------ checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(tpl_access && long_issue));
      assert (!crk_line_valid || (crk_line_count != 4'd0 && crk_line_count <= 4'd8));
      assert (!(blk_start && !cracker_idle));
    end
  end

endmodule
