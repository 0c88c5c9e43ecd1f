// ============================================================================
// context_table.v : recent vtype and VL pairs with LRU order
// ============================================================================
module context_table (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       be_vset_valid,
  input  wire [7:0] be_vtype,
  input  wire [8:0] be_vl,
  output reg        be_vset_ready,
  output reg  [2:0] cur_ctx,
  output reg  [7:0] cur_vtype,
  output reg  [8:0] cur_vl,
  output wire       recycle,
  output wire [2:0] recycle_ctx
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  reg       update_q;
  reg [7:0] vtype_q;
  reg [8:0] vl_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      be_vset_ready <= 1'b0;
      update_q      <= 1'b0;
    end else begin
      be_vset_ready <= 1'b1;
      update_q      <= be_vset_valid && be_vset_ready;
    end
  end

  always @(posedge clk) begin
    vtype_q <= be_vtype;
    vl_q    <= be_vl;
  end

  // ==========================================================================
  // Pair table
  // ==========================================================================

  // older[8i+j] is set when entry i was used less recently than entry j
  reg [7:0]  entry_valid;
  reg [63:0] entry_vtype;
  reg [71:0] entry_vl;
  reg [63:0] older;

  // match and victim
  reg [7:0] match;
  reg [7:0] victim;
  integer   entry;
  integer   other;

  always @(*) begin
    for (entry = 0; entry < 8; entry = entry + 1) begin
      match[entry]  = entry_valid[entry] && (entry_vtype[8*entry +: 8] == vtype_q) && (entry_vl[9*entry +: 9] == vl_q);
      victim[entry] = 1'b1;
      for (other = 0; other < 8; other = other + 1) begin
        if (other != entry)
          victim[entry] = victim[entry] && older[8*entry+other];
      end
    end
  end

  assign recycle = update_q && (match == 8'd0);

  wire [7:0] touch = recycle ? victim : match;

  reg [2:0] victim_ctx;
  reg [2:0] touch_ctx;

  always @(*) begin
    victim_ctx = 3'd0;
    touch_ctx  = 3'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (victim[entry])
        victim_ctx = victim_ctx | entry[2:0];
      if (touch[entry])
        touch_ctx = touch_ctx | entry[2:0];
    end
  end

  assign recycle_ctx = victim_ctx;

  // LRU update
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 8'b0000_0001;
      entry_vtype <= 64'd0;
      entry_vl    <= 72'd0;
      for (entry = 0; entry < 8; entry = entry + 1) begin
        for (other = 0; other < 8; other = other + 1)
          older[8*entry+other] <= (entry > other);
      end
    end else if (update_q) begin
      for (entry = 0; entry < 8; entry = entry + 1) begin
        for (other = 0; other < 8; other = other + 1) begin
          if (touch[entry])
            older[8*entry+other] <= 1'b0;
          else if (touch[other])
            older[8*entry+other] <= 1'b1;
        end
      end

      // The recycled entry is written through a constant slice. A store at a
      // variable offset comes back from Yosys as a select with a negative
      // base, which Verilator evaluates wrongly in netlist simulation.
      for (entry = 0; entry < 8; entry = entry + 1) begin
        if (recycle && (victim_ctx == entry[2:0])) begin
          entry_valid[entry]        <= 1'b1;
          entry_vtype[8*entry +: 8] <= vtype_q;
          entry_vl[9*entry +: 9]    <= vl_q;
        end
      end
    end
  end

  // ==========================================================================
  // Current pair
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      cur_ctx   <= 3'd0;
      cur_vtype <= 8'd0;
      cur_vl    <= 9'd0;
    end else if (update_q) begin
      cur_ctx   <= touch_ctx;
      cur_vtype <= vtype_q;
      cur_vl    <= vl_q;
    end
  end

endmodule
