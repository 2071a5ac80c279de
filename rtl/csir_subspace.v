// Subspace iteration W = (R + delta I) Bold for one hop. One output bin i is
// worked at a time: lane l sums Rp[i][j] B[j][k] over j for column k, taking
// one entry of R and one row of the basis registers per cycle. Entries of the
// stored block triangle come four to a covariance row, entries below it are
// read one per row as conj(R[j][i]). Each finished bin is rounded in
// parallel and written over the user's old basis rows.
module csir_subspace #(
  parameter LANES = 8
) (
  // Every engine has the same ports, so some inputs go unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                clk,
  input  wire                rst_n,
  input  wire                start,
  output reg                 done,

  // hop context, user_exp is the exponent after this hop's covariance update
  input  wire [2:0]          hop_user,
  input  wire [1:0]          hop_index,
  input  wire                user_valid,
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
  output wire [2*LANES-1:0]  lane_pshift,
  output wire [40*LANES-1:0] lane_preload_i,
  output wire [40*LANES-1:0] lane_preload_q,
  input  wire [40*LANES-1:0] lane_acc_i,
  input  wire [40*LANES-1:0] lane_acc_q,
  input  wire [42:0]         tree_sum_i,
  input  wire [42:0]         tree_sum_q,

  // rsqrt and basis registers
  output wire                rsq_valid,
  output wire [39:0]         rsq_x,
  input  wire                rsq_out_valid,
  input  wire [15:0]         rsq_m,
  input  wire [5:0]          rsq_k,
  input  wire                rsq_zero,
  output wire [4:0]          breg_row_addr,
  output wire [2:0]          breg_col_addr,
  input  wire [255:0]        breg_row_data,
  input  wire [1023:0]       breg_col_data,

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
  input  wire [127:0]        bas_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam CHUNKS = (LANES >= 8) ? 1 : 2;
  localparam MEM_LATENCY = 3;
  localparam LANE_LATENCY = 3;
  localparam integer LAST_CHUNK_INT = CHUNKS - 1;
  localparam [0:0] LAST_CHUNK = LAST_CHUNK_INT[0:0];

  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_CLR = 2'd1;

  integer k;

  // unused shared ports
  assign lane_pshift = {(2*LANES){1'b0}};
  assign lane_preload_i = {(40*LANES){1'b0}};
  assign lane_preload_q = {(40*LANES){1'b0}};
  assign rsq_valid = 1'b0;
  assign rsq_x = 40'd0;
  assign breg_col_addr = 3'd0;
  assign hop_rd_en = 1'b0;
  assign hop_rd_addr = 7'd0;
  assign est_ce = 1'b0;
  assign est_we = 1'b0;
  assign est_addr = 8'd0;
  assign est_wdata = 192'd0;
  assign cov_we = 1'b0;
  assign cov_wdata = 128'd0;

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
  // step sequence: bin i, column chunk, then j = 0..31

  reg        running;
  reg        issuing;
  reg [4:0]  bin_i;
  reg        chunk;
  reg [4:0]  bin_j;
  reg [15:0] load;

  wire chunk_last = (chunk == LAST_CHUNK);
  wire [29:0] load_wide = {15'd0, cfg_delta[14:0]} << user_exp;

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= 1'b1;
      bin_i <= 5'd0;
      chunk <= 1'b0;
      bin_j <= 5'd0;
    end else if (issuing) begin
      bin_j <= bin_j + 5'd1;
      if (bin_j == 5'd31) begin
        if (chunk_last) begin
          chunk <= 1'b0;
          bin_i <= bin_i + 5'd1;
          if (bin_i == 5'd31) begin
            issuing <= 1'b0;
          end
        end else begin
          chunk <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      load <= (load_wide > 30'd32767) ? 16'd32767 : load_wide[15:0];
    end
  end

  // where R[i][j] is stored
  wire [1:0] block_i = bin_i[4:3];
  wire [1:0] block_j = bin_j[4:3];
  wire       upper = (block_j >= block_i);
  wire [3:0] storage = upper ? block_of(block_i, block_j) : block_of(block_j, block_i);
  wire [2:0] local_row = upper ? bin_i[2:0] : bin_j[2:0];
  wire [2:0] local_column = upper ? bin_j[2:0] : bin_i[2:0];
  wire       step_read = !upper || (bin_j[1:0] == 2'd0);

  assign cov_ce = issuing && step_read;
  assign cov_addr = cov_ce ? {storage, local_row, local_column[2]} : 8'd0;

  // tag: [0] read, [2:1] slot, [3] conjugate, [4] diagonal, [5] first,
  // [6] last, [7] chunk, [12:8] bin i
  wire [12:0] issue_tag = {bin_i, chunk, bin_j == 5'd31, bin_j == 5'd0, bin_i == bin_j, !upper, local_column[1:0], step_read};

  reg [MEM_LATENCY:1] fetch_valid;
  reg [12:0]          fetch_tag [1:MEM_LATENCY];
  reg [4:0]           fetch_bin [1:MEM_LATENCY-1];

  always @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_valid <= {MEM_LATENCY{1'b0}};
    end else begin
      fetch_valid <= {fetch_valid[MEM_LATENCY-1:1], issuing};
    end
  end

  always @(posedge clk) begin
    fetch_tag[1] <= issue_tag;
    fetch_bin[1] <= bin_j;
    for (k = 2; k <= MEM_LATENCY; k = k + 1) begin
      fetch_tag[k] <= fetch_tag[k-1];
    end
    for (k = 2; k < MEM_LATENCY; k = k + 1) begin
      fetch_bin[k] <= fetch_bin[k-1];
    end
  end

  // the basis row is asked for one cycle before the covariance data arrive
  assign breg_row_addr = fetch_valid[MEM_LATENCY-1] ? fetch_bin[MEM_LATENCY-1] : 5'd0;

  // ---------------------------------------------------------------------
  // select stage: one R entry and the chunk's basis entries

  wire        data_valid = fetch_valid[MEM_LATENCY];
  wire [12:0] data_tag = fetch_tag[MEM_LATENCY];

  reg [127:0] row_hold;

  wire [127:0] row_now = data_tag[0] ? cov_rdata : row_hold;

  always @(posedge clk) begin
    if (data_valid) begin
      row_hold <= row_now;
    end
  end

  reg                  select_valid;
  reg [31:0]           select_entry;
  reg [32*LANES-1:0]   select_basis;
  reg [4:0]            select_tag;
  reg [4:0]            select_bin;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= data_valid;
    end
  end

  always @(posedge clk) begin
    select_entry <= row_now[32*data_tag[2:1] +: 32];
    select_tag <= data_tag[7:3];
    select_bin <= data_tag[12:8];
    for (k = 0; k < LANES; k = k + 1) begin
      if ((data_tag[7] * LANES + k) < 8) begin
        select_basis[32*k +: 32] <= breg_row_data[32*(data_tag[7] * LANES + k) +: 32];
      end else begin
        select_basis[32*k +: 32] <= 32'd0;
      end
    end
  end

  wire select_conj = select_tag[0];
  wire select_diag = select_tag[1];
  wire select_first = select_tag[2];
  wire select_last = select_tag[3];
  wire select_chunk = select_tag[4];

  // diagonal loading
  wire [16:0] loaded_sum = {select_entry[15], select_entry[15:0]} + {1'b0, load};
  wire [15:0] loaded_i = (select_diag && ($signed(loaded_sum) > $signed(17'd32767))) ? 16'h7fff : (select_diag ? loaded_sum[15:0] : select_entry[15:0]);
  wire [31:0] entry_rp = {select_entry[31:16], loaded_i};

  // Lane commands leave from the select registers; the lanes register them
  // on entry. conj(R[j][i]) B enters as B conj(R[j][i]), so the lane's own
  // conjugate serves the entries below the stored triangle.
  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire fire = select_valid && ((select_chunk * LANES + lane) < 8);

      assign lane_valid[lane] = fire;
      assign lane_op[2*lane +: 2] = (fire && select_first) ? OP_CLR : OP_MAC;
      assign lane_a[32*lane +: 32] = fire ? select_basis[32*lane +: 32] : 32'd0;
      assign lane_b[32*lane +: 32] = fire ? entry_rp : 32'd0;
      assign lane_conj[lane] = fire && select_conj;
    end
  endgenerate

  // ---------------------------------------------------------------------
  // bin results and write-back

  reg [LANE_LATENCY:1] finish_valid;
  reg                  finish_chunk [1:LANE_LATENCY];
  reg [4:0]            finish_bin [1:LANE_LATENCY];

  always @(posedge clk) begin
    if (!rst_n || start) begin
      finish_valid <= {LANE_LATENCY{1'b0}};
    end else begin
      finish_valid <= {finish_valid[LANE_LATENCY-1:1], select_valid && select_last};
    end
  end

  always @(posedge clk) begin
    finish_chunk[1] <= select_chunk;
    finish_bin[1] <= select_bin;
    for (k = 2; k <= LANE_LATENCY; k = k + 1) begin
      finish_chunk[k] <= finish_chunk[k-1];
      finish_bin[k] <= finish_bin[k-1];
    end
  end

  wire       capture_now = finish_valid[LANE_LATENCY];
  wire       capture_chunk = finish_chunk[LANE_LATENCY];
  wire [4:0] capture_bin = finish_bin[LANE_LATENCY];

  reg [255:0] result_row;
  reg [1:0]   write_pending;
  reg [4:0]   write_bin;

  always @(posedge clk) begin
    if (capture_now) begin
      for (k = 0; k < LANES; k = k + 1) begin
        if ((capture_chunk * LANES + k) < 8) begin
          result_row[32*(capture_chunk * LANES + k) +: 32] <= {round_sum(lane_acc_q[40*k+19 +: 21]), round_sum(lane_acc_i[40*k+19 +: 21])};
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      write_pending <= 2'd0;
    end else if (capture_now && (capture_chunk == LAST_CHUNK)) begin
      write_pending <= 2'b11;
    end else begin
      write_pending <= {write_pending[0], 1'b0};
    end
  end

  always @(posedge clk) begin
    if (capture_now) begin
      write_bin <= capture_bin;
    end
  end

  // rows 2i and 2i + 1 of the user, columns 0..3 then 4..7
  wire write_half = !write_pending[0];

  assign bas_ce = write_pending[1];
  assign bas_we = write_pending[1];
  assign bas_addr = write_pending[1] ? {2'b00, write_bin, write_half} : 8'd0;
  assign bas_wdata = write_pending[1] ? (write_half ? result_row[255:128] : result_row[127:0]) : 128'd0;

  // ---------------------------------------------------------------------
  // completion

  wire drained = running && !issuing && (fetch_valid == {MEM_LATENCY{1'b0}}) && !select_valid && (finish_valid == {LANE_LATENCY{1'b0}}) && (write_pending == 2'd0);

  always @(posedge clk) begin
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
