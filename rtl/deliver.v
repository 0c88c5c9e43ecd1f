// ============================================================================
// deliver.v : rename output register and skid buffer control
// ============================================================================
module deliver (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       redirect,

  input  wire       group_valid,
  input  wire [7:0] group_slot_valid,
  input  wire       stream_busy,
  output wire       deliver_space,

  input  wire       crk_line_valid,
  input  wire [3:0] crk_line_count,
  output reg        crk_line_ready,

  input  wire       ren_ready,
  output reg  [7:0] ren_valid,

  output wire       slice_load,
  output wire [1:0] in_select,
  output wire [3:0] out_select,
  output wire       out_force,
  output wire [2:0] skid_write,
  output wire [2:0] skid_stall_write
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // The output register and the skid entries form one queue with the
  // output register at its head. The counts below are one edge late: they
  // leave out the take at the last edge, which is added from ready_copy.
  reg       ready_copy;
  reg       out_held;
  reg       skid_held;
  reg [2:0] stored_count;
  reg [2:0] skid_head;

  // slice register group
  reg       slice_valid;
  reg [7:0] slice_slot_valid;

  reg [7:0] skid_valid0;
  reg [7:0] skid_valid1;
  reg [7:0] skid_valid2;

  // --------------------------------------------------------------------------
  // Occupancy after the last edge
  // --------------------------------------------------------------------------

  wire       taken  = ready_copy & out_held;
  wire       popped = taken & skid_held;
  wire [2:0] stored = stored_count - {2'b00, taken};

  wire [2:0] head = popped ? {skid_head[1:0], skid_head[2]} : skid_head;

  reg  [2:0] tail;
  always @* begin
    case (stored)
      3'd2:    tail = {head[1:0], head[2]};
      3'd3:    tail = {head[0], head[2:1]};
      default: tail = head;
    endcase
  end

  // --------------------------------------------------------------------------
  // Arrivals
  // --------------------------------------------------------------------------

  wire clear = ~rst_n | redirect;

  wire accept_crk = crk_line_ready & crk_line_valid;
  wire arrive     = (slice_valid | accept_crk) & ~clear;

  wire [7:0] crk_slot_valid;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_crk_valid
      localparam [3:0] SLOT = slot;
      assign crk_slot_valid[slot] = crk_line_count > SLOT;
    end
  endgenerate

  assign in_select = {rst_n & ~slice_valid, rst_n & slice_valid};

  wire [7:0] in_slot_valid = ({8{in_select[0]}} & slice_slot_valid) | ({8{in_select[1]}} & crk_slot_valid);

  // --------------------------------------------------------------------------
  // Output register and skid controls
  // --------------------------------------------------------------------------

  // ren_ready reaches only the clock-gate enables below and ready_copy.
  wire stored_none = stored == 3'd0;
  wire stored_one  = stored == 3'd1;
  wire stored_more = ~stored_none & ~stored_one;

  assign out_select       = {~clear & arrive & ~stored_more, {3{~clear & stored_more}} & head};
  assign out_force        = clear | stored_none;
  assign skid_write       = {3{~rst_n}} | ({3{arrive & stored_more}} & tail);
  assign skid_stall_write = {3{arrive & stored_one}} & tail;
  assign slice_load       = group_valid | ~rst_n;

  wire       out_enable  = ren_ready | out_force;
  wire [2:0] skid_enable = skid_write | (skid_stall_write & {3{~ren_ready}});

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  // Every group issued by the stream or taken from the cracker needs a place
  // in the four-entry queue before it is taken by rename.
  wire [3:0] in_flight = {1'b0, stored} + {3'b000, slice_valid} + {3'b000, group_valid};

  assign deliver_space = in_flight <= 4'd3;

  wire crk_space = ({1'b0, stored} + {3'b000, accept_crk}) <= 4'd3;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n)
      ready_copy <= 1'b0;
    else
      ready_copy <= ren_ready;
  end

  always @(posedge clk) begin
    if (clear) begin
      out_held       <= 1'b0;
      skid_held      <= 1'b0;
      stored_count   <= 3'd0;
      skid_head      <= 3'b001;
      slice_valid    <= 1'b0;
      crk_line_ready <= 1'b0;
    end else begin
      out_held       <= ~stored_none;
      skid_held      <= stored_more;
      stored_count   <= stored + {2'b00, arrive};
      skid_head      <= head;
      slice_valid    <= group_valid;
      crk_line_ready <= crk_space & ~stream_busy;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      slice_slot_valid <= 8'd0;
    else
      slice_slot_valid <= group_slot_valid;
  end

  // output register slot valids
  wire out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    ren_valid <= ({8{out_select[3]}} & in_slot_valid)
               | ({8{out_select[0]}} & skid_valid0)
               | ({8{out_select[1]}} & skid_valid1)
               | ({8{out_select[2]}} & skid_valid2);
  end

  // skid slot valids
  wire skid_clk0;
  wire skid_clk1;
  wire skid_clk2;

  clock_gate u_skid_gate0 (
    .clk     (clk),
    .enable  (skid_enable[0]),
    .scan_en (scan_en),
    .gclk    (skid_clk0)
  );

  clock_gate u_skid_gate1 (
    .clk     (clk),
    .enable  (skid_enable[1]),
    .scan_en (scan_en),
    .gclk    (skid_clk1)
  );

  clock_gate u_skid_gate2 (
    .clk     (clk),
    .enable  (skid_enable[2]),
    .scan_en (scan_en),
    .gclk    (skid_clk2)
  );

  always @(posedge skid_clk0) begin
    skid_valid0 <= in_slot_valid;
  end

  always @(posedge skid_clk1) begin
    skid_valid1 <= in_slot_valid;
  end

  always @(posedge skid_clk2) begin
    skid_valid2 <= in_slot_valid;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept_crk && slice_valid))
        else $error("cracker line and stream group arrive at one edge");
      assert (!(arrive && stored == 3'd4))
        else $error("group arrives with the skid buffer full");
      assert ((stored != 3'd0) == (ren_valid != 8'd0))
        else $error("output register valid bits disagree with the queue count");
    end
  end

endmodule
