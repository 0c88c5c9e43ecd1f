// ============================================================================
// scan_macros.v : data-side SRAM macros for the shift simulation
// ============================================================================
// Shift selects every flop's scan input, so nothing read from these macros
// can reach a chain. The read data are held low to keep the simulation
// free of the kit models' OR-on-write behaviour and their warnings.
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  assign rd_out = 128'b0;

endmodule

module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  assign rd_out = 64'b0;

endmodule
