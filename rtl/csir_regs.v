// AXI4-Lite register block on clk_reg. One write and one read are served at
// a time, each with a registered ready, and every response is OKAY. Counters
// and sticky status take the event counts that the crossing hands over on
// each clk_reg edge, and the restart take from ingest returns and clears one
// pending bit on the edge where take_req is seen.
module csir_regs #(
  parameter LANES = 4
) (
  input  wire        clk,
  input  wire        rst_early_n,
  input  wire        rst_n,

  // AXI4-Lite
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  output wire [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output reg         s_axil_arready,
  input  wire [11:0] s_axil_araddr,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg  [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,

  // register values
  output reg         ctrl_enable,
  output wire [59:0] cfg_lambda,
  output wire [59:0] cfg_eps,
  output wire [59:0] cfg_delta,

  // event counts since the last clk_reg edge
  input  wire [1:0]  ev_malformed,
  input  wire [1:0]  ev_lost,
  input  wire [1:0]  ev_cut,
  input  wire [3:0]  ev_degenerate,
  input  wire [3:0]  ev_hop_done,
  input  wire [7:0]  ev_gs_gap,

  // restart take
  input  wire        take_req,
  input  wire [4:0]  take_user,
  output reg         take_bit
);

  localparam [31:0] ID_VALUE = 32'h43534952;
  localparam [3:0]  LANES_FIELD = LANES;
  localparam [31:0] CAPS_VALUE = {8'd32, 8'd4, 12'd0, LANES_FIELD};

  // The handshake registers take the early reset and clear one cycle ahead of
  // the logic, so no transfer is accepted while the logic behind it is in
  // reset.

  // write channel
  reg write_ready;

  wire write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  always @(posedge clk) begin
    if (!rst_early_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && !s_axil_bvalid && s_axil_awvalid && s_axil_wvalid;
    end
  end

  always @(posedge clk) begin
    if (!rst_early_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // write decode
  wire [9:0]  write_word = s_axil_awaddr[11:2];
  wire [31:0] write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  wire [31:0] write_bits = s_axil_wdata & write_mask;

  wire write_ctrl = write_fire && (write_word == 10'h002);
  wire write_status = write_fire && (write_word == 10'h003);
  wire write_malformed = write_fire && (write_word == 10'h004);
  wire write_lost = write_fire && (write_word == 10'h005);
  wire write_cut = write_fire && (write_word == 10'h006);
  wire write_degenerate = write_fire && (write_word == 10'h007);
  wire write_hop_count = write_fire && (write_word == 10'h008);
  wire write_gap = write_fire && (write_word == 10'h009);
  wire write_restart = write_fire && (write_word == 10'h00c);

  // Event counts from the crossing are captured by plain registers first, so
  // the clk to clk_reg paths hold no logic; each count is then applied on the
  // next clk_reg edge, and a clearing write on that edge wins over it.
  reg [1:0] malformed_in;
  reg [1:0] lost_in;
  reg [1:0] cut_in;
  reg [3:0] degenerate_in;
  reg [3:0] hop_done_in;
  reg [7:0] gap_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      malformed_in <= 2'd0;
      lost_in <= 2'd0;
      cut_in <= 2'd0;
      degenerate_in <= 4'd0;
      hop_done_in <= 4'd0;
      gap_in <= 8'd0;
    end else begin
      malformed_in <= ev_malformed;
      lost_in <= ev_lost;
      cut_in <= ev_cut;
      degenerate_in <= ev_degenerate;
      hop_done_in <= ev_hop_done;
      gap_in <= ev_gs_gap;
    end
  end

  // CTRL
  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl && s_axil_wstrb[0]) begin
      ctrl_enable <= s_axil_wdata[0];
    end
  end

  // STATUS: an event on the edge of a clearing write leaves its bit set
  reg  [3:0] status;

  wire [3:0] status_set = {degenerate_in != 4'd0, cut_in != 2'd0, lost_in != 2'd0, malformed_in != 2'd0};
  wire [3:0] status_clear = write_status ? write_bits[3:0] : 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // saturating counters: a clearing write wins over an event on its edge
  reg  [15:0] malformed_count;
  reg  [15:0] lost_count;
  reg  [15:0] cut_count;
  reg  [15:0] degenerate_count;

  wire [16:0] malformed_sum = {1'b0, malformed_count} + {15'd0, malformed_in};
  wire [16:0] lost_sum = {1'b0, lost_count} + {15'd0, lost_in};
  wire [16:0] cut_sum = {1'b0, cut_count} + {15'd0, cut_in};
  wire [16:0] degenerate_sum = {1'b0, degenerate_count} + {13'd0, degenerate_in};

  always @(posedge clk) begin
    if (!rst_n || write_malformed) begin
      malformed_count <= 16'd0;
    end else begin
      malformed_count <= malformed_sum[16] ? 16'hffff : malformed_sum[15:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || write_lost) begin
      lost_count <= 16'd0;
    end else begin
      lost_count <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || write_cut) begin
      cut_count <= 16'd0;
    end else begin
      cut_count <= cut_sum[16] ? 16'hffff : cut_sum[15:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || write_degenerate) begin
      degenerate_count <= 16'd0;
    end else begin
      degenerate_count <= degenerate_sum[16] ? 16'hffff : degenerate_sum[15:0];
    end
  end

  // HOP_COUNT wraps, GS_GAP_MAX keeps the largest gap
  reg [31:0] hop_count;
  reg [7:0]  gap_max;

  always @(posedge clk) begin
    if (!rst_n || write_hop_count) begin
      hop_count <= 32'd0;
    end else begin
      hop_count <= hop_count + {28'd0, hop_done_in};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || write_gap) begin
      gap_max <= 8'd0;
    end else if (gap_in > gap_max) begin
      gap_max <= gap_in;
    end
  end

  // RESTART: a set on the edge of a take is returned by it and leaves the bit
  // set, so this hop and the user's next one both restart
  reg  [31:0] restart_pending;

  wire [31:0] restart_set = write_restart ? write_bits : 32'd0;
  wire [31:0] restart_take = take_req ? (32'd1 << take_user) : 32'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 32'd0;
      take_bit <= 1'b0;
    end else begin
      restart_pending <= (restart_pending & ~restart_take) | restart_set;
      if (take_req) begin
        take_bit <= restart_pending[take_user] || restart_set[take_user];
      end
    end
  end

  // per-slice configuration, clamped on write
  localparam [14:0] LAMBDA_RESET = 15'h7800;
  localparam [14:0] EPS_RESET = 15'h0400;
  localparam [14:0] DELTA_RESET = 15'h0040;
  localparam [14:0] LAMBDA_FLOOR = 15'h4000;
  localparam [14:0] EPS_FLOOR = 15'h0100;
  localparam [14:0] DELTA_FLOOR = 15'h0008;

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice_cfg
      reg [14:0] lambda_q;
      reg [14:0] eps_q;
      reg [14:0] delta_q;

      wire [14:0] lambda_merged = (lambda_q & ~write_mask[14:0]) | write_bits[14:0];
      wire [14:0] eps_merged = (eps_q & ~write_mask[14:0]) | write_bits[14:0];
      wire [14:0] delta_merged = (delta_q & ~write_mask[14:0]) | write_bits[14:0];

      wire write_lambda = write_fire && (write_word == 10'h040 + 4 * s);
      wire write_eps = write_fire && (write_word == 10'h041 + 4 * s);
      wire write_delta = write_fire && (write_word == 10'h042 + 4 * s);

      always @(posedge clk) begin
        if (!rst_n) begin
          lambda_q <= LAMBDA_RESET;
          eps_q <= EPS_RESET;
          delta_q <= DELTA_RESET;
        end else begin
          if (write_lambda) begin
            lambda_q <= (lambda_merged < LAMBDA_FLOOR) ? LAMBDA_FLOOR : lambda_merged;
          end
          if (write_eps) begin
            eps_q <= (eps_merged < EPS_FLOOR) ? EPS_FLOOR : eps_merged;
          end
          if (write_delta) begin
            delta_q <= (delta_merged < DELTA_FLOOR) ? DELTA_FLOOR : delta_merged;
          end
        end
      end

      assign cfg_lambda[15*s +: 15] = lambda_q;
      assign cfg_eps[15*s +: 15] = eps_q;
      assign cfg_delta[15*s +: 15] = delta_q;
    end
  endgenerate

  // read channel: a read on the edge of a write returns the old value
  reg  [31:0] read_value;

  wire [9:0]  read_word = s_axil_araddr[11:2];
  wire        read_fire = s_axil_arready && s_axil_arvalid;

  assign s_axil_rresp = 2'b00;

  always @(*) begin
    case (read_word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = CAPS_VALUE;
      10'h002: read_value = {31'd0, ctrl_enable};
      10'h003: read_value = {28'd0, status};
      10'h004: read_value = {16'd0, malformed_count};
      10'h005: read_value = {16'd0, lost_count};
      10'h006: read_value = {16'd0, cut_count};
      10'h007: read_value = {16'd0, degenerate_count};
      10'h008: read_value = hop_count;
      10'h009: read_value = {24'd0, gap_max};
      10'h00c: read_value = restart_pending;
      10'h040: read_value = {17'd0, cfg_lambda[14:0]};
      10'h041: read_value = {17'd0, cfg_eps[14:0]};
      10'h042: read_value = {17'd0, cfg_delta[14:0]};
      10'h044: read_value = {17'd0, cfg_lambda[29:15]};
      10'h045: read_value = {17'd0, cfg_eps[29:15]};
      10'h046: read_value = {17'd0, cfg_delta[29:15]};
      10'h048: read_value = {17'd0, cfg_lambda[44:30]};
      10'h049: read_value = {17'd0, cfg_eps[44:30]};
      10'h04a: read_value = {17'd0, cfg_delta[44:30]};
      10'h04c: read_value = {17'd0, cfg_lambda[59:45]};
      10'h04d: read_value = {17'd0, cfg_eps[59:45]};
      10'h04e: read_value = {17'd0, cfg_delta[59:45]};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_early_n) begin
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_arready <= !s_axil_arready && !s_axil_rvalid && s_axil_arvalid;
    end
  end

  always @(posedge clk) begin
    if (!rst_early_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_fire) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
