// Boundary registers beside the pins of two slices: the hop, configuration
// and status buses, and the core reset of both slices. The estimate buses
// are registered by the pair's merge, whose FIFOs stand beside those pins. Slice BASE
// sits west (port a, index 0) and slice BASE + 1 east (port b, index 1).
module csir_station #(
  parameter BASE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  output reg          rst_local_n,

  // hop bus from ingest
  input  wire         bus_valid,
  input  wire         bus_first,
  input  wire [95:0]  bus_data,
  input  wire [2:0]   bus_user,
  input  wire [1:0]   bus_index,
  input  wire         bus_end,
  input  wire         bus_good,
  input  wire         bus_restart,
  input  wire [1:0]   bus_slice,
  output wire [1:0]   release_out,

  // configuration copies
  input  wire [31:0]  cfg_lambda_in,
  input  wire [31:0]  cfg_eps_in,
  input  wire [31:0]  cfg_delta_in,

  // status toward the register block
  output wire [1:0]   sts_hop_done_out,
  output wire [1:0]   sts_degenerate_out,
  output wire [15:0]  sts_gs_gap_out,

  // slice pins
  output wire [1:0]   hop_valid,
  output wire [1:0]   hop_first,
  output wire [191:0] hop_data,
  output wire [5:0]   hop_user,
  output wire [3:0]   hop_index,
  output wire [1:0]   hop_end,
  output wire [1:0]   hop_good,
  output wire [1:0]   hop_restart,
  input  wire [1:0]   hop_release,
  output wire [31:0]  cfg_lambda,
  output wire [31:0]  cfg_eps,
  output wire [31:0]  cfg_delta,
  input  wire [1:0]   sts_hop_done,
  input  wire [1:0]   sts_degenerate,
  input  wire [15:0]  sts_gs_gap
);

  // core reset of the station and both slices
  always @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  genvar i;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_port
      wire selected = (bus_slice == BASE + i);

      // hop
      reg        hop_valid_q;
      reg        hop_end_q;
      reg        hop_first_q;
      reg [95:0] hop_data_q;
      reg [2:0]  hop_user_q;
      reg [1:0]  hop_index_q;
      reg        hop_good_q;
      reg        hop_restart_q;
      reg        release_q;

      always @(posedge clk) begin
        if (!rst_local_n) begin
          hop_valid_q <= 1'b0;
          hop_end_q <= 1'b0;
          release_q <= 1'b0;
        end else begin
          hop_valid_q <= bus_valid && selected;
          hop_end_q <= bus_end && selected;
          release_q <= hop_release[i];
        end
      end

      always @(posedge clk) begin
        if (bus_valid && selected) begin
          hop_first_q <= bus_first;
          hop_data_q <= bus_data;
          hop_user_q <= bus_user;
          hop_index_q <= bus_index;
        end
        if (bus_end && selected) begin
          hop_good_q <= bus_good;
          hop_restart_q <= bus_restart;
        end
      end

      assign hop_valid[i] = hop_valid_q;
      assign hop_first[i] = hop_first_q;
      assign hop_data[96*i +: 96] = hop_data_q;
      assign hop_user[3*i +: 3] = hop_user_q;
      assign hop_index[2*i +: 2] = hop_index_q;
      assign hop_end[i] = hop_end_q;
      assign hop_good[i] = hop_good_q;
      assign hop_restart[i] = hop_restart_q;
      assign release_out[i] = release_q;

      // configuration
      reg [15:0] lambda_q;
      reg [15:0] eps_q;
      reg [15:0] delta_q;

      always @(posedge clk) begin
        lambda_q <= cfg_lambda_in[16*i +: 16];
        eps_q <= cfg_eps_in[16*i +: 16];
        delta_q <= cfg_delta_in[16*i +: 16];
      end

      assign cfg_lambda[16*i +: 16] = lambda_q;
      assign cfg_eps[16*i +: 16] = eps_q;
      assign cfg_delta[16*i +: 16] = delta_q;

      // status
      reg       done_q;
      reg       degenerate_q;
      reg [7:0] gap_q;

      always @(posedge clk) begin
        if (!rst_local_n) begin
          done_q <= 1'b0;
          degenerate_q <= 1'b0;
        end else begin
          done_q <= sts_hop_done[i];
          degenerate_q <= sts_degenerate[i];
        end
      end

      always @(posedge clk) begin
        if (sts_hop_done[i]) begin
          gap_q <= sts_gs_gap[8*i +: 8];
        end
      end

      assign sts_hop_done_out[i] = done_q;
      assign sts_degenerate_out[i] = degenerate_q;
      assign sts_gs_gap_out[8*i +: 8] = gap_q;
    end
  endgenerate

endmodule
