// ============================================================================
// scan_tb.v : shift of a pseudo-random stream through every chain
// ============================================================================
`timescale 1ns / 1ps

module scan_tb;

  // Ports
  reg          core_clk = 1'b0;
  reg          rp_clk   = 1'b0;
  reg          scan_en  = 1'b0;
  reg  [39:0]  scan_in  = 40'b0;
  wire [39:0]  scan_out;

  uop_cache dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b0),
    .rp_clk           (rp_clk),
    .rp_rst_n         (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fetch_valid      (1'b0),
    .fetch_addr       (48'b0),
    .fetch_ready      (),
    .dec_valid        (4'b0),
    .dec_inst         (384'b0),
    .dec_credit       (),
    .dec_lookup_valid (),
    .dec_lookup_hit   (),
    .be_vset_valid    (1'b0),
    .be_vtype         (8'b0),
    .be_vl            (9'b0),
    .be_vset_ready    (),
    .be_redirect      (1'b0),
    .ren_ready        (1'b0),
    .ren_valid        (),
    .ren_uop          (),
    .rp_req           (1'b0),
    .rp_write         (1'b0),
    .rp_addr          (12'b0),
    .rp_wdata         (64'b0),
    .rp_ack           (),
    .rp_rdata         (),
    .refill_in        (296'b0),
    .refill_out       ()
  );

  // Shift
  integer cycles;
  integer cycle;
  integer seed;
  integer log;
  reg [1023:0] log_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_name)) begin
      $display("scan_tb: +cycles and +log are required");
      $finish_and_return(2);
    end
    seed = 32'h5eed_cafe;
    log  = $fopen(log_name, "w");

    // The clock gates open while the clocks are low, so the enable rises
    // with both clocks stopped low.
    #5 scan_en = 1'b1;
    #5;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = {$random(seed), $random(seed)};
      #4;
      $fwrite(log, "%b %b\n", scan_in, scan_out);
      #1;
      core_clk = 1'b1;
      rp_clk   = 1'b1;
      #5;
      core_clk = 1'b0;
      rp_clk   = 1'b0;
    end

    $fclose(log);
    $finish;
  end

endmodule
