// ============================================================================
// four_state_tb.sv : unknown control outputs after reset (Icarus)
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         rp_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rp_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;
  logic         fetch_valid = 1'b0;
  logic [47:0]  fetch_addr = '0;
  wire          fetch_ready;
  logic [3:0]   dec_valid = '0;
  logic [383:0] dec_inst = '0;
  wire  [2:0]   dec_credit;
  wire          dec_lookup_valid;
  wire          dec_lookup_hit;
  logic         be_vset_valid = 1'b0;
  logic [7:0]   be_vtype = '0;
  logic [8:0]   be_vl = '0;
  wire          be_vset_ready;
  logic         be_redirect = 1'b0;
  logic         ren_ready = 1'b1;
  wire  [7:0]   ren_valid;
  wire  [511:0] ren_uop;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [11:0]  rp_addr = '0;
  logic [63:0]  rp_wdata = '0;
  wire          rp_ack;
  wire  [63:0]  rp_rdata;
  logic [295:0] refill_in = '0;
  wire  [295:0] refill_out;

  uop_cache dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rp_clk           (rp_clk),
    .rp_rst_n         (rp_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fetch_valid      (fetch_valid),
    .fetch_addr       (fetch_addr),
    .fetch_ready      (fetch_ready),
    .dec_valid        (dec_valid),
    .dec_inst         (dec_inst),
    .dec_credit       (dec_credit),
    .dec_lookup_valid (dec_lookup_valid),
    .dec_lookup_hit   (dec_lookup_hit),
    .be_vset_valid    (be_vset_valid),
    .be_vtype         (be_vtype),
    .be_vl            (be_vl),
    .be_vset_ready    (be_vset_ready),
    .be_redirect      (be_redirect),
    .ren_ready        (ren_ready),
    .ren_valid        (ren_valid),
    .ren_uop          (ren_uop),
    .rp_req           (rp_req),
    .rp_write         (rp_write),
    .rp_addr          (rp_addr),
    .rp_wdata         (rp_wdata),
    .rp_ack           (rp_ack),
    .rp_rdata         (rp_rdata),
    .refill_in        (refill_in),
    .refill_out       (refill_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.588 core_clk = ~core_clk;

  // The offset keeps rp_clk edges off every core_clk edge.
  initial begin
    #1.301;
    forever #2.5 rp_clk = ~rp_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam integer FETCH_READY      = 0;
  localparam integer BE_VSET_READY    = 1;
  localparam integer DEC_CREDIT       = 2;
  localparam integer DEC_LOOKUP_VALID = 3;
  localparam integer DEC_LOOKUP_HIT   = 4;
  localparam integer REN_VALID        = 5;
  localparam integer REN_UOP          = 6;
  localparam integer REFILL_OUT       = 7;
  localparam integer RP_ACK           = 8;
  localparam integer RP_RDATA         = 9;
  localparam integer SEQUENCE         = 10;
  localparam integer ITEMS            = 11;

  string       item_name  [0:ITEMS-1];
  integer      misses     [0:ITEMS-1];
  integer      first_edge [0:ITEMS-1];

  integer      core_edges     = 0;
  integer      rp_edges       = 0;
  integer      core_low_edges = 0;
  integer      rp_low_edges   = 0;
  integer      core_checked   = 0;
  integer      rp_checked     = 0;
  logic [63:0] slot_uop;

  initial begin
    item_name[FETCH_READY]      = "fetch_ready";
    item_name[BE_VSET_READY]    = "be_vset_ready";
    item_name[DEC_CREDIT]       = "dec_credit";
    item_name[DEC_LOOKUP_VALID] = "dec_lookup_valid";
    item_name[DEC_LOOKUP_HIT]   = "dec_lookup_hit";
    item_name[REN_VALID]        = "ren_valid";
    item_name[REN_UOP]          = "ren_uop";
    item_name[REFILL_OUT]       = "refill_out";
    item_name[RP_ACK]           = "rp_ack";
    item_name[RP_RDATA]         = "rp_rdata";
    item_name[SEQUENCE]         = "sequence";
    for (int i = 0; i < ITEMS; i++) begin
      misses[i] = 0;
      first_edge[i] = 0;
    end
  end

  // Only the first miss of each item is printed, the rest are counted.
  task automatic report(input integer item, input string text);
    if (misses[item] == 0) begin
      first_edge[item] = core_edges;
      $display("FOUR-STATE FAIL core_clk edge %0d, rp_clk edge %0d (%0t): %s %s",
               core_edges, rp_edges, $realtime, item_name[item], text);
    end
    misses[item] = misses[item] + 1;
  endtask

  // Icarus 13 gives 1 for $isunknown of a bitwise expression, so the masked
  // value is taken into a variable first.
  task automatic known(input integer item, input logic [7:0] value, input integer width);
    logic [7:0] masked;
    string      bits;
    masked = value & ((8'd1 << width) - 8'd1);
    if ($isunknown(masked)) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--)
        bits = {bits, $sformatf("%b", masked[i])};
      report(item, {"is ", bits});
    end
  endtask

  task automatic held(input integer item, input logic [7:0] value, input logic [7:0] wanted);
    if (value !== wanted)
      report(item, $sformatf("is %b during core reset, expected %b", value, wanted));
  endtask

  // The core applies core_rst_n one edge after its pin, so the reset values
  // are due from the third edge of a reset. Outputs are judged from the
  // third edge after power-up on.
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_rst_n === 1'b0)
      core_low_edges = core_low_edges + 1;
    else
      core_low_edges = 0;

    if (core_edges >= 3) begin
      known(FETCH_READY, fetch_ready, 1);
      known(BE_VSET_READY, be_vset_ready, 1);
      known(DEC_CREDIT, dec_credit, 3);
      known(DEC_LOOKUP_VALID, dec_lookup_valid, 1);
      known(DEC_LOOKUP_HIT, dec_lookup_hit, 1);
      known(REN_VALID, ren_valid, 8);
      for (int s = 0; s < 8; s++) begin
        slot_uop = ren_uop[64*s +: 64];
        if (ren_valid[s] === 1'b1 && $isunknown(slot_uop))
          report(REN_UOP, $sformatf("slot %0d is unknown while its ren_valid bit is high", s));
      end
      if ($isunknown(refill_out))
        report(REFILL_OUT, "is unknown although refill_in is known from time 0");
      core_checked = core_checked + 1;
    end

    if (core_low_edges >= 3) begin
      held(FETCH_READY, fetch_ready, 0);
      held(BE_VSET_READY, be_vset_ready, 0);
      held(DEC_CREDIT, dec_credit, 0);
      held(DEC_LOOKUP_VALID, dec_lookup_valid, 0);
      held(REN_VALID, ren_valid, 0);
    end
  end

  // rp_rst_n drives the front end directly, so rp_ack is due low from the
  // second rp_clk edge of the reset.
  always @(posedge rp_clk) begin
    rp_edges = rp_edges + 1;
    if (rp_rst_n === 1'b0)
      rp_low_edges = rp_low_edges + 1;
    else
      rp_low_edges = 0;

    if (rp_edges >= 2) begin
      if ($isunknown(rp_ack))
        report(RP_ACK, $sformatf("is %b", rp_ack));
      if (rp_ack === 1'b1 && $isunknown(rp_rdata))
        report(RP_RDATA, $sformatf("is %h while rp_ack is high", rp_rdata));
      rp_checked = rp_checked + 1;
    end

    if (rp_low_edges >= 2 && rp_ack !== 1'b0)
      report(RP_ACK, $sformatf("is %b during rp reset, expected 0", rp_ack));
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic rp_cycles(input integer count);
    repeat (count) @(negedge rp_clk);
  endtask

  task automatic set_core_reset(input logic level);
    @(negedge core_clk);
    core_rst_n = level;
  endtask

  task automatic set_rp_reset(input logic level);
    @(negedge rp_clk);
    rp_rst_n = level;
  endtask

  // four-phase register read, with a bound on each phase
  task automatic register_read(input logic [11:0] address, input logic [63:0] wanted);
    integer waited;
    @(negedge rp_clk);
    rp_write = 1'b0;
    rp_addr = address;
    rp_req = 1'b1;
    waited = 0;
    while (rp_ack !== 1'b1 && waited < 100) begin
      @(negedge rp_clk);
      waited = waited + 1;
    end
    if (rp_ack !== 1'b1)
      report(RP_ACK, $sformatf("did not rise within 100 rp_clk cycles for a read of %03h", address));
    else if (rp_rdata !== wanted)
      report(RP_RDATA, $sformatf("is %h for a read of %03h, expected %h", rp_rdata, address, wanted));
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited < 100) begin
      @(negedge rp_clk);
      waited = waited + 1;
    end
    if (rp_ack !== 1'b0)
      report(RP_ACK, $sformatf("did not fall within 100 rp_clk cycles after a read of %03h", address));
  endtask

  // A one-instruction block that misses leaves its line in the output
  // register while ren_ready is low.
  task automatic stalled_group();
    integer waited;
    ren_ready = 1'b0;
    @(negedge core_clk);
    fetch_valid = 1'b1;
    fetch_addr = 48'h1234_5678_9a00;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited = waited + 1;
    end while (fetch_ready !== 1'b1 && waited < 100);
    @(negedge core_clk);
    fetch_valid = 1'b0;

    waited = 0;
    while (dec_lookup_valid !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (dec_lookup_valid !== 1'b1 || dec_lookup_hit !== 1'b0)
      report(SEQUENCE, "the stalled group's fetch gave no miss outcome");

    @(negedge core_clk);
    dec_valid = 4'b0001;
    dec_inst = {288'd0, 96'h4000_0000_0000_0000_0000_0000};
    @(negedge core_clk);
    dec_valid = 4'b0000;
    dec_inst = '0;

    waited = 0;
    while (ren_valid === 8'h00 && waited < 200) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (ren_valid !== 8'h01)
      report(SEQUENCE, $sformatf("the stalled group did not reach the output register (ren_valid %b)", ren_valid));
  endtask

  integer errors;

  initial begin
    // power-up, both resets from time 0
    core_cycles(16);
    set_core_reset(1'b1);
    core_cycles(40);
    set_rp_reset(1'b1);
    core_cycles(200);

    // first accesses after the quiet periods
    register_read(12'h100, 64'h1);
    register_read(12'h102, 64'h0);
    core_cycles(40);

    // each reset alone
    set_core_reset(1'b0);
    core_cycles(12);
    set_core_reset(1'b1);
    core_cycles(120);
    set_rp_reset(1'b0);
    rp_cycles(10);
    set_rp_reset(1'b1);
    core_cycles(60);
    register_read(12'h103, 64'h0);

    // core reset over a stalled group
    stalled_group();
    core_cycles(8);
    set_core_reset(1'b0);
    core_cycles(12);
    set_core_reset(1'b1);
    repeat (40) begin
      @(negedge core_clk);
      if (ren_valid !== 8'h00)
        report(REN_VALID, $sformatf("is %b after a core reset with ren_ready low", ren_valid));
    end
    ren_ready = 1'b1;
    core_cycles(40);

    // released in the other order
    set_rp_reset(1'b0);
    set_core_reset(1'b0);
    rp_cycles(10);
    set_rp_reset(1'b1);
    core_cycles(20);
    set_core_reset(1'b1);
    core_cycles(200);

    if (core_checked < 800 || rp_checked < 200)
      report(SEQUENCE, $sformatf("judged only %0d core_clk and %0d rp_clk edges", core_checked, rp_checked));
    $display("four-state: %0d core_clk and %0d rp_clk edges judged", core_checked, rp_checked);
    errors = 0;
    for (int i = 0; i < ITEMS; i++) begin
      if (misses[i] != 0)
        $display("FOUR-STATE FAIL %s: %0d misses from core_clk edge %0d", item_name[i], misses[i], first_edge[i]);
      errors = errors + misses[i];
    end
    if (errors == 0)
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
