// Reference transform cref = M c' with M = Bnew^H Bold, for the 64 antennas of a user.
// First M is summed over the 32 bins: a group of four lanes takes row k of M
// and the columns of one basis row half, with Bold one basis-memory row a cycle
// and Bnew = Q from the Gram-Schmidt read port (eight lanes take two rows of M
// at once). Then the antenna pairs are worked one per period: the three reference
// rows of the next pair are read, the lanes form the 16 outputs of this pair, and the
// rounded outputs of the previous pair are written back over its c'. While the
// pairs run, Q is copied into the user's basis rows, each read for M already.
module csir_ref_update #(
  parameter LANES = 4
) (
  // Every engine has the same ports, so some inputs go unused here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  output reg                 done,

  // hop context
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
  output reg                 cov_ce,
  output reg                 cov_we,
  output reg  [7:0]          cov_addr,
  output reg  [127:0]        cov_wdata,
  input  wire [127:0]        cov_rdata,
  output reg                 bas_ce,
  output reg                 bas_we,
  output reg  [7:0]          bas_addr,
  output reg  [127:0]        bas_wdata,
  input  wire [127:0]        bas_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Q from the Gram-Schmidt column registers, one cycle after the bin
  output reg  [4:0]          q_rd_bin,
  input  wire [255:0]        q_rd_data
);

  localparam integer CHUNKS = (8 + LANES - 1) / LANES;
  localparam integer GROUPS = (LANES >= 8) ? 2 : 1;
  localparam integer LAST_ROW_INT = 8 / GROUPS - 1;
  localparam [2:0] LAST_ROW = LAST_ROW_INT[2:0];
  localparam integer PERIOD = 16 * CHUNKS;
  localparam integer LAST_TICK_INT = PERIOD - 1;
  localparam [3:0] ANTENNA_GROUP = CHUNKS[3:0];
  localparam [6:0] LAST_TICK = LAST_TICK_INT[6:0];
  localparam integer MEM_LATENCY = 4;
  localparam integer LANE_LATENCY = 3;
  localparam integer PRODUCT_LAST = MEM_LATENCY + LANE_LATENCY;
  localparam [7:0] REFERENCE_ROW = 8'd160;

  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_LOAD = 2'd2;
  localparam [39:0] HALF_LSB15 = 40'h0000004000;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_PRODUCT = 2'd1;
  localparam [1:0] STATE_TRANSFORM = 2'd2;

  genvar lane;
  integer index;
  integer m_address;
  integer field;

  // The rounding half is in the sum already, so the low 15 bits drop.
  /* verilator lint_off UNUSEDSIGNAL */
  function [15:0] sat16;
    input [39:0] value;
    begin
      if ($signed(value[39:15]) > 25'sd32767) begin
        sat16 = 16'h7fff;
      end else if ($signed(value[39:15]) < -25'sd32767) begin
        sat16 = 16'h8001;
      end else begin
        sat16 = value[30:15];
      end
    end
  endfunction

  function [11:0] sat12;
    input [39:0] value;
    begin
      if ($signed(value[39:15]) > 25'sd2047) begin
        sat12 = 12'h7ff;
      end else if ($signed(value[39:15]) < -25'sd2047) begin
        sat12 = 12'h801;
      end else begin
        sat12 = value[26:15];
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  reg [1:0] state;

  // ---------------------------------------------------------------------------
  // clock gate
  //
  // The gate opens with start and closes SETTLE cycles after the engine is
  // back in idle, or after reset. The tag pipelines sample the counters in
  // every cycle and need that long to take the final values, which they then
  // hold. Reset opens it too, so that the synchronous reset still clears the
  // registers behind it.
  localparam [2:0] SETTLE = PRODUCT_LAST;

  reg  [2:0] settle_count;
  wire       engine_busy = !rst_n || start || (state != STATE_IDLE);
  wire       engine_clk;

  always @(posedge clk) begin
    if (engine_busy) begin
      settle_count <= SETTLE;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  csir_clock_gate u_gate (
    .CLK  (clk),
    .ENA  (engine_busy || (settle_count != 3'd0)),
    .SE   (scan_en),
    .GCLK (engine_clk)
  );

  // ---------------------------------------------------------------------------
  // M: one basis row a cycle, bin n and half h, for rows k (and k + 1) of M
  reg [2:0] product_k;
  reg [1:0] product_chunk;
  reg [4:0] product_bin;
  reg       product_active;
  wire      product_issue = (state == STATE_PRODUCT) && product_active;
  wire      product_issue_last = product_issue && (product_k == LAST_ROW) && (product_chunk == 2'd1) && (product_bin == 5'd31);

  // tags of each read: k, chunk, first and last bin
  reg [PRODUCT_LAST:1] ptag_valid;
  reg [PRODUCT_LAST:1] ptag_first;
  reg [PRODUCT_LAST:1] ptag_last;
  reg [PRODUCT_LAST:1] ptag_end;
  reg [2:0]            ptag_k [1:PRODUCT_LAST];
  reg [1:0]            ptag_chunk [1:PRODUCT_LAST];

  always @(posedge engine_clk) begin
    ptag_k[1] <= product_k;
    ptag_chunk[1] <= product_chunk;
    for (index = 2; index <= PRODUCT_LAST; index = index + 1) begin
      ptag_k[index] <= ptag_k[index-1];
      ptag_chunk[index] <= ptag_chunk[index-1];
    end
  end

  // ---------------------------------------------------------------------------
  // cref: pair p is worked in one period, reads of pair p + 1 and writes of pair
  // p - 1 take cycles 0..5 of it
  reg  [5:0]   pair;
  reg  [6:0]   tick;
  reg  [383:0] pair_next;
  reg  [383:0] pair_now;
  reg  [383:0] pair_result;

  wire [2:0] tick_op = tick[2:0];
  wire [3:0] tick_group = tick[6:3];
  wire       tick_antenna = (tick_group >= ANTENNA_GROUP);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] tick_chunk_wide = tick_antenna ? tick_group - ANTENNA_GROUP : tick_group;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0] tick_chunk = tick_chunk_wide[1:0];
  wire       pair_computes = (pair >= 6'd1) && (pair <= 6'd32);
  wire       transform_issue = (state == STATE_TRANSFORM) && pair_computes;
  wire       read_slot = (state == STATE_TRANSFORM) && (pair <= 6'd31) && (tick < 7'd3);
  wire       write_slot = (state == STATE_TRANSFORM) && (pair >= 6'd2) && (tick >= 7'd3) && (tick < 7'd6);
  wire       period_end = (state == STATE_TRANSFORM) && (tick == LAST_TICK);

  // the pair being computed is pair - 1, the one read is pair, the one written pair - 2
  wire [7:0] read_row = REFERENCE_ROW + 8'd3 * {2'd0, pair} + {6'd0, tick[1:0]};
  wire [5:0] written_pair = pair - 6'd2;
  wire [1:0] write_part = tick[1:0] - 2'd3;
  wire [7:0] write_row = REFERENCE_ROW + 8'd3 * {2'd0, written_pair} + {6'd0, write_part};

  reg [LANE_LATENCY:1] ttag_valid;
  reg [LANE_LATENCY:1] ttag_last;
  reg [LANE_LATENCY:1] ttag_antenna;
  reg [1:0]            ttag_chunk [1:LANE_LATENCY];

  always @(posedge engine_clk) begin
    ttag_chunk[1] <= tick_chunk;
    for (index = 2; index <= LANE_LATENCY; index = index + 1) begin
      ttag_chunk[index] <= ttag_chunk[index-1];
    end
  end

  // reads arrive four cycles after they are issued
  reg [MEM_LATENCY:1] read_tag;
  reg [1:0]           read_part [1:MEM_LATENCY];

  always @(posedge engine_clk) begin
    read_part[1] <= tick[1:0];
    for (index = 2; index <= MEM_LATENCY; index = index + 1) begin
      read_part[index] <= read_part[index-1];
    end
  end

  // ---------------------------------------------------------------------------
  // control
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      done <= 1'b0;
      product_k <= 3'd0;
      product_chunk <= 2'd0;
      product_bin <= 5'd0;
      product_active <= 1'b0;
      pair <= 6'd0;
      tick <= 7'd0;
      ptag_valid <= 0;
      ptag_first <= 0;
      ptag_last <= 0;
      ptag_end <= 0;
      ttag_valid <= 0;
      ttag_last <= 0;
      ttag_antenna <= 0;
      read_tag <= 0;
    end else begin
      done <= 1'b0;
      ptag_valid <= {ptag_valid[PRODUCT_LAST-1:1], product_issue};
      ptag_first <= {ptag_first[PRODUCT_LAST-1:1], product_bin == 5'd0};
      ptag_last <= {ptag_last[PRODUCT_LAST-1:1], product_bin == 5'd31};
      ptag_end <= {ptag_end[PRODUCT_LAST-1:1], product_issue_last};
      ttag_valid <= {ttag_valid[LANE_LATENCY-1:1], transform_issue};
      ttag_last <= {ttag_last[LANE_LATENCY-1:1], tick_op == 3'd7};
      ttag_antenna <= {ttag_antenna[LANE_LATENCY-1:1], tick_antenna};
      read_tag <= {read_tag[MEM_LATENCY-1:1], read_slot};
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PRODUCT;
            product_k <= 3'd0;
            product_chunk <= 2'd0;
            product_bin <= 5'd0;
            product_active <= 1'b1;
          end
        end
        STATE_PRODUCT: begin
          if (product_issue_last) begin
            product_active <= 1'b0;
          end
          if (product_issue) begin
            product_bin <= product_bin + 5'd1;
            if (product_bin == 5'd31) begin
              if (product_chunk == 2'd1) begin
                product_chunk <= 2'd0;
                product_k <= product_k + 3'd1;
              end else begin
                product_chunk <= product_chunk + 2'd1;
              end
            end
          end
          if (ptag_valid[PRODUCT_LAST] && ptag_end[PRODUCT_LAST]) begin
            state <= STATE_TRANSFORM;
            pair <= 6'd0;
            tick <= 7'd0;
          end
        end
        STATE_TRANSFORM: begin
          tick <= tick + 7'd1;
          if (period_end) begin
            tick <= 7'd0;
            pair <= pair + 6'd1;
            if (pair == 6'd33) begin
              state <= STATE_IDLE;
              done <= 1'b1;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // the bin of each product read, for the Q read port
  reg [4:0] bnew_bin;

  always @(posedge engine_clk) begin
    bnew_bin <= product_bin;
  end

  // The entries of Q are taken into registers as they arrive, a cycle before
  // Bold, so the read port's multiplexers end there.
  reg  [31:0] bnew_entry [0:1];
  wire [2:0]  bnew_k [0:1];

  assign bnew_k[0] = (GROUPS == 2) ? {ptag_k[MEM_LATENCY-1][1:0], 1'b0} : ptag_k[MEM_LATENCY-1];
  assign bnew_k[1] = {ptag_k[MEM_LATENCY-1][1:0], 1'b1};

  // Q moves while the Gram-Schmidt engine runs, so these registers take the
  // free clock.
  always @(posedge clk) begin
    for (index = 0; index < GROUPS; index = index + 1) begin
      bnew_entry[index] <= q_rd_data[32*bnew_k[index] +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Q into the basis rows while the pairs run: bin r >> 1 asked at w, its
  // half r & 1 written from w + 2
  reg [6:0] copy_row;
  reg [5:0] copy_stage [1:2];
  reg [2:1] copy_valid;

  wire copy_issue = (state == STATE_TRANSFORM) && !copy_row[6];

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      copy_row <= 7'd64;
      copy_valid <= 2'd0;
    end else begin
      if ((state == STATE_PRODUCT) && ptag_valid[PRODUCT_LAST] && ptag_end[PRODUCT_LAST]) begin
        copy_row <= 7'd0;
      end else if (copy_issue) begin
        copy_row <= copy_row + 7'd1;
      end
      copy_valid <= {copy_valid[1], copy_issue};
    end
  end

  always @(posedge engine_clk) begin
    copy_stage[1] <= copy_row[5:0];
    copy_stage[2] <= copy_stage[1];
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      q_rd_bin <= 5'd0;
    end else if (ptag_valid[1]) begin
      q_rd_bin <= bnew_bin;
    end else if (copy_issue) begin
      q_rd_bin <= copy_row[5:1];
    end else begin
      q_rd_bin <= 5'd0;
    end
  end

  // memory requests, registered
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      bas_ce <= 1'b0;
      bas_we <= 1'b0;
      bas_addr <= 8'd0;
      bas_wdata <= 128'd0;
      cov_ce <= 1'b0;
      cov_we <= 1'b0;
      cov_addr <= 8'd0;
      cov_wdata <= 128'd0;
    end else begin
      bas_ce <= product_issue || copy_valid[2];
      bas_we <= copy_valid[2];
      bas_addr <= product_issue ? {2'd0, product_bin, product_chunk[0]} : (copy_valid[2] ? {2'd0, copy_stage[2]} : 8'd0);
      bas_wdata <= copy_valid[2] ? q_rd_data[128*copy_stage[2][0] +: 128] : 128'd0;
      cov_ce <= read_slot || write_slot;
      cov_we <= write_slot;
      cov_addr <= read_slot ? read_row : (write_slot ? write_row : 8'd0);
      cov_wdata <= write_slot ? pair_result[128*write_part +: 128] : 128'd0;
    end
  end

  // reference words of the next pair, and of the pair being computed
  always @(posedge engine_clk) begin
    for (field = 0; field < 3; field = field + 1) begin
      if (read_tag[MEM_LATENCY] && (read_part[MEM_LATENCY] == field[1:0])) begin
        pair_next[128*field +: 128] <= cov_rdata;
      end
    end
    if (period_end) begin
      pair_now <= pair_next;
    end
  end

  // ---------------------------------------------------------------------------
  // lanes: in the product, lane 4g + e sums column l = 4h + e of row
  // k = GROUPS * step + g; in the transform, lane j sums output
  // k = chunk * LANES + j of one antenna
  reg [31:0] m_entry [0:63];

  wire [3:0]  coefficient_index = {tick_antenna, tick_op};
  wire [23:0] coefficient = pair_now[24*coefficient_index +: 24];
  wire [31:0] coefficient_wide = {{4{coefficient[23]}}, coefficient[23:12], {4{coefficient[11]}}, coefficient[11:0]};

  wire product_lanes = ptag_valid[MEM_LATENCY];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam [3:0] LANE_INDEX = lane;
      localparam [3:0] LANE_COUNT = LANES[3:0];
      localparam integer GROUP = lane / 4;
      localparam integer FIELD = lane % 4;
      wire        product_lane = product_lanes && (GROUP < GROUPS);
      wire [31:0] bold = bas_rdata[32*FIELD +: 32];
      wire [31:0] bnew = bnew_entry[GROUP % 2];
      wire [3:0]  output_k = {2'd0, tick_chunk} * LANE_COUNT + LANE_INDEX;
      wire [31:0] m_value = (output_k < 4'd8) ? m_entry[{output_k[2:0], tick_op}] : 32'd0;
      wire        first = product_lane ? ptag_first[MEM_LATENCY] : (tick_op == 3'd0);
      wire        active = product_lane || transform_issue;

      assign lane_valid[lane] = active;
      assign lane_op[2*lane +: 2] = active ? (first ? OP_LOAD : OP_MAC) : 2'd0;
      assign lane_a[32*lane +: 32] = product_lane ? bold : (transform_issue ? m_value : 32'd0);
      assign lane_b[32*lane +: 32] = product_lane ? bnew : (transform_issue ? coefficient_wide : 32'd0);
      assign lane_conj[lane] = product_lane;
      assign lane_preload_i[40*lane +: 40] = (active && first) ? HALF_LSB15 : 40'd0;
      assign lane_preload_q[40*lane +: 40] = (active && first) ? HALF_LSB15 : 40'd0;
    end
  endgenerate

  // rounded sums
  wire [2:0] result_k = ptag_k[PRODUCT_LAST];
  wire [1:0] result_chunk = ptag_chunk[PRODUCT_LAST];
  wire [1:0] output_chunk = ttag_chunk[LANE_LATENCY];

  always @(posedge engine_clk) begin
    if (ptag_valid[PRODUCT_LAST] && ptag_last[PRODUCT_LAST]) begin
      // A chunk above 1 never comes, but at k = 7 it would address past the
      // file, which front ends read differently (dropped or wrapped), so the
      // write is held to the file.
      for (index = 0; index < 4 * GROUPS; index = index + 1) begin
        m_address = 8 * (GROUPS * result_k + index / 4) + 4 * result_chunk + index % 4;
        if (m_address < 64) begin
          m_entry[m_address] <= {sat16(lane_acc_q[40*index +: 40]), sat16(lane_acc_i[40*index +: 40])};
        end
      end
    end
    if (ttag_valid[LANE_LATENCY] && ttag_last[LANE_LATENCY]) begin
      for (index = 0; index < LANES; index = index + 1) begin
        for (field = 0; field < 16; field = field + 1) begin
          if ((output_chunk * LANES + index < 8) && (8*ttag_antenna[LANE_LATENCY] + output_chunk * LANES + index == field)) begin
            pair_result[24*field +: 24] <= {sat12(lane_acc_q[40*index +: 40]), sat12(lane_acc_i[40*index +: 40])};
          end
        end
      end
    end
  end

  // unused shared ports
  assign rsq_valid = 1'b0;
  assign rsq_x = 40'd0;
  assign hop_rd_en = 1'b0;
  assign hop_rd_addr = 7'd0;
  assign est_ce = 1'b0;
  assign est_we = 1'b0;
  assign est_addr = 8'd0;
  assign est_wdata = 192'd0;

endmodule
