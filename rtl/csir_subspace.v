// Subspace iteration W = (R + delta I) Bold for one hop. A group of four lanes
// works one output bin i and one basis row half (columns 4h..4h+3): lane e
// sums Rp[i][j] B[j][4h+e] over j, taking one entry of R and basis row 2j + h
// per cycle. Entries of the stored block triangle come four to a covariance
// row, entries below it are read one per row as conj(R[j][i]). With eight
// lanes a second group works bin i + 1 one cycle behind the first, on the same
// basis row, and reads its own triangle rows in the cycles the first leaves
// free. Each finished bin half goes to the Gram-Schmidt column registers.
module csir_subspace #(
  parameter LANES = 4
) (
  // Every engine has the same ports, so some inputs go unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  output reg                 done,

  // hop context, user_exp is the exponent after this hop's covariance update
  input  wire [2:0]          hop_user,
  input  wire [1:0]          hop_index,
  input  wire                user_valid,
  input  wire [3:0]          user_seen,
  input  wire [3:0]          user_exp,
  input  wire [15:0]         user_max_diag,
  input  wire [15:0]         cfg_lambda,
  input  wire [15:0]         cfg_eps,
  input  wire [15:0]         cfg_delta,
  input  wire                half,

  // lanes
  output wire [LANES-1:0]    lane_valid,
  output wire [2*LANES-1:0]  lane_op,
  output wire [32*LANES-1:0] lane_a,
  output wire [32*LANES-1:0] lane_b,
  output wire [LANES-1:0]    lane_conj,
  output wire [40*LANES-1:0] lane_preload_i,
  output wire [40*LANES-1:0] lane_preload_q,
  input  wire [40*LANES-1:0] lane_acc_i,
  input  wire [40*LANES-1:0] lane_acc_q,
  input  wire [42:0]         tree_sum_i,
  input  wire [42:0]         tree_sum_q,

  // rsqrt
  output wire                rsq_valid,
  output wire [39:0]         rsq_x,
  input  wire                rsq_out_valid,
  input  wire [15:0]         rsq_m,
  input  wire [5:0]          rsq_k,
  input  wire                rsq_zero,

  // memories
  output wire                hop_rd_en,
  output wire [6:0]          hop_rd_addr,
  input  wire [95:0]         hop_rd_data,
  output wire                est_ce,
  output wire                est_we,
  output wire [7:0]          est_addr,
  output wire [191:0]        est_wdata,
  input  wire [191:0]        est_rdata,
  input  wire                est_grant,
  output wire                cov_ce,
  output wire                cov_we,
  output wire [7:0]          cov_addr,
  output wire [127:0]        cov_wdata,
  input  wire [127:0]        cov_rdata,
  output wire                bas_ce,
  output wire                bas_we,
  output wire [7:0]          bas_addr,
  output wire [127:0]        bas_wdata,
  input  wire [127:0]        bas_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // W into the Gram-Schmidt column registers
  output reg                 gs_w_valid,
  output reg  [4:0]          gs_w_bin,
  output reg                 gs_w_half,
  output reg  [127:0]        gs_w_data
);

  localparam integer GROUPS = (LANES >= 8) ? 2 : 1;
  localparam integer MEM_LATENCY = 3;
  localparam integer LANE_LATENCY = 3;
  localparam [4:0] LAST_BIN = (GROUPS == 2) ? 5'd30 : 5'd31;

  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;

  integer k;
  genvar lane;

  // unused shared ports
  assign lane_preload_i = {(40*LANES){1'b0}};
  assign lane_preload_q = {(40*LANES){1'b0}};
  assign rsq_valid = 1'b0;
  assign rsq_x = 40'd0;
  assign hop_rd_en = 1'b0;
  assign hop_rd_addr = 7'd0;
  assign est_ce = 1'b0;
  assign est_we = 1'b0;
  assign est_addr = 8'd0;
  assign est_wdata = 192'd0;
  assign cov_we = 1'b0;
  assign cov_wdata = 128'd0;
  assign bas_we = 1'b0;
  assign bas_wdata = 128'd0;

  function [3:0] block_of;
    input [1:0] low;
    input [1:0] high;
    begin
      case (low)
        2'd0: block_of = {2'b00, high};
        2'd1: block_of = 4'd3 + {2'b00, high};
        2'd2: block_of = 4'd5 + {2'b00, high};
        default: block_of = 4'd9;
      endcase
    end
  endfunction

  function [15:0] saturate16;
    input [20:0] value;
    begin
      if ($signed(value) > $signed(21'd32767)) begin
        saturate16 = 16'h7fff;
      end else if ($signed(value) < -$signed(21'd32767)) begin
        saturate16 = 16'h8001;
      end else begin
        saturate16 = value[15:0];
      end
    end
  endfunction

  // rnd(acc, 20) saturated to 16 bits, from acc[39:19]
  function [15:0] round_sum;
    input [20:0] sum;
    reg [20:0] rounded;
    begin
      rounded = {sum[20], sum[20:1]} + {20'd0, sum[0]};
      round_sum = saturate16(rounded);
    end
  endfunction

  // ---------------------------------------------------------------------
  // step sequence: bin i (a pair of bins with two groups), basis half, then j

  reg        running;
  reg        issuing;
  reg [4:0]  bin_i;
  reg        chunk;
  reg [4:0]  bin_j;
  reg [15:0] load;

  // Clock gate, open from start until done has cleared. The tag pipelines
  // have no reset, so the clock also runs for eight cycles after every reset
  // until they hold the tags of the reset step counters.
  reg [3:0] settle;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 4'd8;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  wire engine_clk;
  wire engine_enable = start || running || done || (settle != 4'd0) || !rst_n;

  csir_clock_gate u_gate (
    .CLK  (clk),
    .ENA  (engine_enable),
    .SE   (scan_en),
    .GCLK (engine_clk)
  );

  wire [29:0] load_wide = {15'd0, cfg_delta[14:0]} << user_exp;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      bin_i <= 5'd0;
      chunk <= 1'b0;
      bin_j <= 5'd0;
    end else if (start) begin
      issuing <= 1'b1;
      bin_i <= 5'd0;
      chunk <= 1'b0;
      bin_j <= 5'd0;
    end else if (issuing) begin
      bin_j <= bin_j + 5'd1;
      if (bin_j == 5'd31) begin
        chunk <= !chunk;
        if (chunk) begin
          bin_i <= bin_i + GROUPS[4:0];
          if (bin_i == LAST_BIN) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  always @(posedge engine_clk) begin
    if (start) begin
      if (load_wide > 30'd32767) begin
        load <= 16'd32767;
      end else begin
        load <= load_wide[15:0];
      end
    end
  end

  // where R[i][j] is stored: row i of the upper block, or row j below it
  wire [1:0] block_i = bin_i[4:3];
  wire [1:0] block_j = bin_j[4:3];
  wire       upper = (block_j >= block_i);
  wire [3:0] storage = upper ? block_of(block_i, block_j) : block_of(block_j, block_i);
  wire [2:0] second_row = bin_i[2:0] + 3'd1;

  // The first group reads a row at the start of each group of four upper
  // entries and at every entry below; the second group reads its own upper
  // row one cycle later.
  wire first_read = !upper || (bin_j[1:0] == 2'd0);
  wire second_read = (GROUPS == 2) && upper && (bin_j[1:0] == 2'd1);
  wire [2:0] read_row = upper ? (second_read ? second_row : bin_i[2:0]) : bin_j[2:0];
  wire       read_column = upper ? bin_j[2] : bin_i[2];

  assign cov_ce = issuing && (first_read || second_read);
  assign cov_addr = cov_ce ? {storage, read_row, read_column} : 8'd0;

  // basis row 2j + h, one every cycle
  assign bas_ce = issuing;
  assign bas_addr = issuing ? {2'b00, bin_j, chunk} : 8'd0;

  // tag: [0] first read, [1] second read, [2] upper, [3] first, [4] last,
  // [5] chunk, [10:6] bin i, [15:11] bin j
  wire [15:0] issue_tag = {bin_j, bin_i, chunk, bin_j == 5'd31, bin_j == 5'd0, upper, second_read, first_read && issuing};

  reg [MEM_LATENCY:1] fetch_valid;
  reg [15:0]          fetch_tag [1:MEM_LATENCY];

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      fetch_valid <= {MEM_LATENCY{1'b0}};
    end else begin
      fetch_valid <= {fetch_valid[MEM_LATENCY-1:1], issuing};
    end
  end

  always @(posedge engine_clk) begin
    fetch_tag[1] <= issue_tag;
    for (k = 2; k <= MEM_LATENCY; k = k + 1) begin
      fetch_tag[k] <= fetch_tag[k-1];
    end
  end

  wire        data_valid = fetch_valid[MEM_LATENCY];
  wire [15:0] data_tag = fetch_tag[MEM_LATENCY];

  // ---------------------------------------------------------------------
  // first group: the entry of bin i and the basis row, as they arrive

  reg [127:0] row_hold;

  wire [127:0] row_now = data_tag[0] ? cov_rdata : row_hold;

  always @(posedge engine_clk) begin
    if (data_valid && data_tag[0]) begin
      row_hold <= cov_rdata;
    end
  end

  wire [4:0] data_i = data_tag[10:6];
  wire [4:0] data_j = data_tag[15:11];
  wire [1:0] first_field = data_tag[2] ? data_j[1:0] : data_i[1:0];

  // The lanes take their commands from these registers and register them again.
  reg        select_valid [0:1];
  reg [31:0] select_entry [0:1];
  reg [127:0] select_basis [0:1];
  reg [15:0] select_tag [0:1];
  reg        select_diag [0:1];

  always @(posedge engine_clk) begin
    if (!rst_n || start) begin
      select_valid[0] <= 1'b0;
    end else begin
      select_valid[0] <= data_valid;
    end
  end

  always @(posedge engine_clk) begin
    select_entry[0] <= row_now[32*first_field +: 32];
    select_tag[0] <= data_tag;
    select_diag[0] <= (data_i == data_j);
  end

  // The basis read data move with the reads of other engines, so the basis
  // operands stay on the free-running clock.
  always @(posedge clk) begin
    select_basis[0] <= bas_rdata;
  end

  // ---------------------------------------------------------------------
  // second group: bin i + 1, one cycle behind, on the same basis row

  generate
    if (GROUPS == 2) begin : g_second
      reg [127:0] second_hold;
      reg [127:0] row_late;

      wire [4:0]  late_i = select_tag[0][10:6] + 5'd1;
      wire [4:0]  late_j = select_tag[0][15:11];
      wire        late_upper = select_tag[0][2];
      wire        own_row = data_valid && data_tag[1];
      wire [127:0] second_now = late_upper ? (own_row ? cov_rdata : second_hold) : row_late;
      wire [1:0]  second_field = late_upper ? late_j[1:0] : late_i[1:0];

      always @(posedge engine_clk) begin
        row_late <= row_now;
        if (own_row) begin
          second_hold <= cov_rdata;
        end
      end

      always @(posedge engine_clk) begin
        if (!rst_n || start) begin
          select_valid[1] <= 1'b0;
        end else begin
          select_valid[1] <= select_valid[0];
        end
      end

      always @(posedge engine_clk) begin
        select_entry[1] <= second_now[32*second_field +: 32];
        select_tag[1] <= {select_tag[0][15:11], late_i, select_tag[0][5:0]};
        select_diag[1] <= (late_i == late_j);
      end

      always @(posedge clk) begin
        select_basis[1] <= select_basis[0];
      end
    end else begin : g_single
      always @(posedge engine_clk) begin
        select_valid[1] <= 1'b0;
        select_entry[1] <= 32'd0;
        select_tag[1] <= 16'd0;
        select_diag[1] <= 1'b0;
      end

      // on the clock of the array's other word, as in the second group
      always @(posedge clk) begin
        select_basis[1] <= 128'd0;
      end
    end
  endgenerate

  // diagonal loading, then lane commands: conj(R[j][i]) B enters as
  // B conj(R[j][i]), so the lane's own conjugate serves the entries below
  // the stored triangle
  wire [31:0] entry_rp [0:1];

  genvar group;

  generate
    for (group = 0; group < 2; group = group + 1) begin : g_load
      wire [16:0] loaded_sum = {select_entry[group][15], select_entry[group][15:0]} + {1'b0, load};
      wire        saturate = select_diag[group] && ($signed(loaded_sum) > $signed(17'd32767));
      wire [15:0] loaded_i = saturate ? 16'h7fff : (select_diag[group] ? loaded_sum[15:0] : select_entry[group][15:0]);

      assign entry_rp[group] = {select_entry[group][31:16], loaded_i};
    end

    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam integer GROUP = lane / 4;
      localparam integer FIELD = lane % 4;

      if (GROUP < GROUPS) begin : g_used
        wire fire = select_valid[GROUP];

        assign lane_valid[lane] = fire;
        assign lane_op[2*lane +: 2] = (fire && select_tag[GROUP][3]) ? OP_CLR : OP_MAC;
        assign lane_a[32*lane +: 32] = fire ? select_basis[GROUP][32*FIELD +: 32] : 32'd0;
        assign lane_b[32*lane +: 32] = fire ? entry_rp[GROUP] : 32'd0;
        assign lane_conj[lane] = fire && !select_tag[GROUP][2];
      end else begin : g_idle
        assign lane_valid[lane] = 1'b0;
        assign lane_op[2*lane +: 2] = 2'd0;
        assign lane_a[32*lane +: 32] = 32'd0;
        assign lane_b[32*lane +: 32] = 32'd0;
        assign lane_conj[lane] = 1'b0;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------
  // bin results: a group's sums are in its lanes for exactly one cycle

  reg [LANE_LATENCY:1] finish_valid [0:1];
  reg [5:0]            finish_tag [0:1][1:LANE_LATENCY];

  generate
    for (group = 0; group < 2; group = group + 1) begin : g_finish
      always @(posedge engine_clk) begin
        if (!rst_n || start) begin
          finish_valid[group] <= {LANE_LATENCY{1'b0}};
        end else begin
          finish_valid[group] <= {finish_valid[group][LANE_LATENCY-1:1], select_valid[group] && select_tag[group][4]};
        end
      end

      always @(posedge engine_clk) begin
        finish_tag[group][1] <= select_tag[group][10:5];
        for (k = 2; k <= LANE_LATENCY; k = k + 1) begin
          finish_tag[group][k] <= finish_tag[group][k-1];
        end
      end
    end
  endgenerate

  wire       capture_first = finish_valid[0][LANE_LATENCY];
  wire       capture_second = finish_valid[1][LANE_LATENCY];
  wire [5:0] capture_tag = capture_first ? finish_tag[0][LANE_LATENCY] : finish_tag[1][LANE_LATENCY];
  wire [127:0] capture_row [0:1];

  generate
    for (group = 0; group < 2; group = group + 1) begin : g_round
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_field
        if (4 * group + lane < LANES) begin : g_real
          assign capture_row[group][32*lane +: 32] = {round_sum(lane_acc_q[40*(4*group+lane)+19 +: 21]), round_sum(lane_acc_i[40*(4*group+lane)+19 +: 21])};
        end else begin : g_pad
          assign capture_row[group][32*lane +: 32] = 32'd0;
        end
      end
    end
  endgenerate

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      gs_w_valid <= 1'b0;
      gs_w_bin <= 5'd0;
      gs_w_half <= 1'b0;
      gs_w_data <= 128'd0;
    end else if (capture_first || capture_second) begin
      gs_w_valid <= 1'b1;
      gs_w_bin <= capture_tag[5:1];
      gs_w_half <= capture_tag[0];
      gs_w_data <= capture_first ? capture_row[0] : capture_row[1];
    end else begin
      gs_w_valid <= 1'b0;
      gs_w_bin <= 5'd0;
      gs_w_half <= 1'b0;
      gs_w_data <= 128'd0;
    end
  end

  // ---------------------------------------------------------------------
  // completion

  wire drained = running && !issuing && (fetch_valid == {MEM_LATENCY{1'b0}}) && !select_valid[0] && !select_valid[1]
               && (finish_valid[0] == {LANE_LATENCY{1'b0}}) && (finish_valid[1] == {LANE_LATENCY{1'b0}}) && !gs_w_valid;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= drained;
      if (start) begin
        running <= 1'b1;
      end else if (drained) begin
        running <= 1'b0;
      end
    end
  end

endmodule
