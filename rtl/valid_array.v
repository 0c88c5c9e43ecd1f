// ============================================================================
// valid_array.v : line valid, context and head way flops
// ============================================================================
module valid_array (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [5:0]  rd_set,
  output wire [55:0] rd_row,
  input  wire        flush,
  input  wire        recycle,
  input  wire [2:0]  recycle_ctx,
  input  wire        evict_valid,
  input  wire [5:0]  evict_set,
  input  wire [7:0]  evict_mask,
  input  wire        install_valid,
  input  wire [5:0]  install_set,
  input  wire [7:0]  install_mask,
  input  wire [2:0]  install_ctx,
  input  wire [2:0]  install_head
);

  // Line w of a row sits at bits [7w+6:7w] as {head[2:0], ctx[2:0], valid}.
  wire [64*56-1:0] rows;

  // Reset loads context 0 and head 0 through the install path.
  wire [2:0] load_ctx  = rst_n ? install_ctx : 3'd0;
  wire [2:0] load_head = rst_n ? install_head : 3'd0;
  wire       wipe_all  = !rst_n || flush;

  genvar row;
  genvar line;
  generate
    for (row = 0; row < 64; row = row + 1) begin : g_row
      wire       install_here = install_valid && (install_set == row);
      wire       evict_here   = evict_valid && (evict_set == row);
      wire       row_enable   = !rst_n || flush || recycle || install_here || evict_here;
      wire       row_clk;
      reg [7:0]  valid_q;
      wire [7:0] valid_d;

      clock_gate u_row_gate (
        .clk     (clk),
        .enable  (row_enable),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      // Context and head way change only on install, so each line gets its
      // own gate instead of a hold mux on six flops.
      for (line = 0; line < 8; line = line + 1) begin : g_line
        wire       load = !rst_n || (install_here && install_mask[line]);
        wire       line_clk;
        reg [2:0]  ctx_q;
        reg [2:0]  head_q;
        wire       cleared = wipe_all || (recycle && (ctx_q == recycle_ctx)) || (evict_here && evict_mask[line]);

        clock_gate u_line_gate (
          .clk     (clk),
          .enable  (load),
          .scan_en (scan_en),
          .gclk    (line_clk)
        );

        always @(posedge line_clk) begin
          ctx_q  <= load_ctx;
          head_q <= load_head;
        end

        assign valid_d[line] = !cleared && (valid_q[line] || load);

        assign rows[56*row+7*line +: 7] = {head_q, ctx_q, valid_q[line]};
      end

      always @(posedge row_clk) begin
        valid_q <= valid_d;
      end
    end
  endgenerate

  // read as an and-or tree on a decoded set
  reg [55:0] read_row;
  integer    entry;

  always @(*) begin
    read_row = 56'd0;
    for (entry = 0; entry < 64; entry = entry + 1)
      read_row = read_row | ({56{rd_set == entry[5:0]}} & rows[56*entry +: 56]);
  end

  assign rd_row = read_row;

endmodule
