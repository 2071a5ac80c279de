// Crossings between clk and clk_reg. Both clocks come from one source and
// clk_reg rises with every other rising edge of clk, so each crossing is an
// ordinary one-cycle synchronous path; what the logic must know is which clk
// edge is also a clk_reg edge. A toggle on clk_reg, compared with its copy on
// clk, gives reg_edge, high in the clk cycle that ends on a clk_reg edge.
// Configuration copies load on those edges, and the events counted in the
// clk domain are handed over on them, so none is lost or counted twice.
//
// Every register that crosses, and why it is safe (all paths are timed as
// single clk cycles, with the two trees balanced at these registers):
//   clk_reg to clk
//     reg_toggle -> reg_toggle_seen, reg_edge: read one clk after each toggle
//     u_regs configuration and CTRL -> the copies here: loaded on reg_edge
//       only, a full clk_reg period after the value was written
//     u_regs take_bit -> u_ingest hop_restart: read one clk after the edge
//       that set it, and it holds for two
//     u_reg_reset rst_q -> load_config: stops loads while the block is reset
//   clk to clk_reg
//     count_* -> u_regs *_in: plain registers that take them on the edge
//       where they restart, their value held since the clk edge before
//     u_ingest take_req, take_user -> u_regs: raised at least one clk before
//       the edge of the take, dropped on it
//     joint_rst_n -> reg_toggle: reset only
//   asynchronous: the rst_n and rst_reg_n pins, through csir_reset_sync only
module csir_crossing (
  input  wire        clk,
  input  wire        clk_reg,
  input  wire        core_rst_n,
  input  wire        reg_rst_n,
  input  wire        joint_rst_n,
  output reg         reg_edge,

  // register values (clk_reg) and their core copies (clk)
  input  wire        reg_enable,
  input  wire [59:0] reg_lambda,
  input  wire [59:0] reg_eps,
  input  wire [59:0] reg_delta,
  output reg         core_enable,
  output wire [63:0] core_lambda,
  output wire [63:0] core_eps,
  output wire [63:0] core_delta,

  // event strobes (clk)
  input  wire        ev_malformed,
  input  wire        ev_lost,
  input  wire        ev_cut,
  input  wire [3:0]  ev_degenerate,
  input  wire [3:0]  ev_hop_done,
  input  wire [31:0] ev_gs_gap,

  // counts since the last clk_reg edge (clk, read on clk_reg)
  output reg  [1:0]  count_malformed,
  output reg  [1:0]  count_lost,
  output reg  [1:0]  count_cut,
  output reg  [3:0]  count_degenerate,
  output reg  [3:0]  count_hop_done,
  output reg  [7:0]  count_gs_gap
);

  // clk_reg phase
  reg reg_toggle;
  reg reg_toggle_seen;

  always @(posedge clk_reg) begin
    if (!joint_rst_n) begin
      reg_toggle <= 1'b0;
    end else begin
      reg_toggle <= !reg_toggle;
    end
  end

  // Configuration copies hold while the register block is in reset, and
  // return to their reset values on a core reset until the next clk_reg edge.
  // The register reset only changes on clk_reg edges, so load_config samples
  // it one clk early and drives the copies' enables straight from a flop.
  reg load_config;

  always @(posedge clk) begin
    if (!joint_rst_n) begin
      reg_toggle_seen <= 1'b0;
      reg_edge <= 1'b0;
      load_config <= 1'b0;
    end else begin
      reg_toggle_seen <= reg_toggle;
      reg_edge <= (reg_toggle != reg_toggle_seen);
      load_config <= (reg_toggle != reg_toggle_seen) && reg_rst_n;
    end
  end

  genvar s;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_config
      reg [14:0] lambda_q;
      reg [14:0] eps_q;
      reg [14:0] delta_q;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          lambda_q <= 15'h7800;
          eps_q <= 15'h0400;
          delta_q <= 15'h0040;
        end else if (load_config) begin
          lambda_q <= reg_lambda[15*s +: 15];
          eps_q <= reg_eps[15*s +: 15];
          delta_q <= reg_delta[15*s +: 15];
        end
      end

      assign core_lambda[16*s +: 16] = {1'b0, lambda_q};
      assign core_eps[16*s +: 16] = {1'b0, eps_q};
      assign core_delta[16*s +: 16] = {1'b0, delta_q};
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_enable <= 1'b0;
    end else if (load_config) begin
      core_enable <= reg_enable;
    end
  end

  // events of this clk cycle
  wire [2:0] hop_done_now = {2'd0, ev_hop_done[0]} + {2'd0, ev_hop_done[1]} + {2'd0, ev_hop_done[2]} + {2'd0, ev_hop_done[3]};
  wire [2:0] degenerate_now = {2'd0, ev_degenerate[0]} + {2'd0, ev_degenerate[1]} + {2'd0, ev_degenerate[2]} + {2'd0, ev_degenerate[3]};

  // The gaps arrive from the stations across the die, so they are masked and
  // registered here first, then compared between local flops; each still
  // joins the count exactly once, two cycles later.
  reg  [31:0] gap_seen;
  reg  [7:0]  gap_now;

  wire [7:0] gap01 = (gap_seen[7:0] > gap_seen[15:8]) ? gap_seen[7:0] : gap_seen[15:8];
  wire [7:0] gap23 = (gap_seen[23:16] > gap_seen[31:24]) ? gap_seen[23:16] : gap_seen[31:24];

  always @(posedge clk) begin
    if (!joint_rst_n) begin
      gap_seen <= 32'd0;
      gap_now <= 8'd0;
    end else begin
      gap_seen[7:0] <= ev_hop_done[0] ? ev_gs_gap[7:0] : 8'd0;
      gap_seen[15:8] <= ev_hop_done[1] ? ev_gs_gap[15:8] : 8'd0;
      gap_seen[23:16] <= ev_hop_done[2] ? ev_gs_gap[23:16] : 8'd0;
      gap_seen[31:24] <= ev_hop_done[3] ? ev_gs_gap[31:24] : 8'd0;
      gap_now <= (gap01 > gap23) ? gap01 : gap23;
    end
  end

  // The counts restart on each clk_reg edge, where the register block takes
  // the value they had before it. Only the joint reset clears them, because
  // a core reset alone makes the lost and cut events.
  always @(posedge clk) begin
    if (!joint_rst_n) begin
      count_malformed <= 2'd0;
      count_lost <= 2'd0;
      count_cut <= 2'd0;
      count_degenerate <= 4'd0;
      count_hop_done <= 4'd0;
      count_gs_gap <= 8'd0;
    end else if (reg_edge) begin
      count_malformed <= {1'b0, ev_malformed};
      count_lost <= {1'b0, ev_lost};
      count_cut <= {1'b0, ev_cut};
      count_degenerate <= {1'b0, degenerate_now};
      count_hop_done <= {1'b0, hop_done_now};
      count_gs_gap <= gap_now;
    end else begin
      count_malformed <= count_malformed + {1'b0, ev_malformed};
      count_lost <= count_lost + {1'b0, ev_lost};
      count_cut <= count_cut + {1'b0, ev_cut};
      count_degenerate <= count_degenerate + {1'b0, degenerate_now};
      count_hop_done <= count_hop_done + {1'b0, hop_done_now};
      count_gs_gap <= (gap_now > count_gs_gap) ? gap_now : count_gs_gap;
    end
  end

endmodule
