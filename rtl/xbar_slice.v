// ============================================================================
// xbar_slice.v : 16-bit slice of compaction, skid and output
// ============================================================================
module xbar_slice (
  input  wire         clk,
  input  wire         scan_en,

  input  wire [127:0] bank0_rdata,
  input  wire [127:0] bank1_rdata,
  input  wire         first_bank,
  input  wire [2:0]   first_offset,
  input  wire [3:0]   first_count,
  input  wire         slice_load,

  input  wire [127:0] crk_uops,
  input  wire         ren_ready,
  input  wire [1:0]   in_select,
  input  wire [3:0]   out_select,
  input  wire         out_force,
  input  wire [2:0]   skid_write,
  input  wire [2:0]   skid_stall_write,
  output reg  [127:0] ren_uop
);

  // --------------------------------------------------------------------------
  // Stage X: compaction
  // --------------------------------------------------------------------------

  wire [127:0] first_line  = first_bank ? bank1_rdata : bank0_rdata;
  wire [111:0] second_line = first_bank ? bank0_rdata[111:0] : bank1_rdata[111:0];

  // Output slot k takes first-line slot offset+k while k < count, and
  // second-line slot k-count after that. The first source is never below
  // k and the second always is, so each candidate slot has one line. At
  // least one micro-op comes from the first line, so second-line slot 7 is
  // never delivered.
  wire [7:0] take_first;
  wire [7:0] offset_hot;
  wire [7:1] count_hot;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_decode
      localparam [3:0] SLOT = slot;
      assign take_first[slot] = first_count > SLOT;
      assign offset_hot[slot] = first_offset == SLOT[2:0];
    end
    for (slot = 1; slot < 8; slot = slot + 1) begin : g_count
      localparam [3:0] COUNT = slot;
      assign count_hot[slot] = first_count == COUNT;
    end
  endgenerate

  wire [127:0] compact;

  genvar out_slot;
  genvar in_slot;
  generate
    for (out_slot = 0; out_slot < 8; out_slot = out_slot + 1) begin : g_out
      wire [127:0] term;

      for (in_slot = 0; in_slot < 8; in_slot = in_slot + 1) begin : g_in
        if (in_slot >= out_slot) begin : g_first
          assign term[16*in_slot +: 16] = {16{take_first[out_slot] & offset_hot[in_slot-out_slot]}} & first_line[16*in_slot +: 16];
        end else begin : g_second
          assign term[16*in_slot +: 16] = {16{~take_first[out_slot] & count_hot[out_slot-in_slot]}} & second_line[16*in_slot +: 16];
        end
      end

      assign compact[16*out_slot +: 16] = term[15:0]
                                        | term[31:16]
                                        | term[47:32]
                                        | term[63:48]
                                        | term[79:64]
                                        | term[95:80]
                                        | term[111:96]
                                        | term[127:112];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Slice register
  // --------------------------------------------------------------------------

  wire        slice_clk;
  reg [127:0] slice_uop;

  clock_gate u_slice_gate (
    .clk     (clk),
    .enable  (slice_load),
    .scan_en (scan_en),
    .gclk    (slice_clk)
  );

  always @(posedge slice_clk) begin
    slice_uop <= compact;
  end

  // --------------------------------------------------------------------------
  // Stage O: skid entries and output register
  // --------------------------------------------------------------------------

  wire [127:0] incoming = ({128{in_select[0]}} & slice_uop) | ({128{in_select[1]}} & crk_uops);

  wire       out_enable  = ren_ready | out_force;
  wire [2:0] skid_enable = skid_write | (skid_stall_write & {3{~ren_ready}});

  wire        skid_clk0;
  wire        skid_clk1;
  wire        skid_clk2;
  reg [127:0] skid_uop0;
  reg [127:0] skid_uop1;
  reg [127:0] skid_uop2;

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
    skid_uop0 <= incoming;
  end

  always @(posedge skid_clk1) begin
    skid_uop1 <= incoming;
  end

  always @(posedge skid_clk2) begin
    skid_uop2 <= incoming;
  end

  wire out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_enable),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always @(posedge out_clk) begin
    ren_uop <= ({128{out_select[3]}} & incoming)
             | ({128{out_select[0]}} & skid_uop0)
             | ({128{out_select[1]}} & skid_uop1)
             | ({128{out_select[2]}} & skid_uop2);
  end

endmodule
