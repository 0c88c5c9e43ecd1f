// ============================================================================
// refill_pipe.v : two register stages of the refill bus
// ============================================================================
module refill_pipe (
  input  wire         clk,
  input  wire [295:0] refill_in,
  output wire [295:0] refill_out
);

  // stage one at the west edge, stage two at the east edge
  reg [295:0] stage_one;
  reg [295:0] stage_two;

  always @(posedge clk) begin
    stage_one <= refill_in;
    stage_two <= stage_one;
  end

  assign refill_out = stage_two;

endmodule
