// ============================================================================
// rp_if.v : register port, crossing and control registers
// ============================================================================
module rp_if (
  input  wire        rp_clk,
  input  wire        rp_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  input  wire        rp_req,
  input  wire        rp_write,
  input  wire [11:0] rp_addr,
  input  wire [63:0] rp_wdata,
  output reg         rp_ack,
  output reg  [63:0] rp_rdata,

  output reg         cache_enable,
  output reg         flush_req,
  input  wire        hit_pulse,
  input  wire        miss_pulse,

  output reg         tpl_req,
  output wire        tpl_req_write,
  output wire [7:0]  tpl_req_addr,
  output wire [63:0] tpl_req_wdata,
  input  wire        tpl_done,
  input  wire [63:0] tpl_done_rdata
);

  // ==========================================================================
  // Front end on rp_clk
  // ==========================================================================

  localparam [2:0] FRONT_QUIET = 3'd0;
  localparam [2:0] FRONT_IDLE  = 3'd1;
  localparam [2:0] FRONT_BUSY  = 3'd2;
  localparam [2:0] FRONT_DONE  = 3'd3;
  localparam [2:0] FRONT_DROP  = 3'd4;

  // Port registers
  reg        port_req;
  reg        port_write;
  reg [11:0] port_addr;
  reg [63:0] port_wdata;

  always @(posedge rp_clk) begin
    if (!rp_rst_n)
      port_req <= 1'b0;
    else
      port_req <= rp_req;
  end

  always @(posedge rp_clk) begin
    port_write <= rp_write;
    port_addr  <= rp_addr;
    port_wdata <= rp_wdata;
  end

  // Acknowledge synchronizer
  reg  core_ack;
  wire ack_seen;

  sync_2ff u_ack_sync (
    .clk   (rp_clk),
    .rst_n (rp_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Handshake state
  reg  [2:0] front_state;
  reg        quiet_edge;
  reg        request_level;
  wire       front_load    = front_state == FRONT_IDLE && port_req && !ack_seen;
  wire       front_capture = front_state == FRONT_BUSY && ack_seen;

  // After rp_rst_n two edges pass before the first load. An acknowledge still
  // in the synchronizer, or a request level that the core still sees high,
  // would otherwise be taken for the new request.
  always @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      front_state   <= FRONT_QUIET;
      quiet_edge    <= 1'b0;
      request_level <= 1'b0;
      rp_ack        <= 1'b0;
    end else begin
      case (front_state)
        FRONT_QUIET: begin
          quiet_edge <= 1'b1;
          if (quiet_edge)
            front_state <= FRONT_IDLE;
        end
        FRONT_IDLE: begin
          if (front_load) begin
            request_level <= 1'b1;
            front_state   <= FRONT_BUSY;
          end
        end
        FRONT_BUSY: begin
          if (front_capture) begin
            rp_ack      <= 1'b1;
            front_state <= FRONT_DONE;
          end
        end
        FRONT_DONE: begin
          if (!port_req) begin
            request_level <= 1'b0;
            front_state   <= FRONT_DROP;
          end
        end
        default: begin
          if (!ack_seen) begin
            rp_ack      <= 1'b0;
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // Holding registers
  // The address, write data and read data have no reset, so that a reset of
  // one side never changes a value that the other side may be sampling. Their
  // gate enables include rp_rst_n, so that an edge in reset loads none of
  // them.
  wire       hold_clk;
  reg        hold_write;
  reg [11:0] hold_addr;
  reg [63:0] hold_wdata;

  clock_gate u_hold_gate (
    .clk     (rp_clk),
    .enable  (front_load && rp_rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_write <= port_write;
    hold_addr  <= port_addr;
    hold_wdata <= port_wdata;
  end

  // rp_rdata loads only at the edge where rp_ack rises for a read: a write
  // acknowledge leaves it alone, and at an edge where rp_rst_n is low the
  // reset branch holds rp_ack low, so the enable includes rp_rst_n. The
  // core's read-data register has no reset, so after power-up it can differ
  // from rp_rdata.
  wire        rdata_clk;
  reg  [63:0] core_rdata;

  clock_gate u_rdata_gate (
    .clk     (rp_clk),
    .enable  (front_capture && !hold_write && rp_rst_n),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rp_rdata <= core_rdata;
  end

  // ==========================================================================
  // Core side on core_clk
  // ==========================================================================

  localparam [1:0] CORE_HOLD = 2'd0;
  localparam [1:0] CORE_IDLE = 2'd1;
  localparam [1:0] CORE_BUSY = 2'd2;
  localparam [1:0] CORE_ACK  = 2'd3;

  localparam [11:0] ADDR_CONTROL = 12'h100;
  localparam [11:0] ADDR_HITS    = 12'h102;
  localparam [11:0] ADDR_MISSES  = 12'h103;

  // Request synchronizer
  wire request_seen;

  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // Access state
  reg  [1:0] core_state;
  reg  [3:0] hold_count;
  reg        dropped;
  wire       core_take = core_state == CORE_IDLE && request_seen;

  // Captured request
  wire       access_clk;
  reg        access_write;
  reg [11:0] access_addr;
  reg [63:0] access_wdata;

  clock_gate u_access_gate (
    .clk     (core_clk),
    .enable  (core_take),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= hold_write;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  wire access_template = access_addr[11:8] == 4'h0;
  wire access_done     = core_state == CORE_BUSY && (access_template ? tpl_done : 1'b1);

  // After core_rst_n no request is served for 16 cycles, so that the dropped
  // acknowledge reaches the front end before a repeated read can change the
  // read data.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_HOLD;
      hold_count <= 4'd0;
      dropped    <= 1'b0;
      core_ack   <= 1'b0;
      tpl_req    <= 1'b0;
    end else begin
      case (core_state)
        CORE_HOLD: begin
          hold_count <= hold_count + 4'd1;
          if (hold_count == 4'd15)
            core_state <= CORE_IDLE;
        end
        CORE_IDLE: begin
          dropped <= 1'b0;
          if (core_take)
            core_state <= CORE_BUSY;
        end
        CORE_BUSY: begin
          tpl_req <= access_template && !tpl_done;
          if (!request_seen)
            dropped <= 1'b1;
          // An access whose request fell while it waited is finished but not
          // acknowledged, because the front end may already hold a newer one.
          if (access_done) begin
            core_ack   <= !(dropped || !request_seen);
            core_state <= (dropped || !request_seen) ? CORE_IDLE : CORE_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            core_ack   <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign tpl_req_write = access_write;
  assign tpl_req_addr  = access_addr[7:0];
  assign tpl_req_wdata = access_wdata;

  // Control register and counters
  reg  [31:0] hit_count;
  reg  [31:0] miss_count;
  wire        register_write = access_done && access_write;
  wire        control_write  = register_write && access_addr == ADDR_CONTROL;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cache_enable <= 1'b1;
      flush_req    <= 1'b0;
    end else begin
      if (control_write)
        cache_enable <= access_wdata[0];
      flush_req <= (control_write && access_wdata[1]) || (register_write && access_template);
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      hit_count  <= 32'd0;
      miss_count <= 32'd0;
    end else begin
      if (hit_pulse)
        hit_count <= hit_count + 32'd1;
      if (miss_pulse)
        miss_count <= miss_count + 32'd1;
    end
  end

  // Read data
  reg [63:0] read_value;

  always @(*) begin
    case (access_addr)
      ADDR_CONTROL: read_value = {63'd0, cache_enable};
      ADDR_HITS:    read_value = {32'd0, hit_count};
      ADDR_MISSES:  read_value = {32'd0, miss_count};
      default:      read_value = access_template ? tpl_done_rdata : 64'd0;
    endcase
  end

  wire core_rdata_clk;

  clock_gate u_core_rdata_gate (
    .clk     (core_clk),
    .enable  (access_done && !access_write),
    .scan_en (scan_en),
    .gclk    (core_rdata_clk)
  );

  always @(posedge core_rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
