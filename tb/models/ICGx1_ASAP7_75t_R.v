// ============================================================================
// ICGx1_ASAP7_75t_R.v : clock gate model for the project's own simulations
// ============================================================================
// Used only by the project's own Verilator and Icarus runs. Sign-off simulates
// the kit cell from its own model.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
