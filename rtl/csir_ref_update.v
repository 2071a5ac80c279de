// Reference transform: T[a][k] = (M' cref_old[a])[k] << 4 plus the record's hop bins against
// conj(Bnew), with M' = Bnew^H Bold over the bins measured before the hop. We sum M' first, lane
// j taking rows j and j + 4 (row j alone at eight lanes), and keep each lane's rows in a circular
// shift register, so the antennas read M' at a fixed place. Each antenna then takes eight lane
// steps over the hop's bins and eight over the old reference per chunk of outputs, with its
// record row and reference read just in time and every rounded sum written as the lanes show it:
// the new reference once all four hop indices are measured, otherwise the reference solve's
// 16-bit target in two estimates rows. Q goes into the user's basis rows during the reference
// steps, or ahead of the antennas when no earlier bin is measured.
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

  // Five to seven lanes work as four.
  localparam [0:0] WIDE = (LANES >= 8);
  localparam integer USED = WIDE ? 8 : 4;
  localparam integer DEPTH = WIDE ? 8 : 16;
  localparam integer PENDING = WIDE ? 128 : 96;
  localparam [0:0] LAST_CHUNK = WIDE ? 1'b0 : 1'b1;

  // A slot is decided in one cycle and reaches the lanes four cycles later,
  // when the memories' data and Q for it have arrived; its sum shows three
  // cycles after that.
  localparam integer ISSUE = 4;
  localparam integer RESULT = 7;
  localparam [7:0] REFERENCE_ROW = 8'd160;

  localparam [1:0] OP_MAC = 2'd0;
  localparam [1:0] OP_LOAD = 2'd2;
  localparam [39:0] HALF_LSB15 = 40'h0000004000;
  localparam [39:0] HALF_LSB19 = 40'h0000040000;

  localparam [1:0] KIND_PRODUCT = 2'd0;
  localparam [1:0] KIND_HOP = 2'd1;
  localparam [1:0] KIND_REFERENCE = 2'd2;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_PRODUCT = 3'd1;
  localparam [2:0] STATE_COPY = 3'd2;
  localparam [2:0] STATE_TRANSFORM = 3'd3;
  localparam [2:0] STATE_DRAIN = 3'd4;

  // The final write leaves this many cycles after the last slot.
  localparam [3:0] DRAIN_LAST = WIDE ? 4'd7 : 4'd6;

  genvar lane;
  integer index;

  // The rounding half is in the sum already, so the low bits drop.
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
      if ($signed(value[39:19]) > 21'sd2047) begin
        sat12 = 12'h7ff;
      end else if ($signed(value[39:19]) < -21'sd2047) begin
        sat12 = 12'h801;
      end else begin
        sat12 = value[30:19];
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the lowest hop index of mask above index, else the lowest one
  function [1:0] next_index;
    input [3:0] mask;
    input [1:0] current;
    reg found;
    integer distance;
    begin
      next_index = 2'd0;
      found = 1'b0;
      for (distance = 1; distance <= 4; distance = distance + 1) begin
        if (!found && mask[(current + distance) % 4]) begin
          next_index = (current + distance) % 4;
          found = 1'b1;
        end
      end
    end
  endfunction

  reg [2:0] state;

  // ---------------------------------------------------------------------------
  // clock gate
  //
  // The gate opens with start and closes SETTLE cycles after the engine is
  // back in idle, or after reset. The tag pipelines sample the counters in
  // every cycle and need that long after a reset to take their values, which
  // they then hold. Reset opens it too, so that the synchronous reset still
  // clears the registers behind it.
  localparam [2:0] SETTLE = RESULT;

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
  // mode of the hop, taken at start
  wire [3:0] seen_start = user_valid ? user_seen : 4'd0;
  wire [3:0] hop_mask = 4'd1 << hop_index;

  reg [3:0] earlier;
  reg       full;

  wire       reference = (earlier != 4'd0);
  wire [1:0] first_index = next_index(earlier, 2'd3);
  wire [1:0] last_index = earlier[3] ? 2'd3 : (earlier[2] ? 2'd2 : (earlier[1] ? 2'd1 : 2'd0));

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      earlier <= 4'd0;
      full <= 1'b0;
    end else if ((state == STATE_IDLE) && start) begin
      earlier <= seen_start & ~hop_mask;
      full <= ((seen_start | hop_mask) == 4'hf);
    end
  end

  // ---------------------------------------------------------------------------
  // slots: M' over the earlier bins, then the antennas
  reg       product_chunk;
  reg [2:0] product_column;
  reg [1:0] product_index;
  reg [2:0] product_offset;

  reg [5:0] antenna;
  reg       chunk;
  reg       part;
  reg [2:0] step;
  reg [6:0] copy_row;
  reg [3:0] drain_count;

  wire product_issue = (state == STATE_PRODUCT);
  wire product_first = (product_index == first_index) && (product_offset == 3'd0);
  wire product_last = (product_index == last_index) && (product_offset == 3'd7);
  wire product_end = product_last && (product_column == 3'd7) && (product_chunk == LAST_CHUNK);

  wire transform_issue = (state == STATE_TRANSFORM);
  wire chunk_last = (step == 3'd7) && (part || !reference);
  wire antenna_last = chunk_last && (chunk == LAST_CHUNK);
  wire transform_end = antenna_last && (antenna == 6'd63);

  wire copy_issue = !copy_row[6] && ((state == STATE_COPY) || (transform_issue && part));

  // Reads that fill the operand registers. The record row of the next
  // antenna is read once this antenna's last hop slot is decided (in it when
  // no reference slot follows), and the two reference rows of an antenna in
  // its first two slots.
  wire record_read = (state == STATE_IDLE && start)
    || (transform_issue && (chunk == LAST_CHUNK) && (antenna != 6'd63)
        && (reference ? (part && (step == 3'd0)) : (step == 3'd7)));
  wire [5:0] record_antenna = (state == STATE_IDLE) ? 6'd0 : antenna + 6'd1;
  wire reference_read = transform_issue && reference && !chunk && !part && (step[2:1] == 2'd0);

  wire [7:0] antenna_rows = REFERENCE_ROW + {2'd0, antenna[5:1], 1'b0} + {3'd0, antenna[5:1]};

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      done <= 1'b0;
      product_chunk <= 1'b0;
      product_column <= 3'd0;
      product_index <= 2'd0;
      product_offset <= 3'd0;
      antenna <= 6'd0;
      chunk <= 1'b0;
      part <= 1'b0;
      step <= 3'd0;
      copy_row <= 7'd64;
      drain_count <= 4'd0;
    end else begin
      done <= 1'b0;
      if (copy_issue) begin
        copy_row <= copy_row + 7'd1;
      end
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= ((seen_start & ~hop_mask) != 4'd0) ? STATE_PRODUCT : STATE_COPY;
            product_chunk <= 1'b0;
            product_column <= 3'd0;
            product_index <= next_index(seen_start & ~hop_mask, 2'd3);
            product_offset <= 3'd0;
            antenna <= 6'd0;
            chunk <= 1'b0;
            part <= 1'b0;
            step <= 3'd0;
            copy_row <= 7'd0;
          end
        end
        STATE_PRODUCT: begin
          product_offset <= product_offset + 3'd1;
          if (product_offset == 3'd7) begin
            product_index <= next_index(earlier, product_index);
          end
          if (product_last) begin
            product_column <= product_column + 3'd1;
            if (product_column == 3'd7) begin
              product_chunk <= !product_chunk;
            end
          end
          if (product_end) begin
            state <= STATE_TRANSFORM;
          end
        end
        STATE_COPY: begin
          if (copy_row == 7'd63) begin
            state <= STATE_TRANSFORM;
          end
        end
        STATE_TRANSFORM: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            part <= reference && !part;
          end
          if (chunk_last) begin
            chunk <= (chunk == LAST_CHUNK) ? 1'b0 : 1'b1;
          end
          if (antenna_last) begin
            antenna <= antenna + 6'd1;
          end
          if (transform_end) begin
            state <= STATE_DRAIN;
            drain_count <= 4'd0;
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // slot tags, stage s holds the slot decided s cycles before
  wire       slot_valid = product_issue || transform_issue;
  wire [1:0] slot_kind = product_issue ? KIND_PRODUCT : (part ? KIND_REFERENCE : KIND_HOP);
  wire [2:0] slot_step = product_issue ? product_column : step;
  wire       slot_chunk = product_issue ? product_chunk : chunk;
  wire       slot_first = product_issue ? product_first : (!part && (step == 3'd0));
  wire       slot_last = product_issue ? product_last : chunk_last;

  reg [RESULT:1] tag_valid;
  reg [RESULT:1] tag_last;
  reg [RESULT:1] tag_product;
  reg [1:0]      tag_kind [1:ISSUE];
  reg [2:0]      tag_step [1:ISSUE];
  reg [ISSUE-1:1] tag_chunk;
  reg [ISSUE:1]  tag_first;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      tag_valid <= 0;
    end else begin
      tag_valid <= {tag_valid[RESULT-1:1], slot_valid};
    end
  end

  always @(posedge engine_clk) begin
    tag_last <= {tag_last[RESULT-1:1], slot_last};
    tag_product <= {tag_product[RESULT-1:1], product_issue};
    tag_chunk <= {tag_chunk[ISSUE-2:1], slot_chunk};
    tag_first <= {tag_first[ISSUE-1:1], slot_first};
    tag_kind[1] <= slot_kind;
    tag_step[1] <= slot_step;
    for (index = 2; index <= ISSUE; index = index + 1) begin
      tag_kind[index] <= tag_kind[index-1];
      tag_step[index] <= tag_step[index-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Q read port: the bin of a product or hop slot, or of the copied row
  reg [4:0] q_stage_bin;

  wire       q_wanted = product_issue || (transform_issue && !part) || copy_issue;
  wire [4:0] q_bin = product_issue ? {product_index, product_offset}
    : ((transform_issue && !part) ? {hop_index, step} : copy_row[5:1]);

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      q_stage_bin <= 5'd0;
      q_rd_bin <= 5'd0;
    end else begin
      q_stage_bin <= q_wanted ? q_bin : 5'd0;
      q_rd_bin <= q_stage_bin;
    end
  end

  // Each lane takes its column of Q into a register as it arrives, so the
  // read port's multiplexers end there. Q moves while the Gram-Schmidt engine
  // runs, so these registers take the free clock.
  reg [31:0] bnew_lane [0:USED-1];

  always @(posedge clk) begin
    for (index = 0; index < USED; index = index + 1) begin
      bnew_lane[index] <= q_rd_data[32*(USED*tag_chunk[ISSUE-1] + index) +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Q into the basis rows, row r written from half r & 1 of bin r >> 1
  reg [ISSUE-1:1] copy_tag;
  reg [5:0]       copy_written;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      copy_tag <= 0;
      copy_written <= 6'd0;
    end else begin
      copy_tag <= {copy_tag[ISSUE-2:1], copy_issue};
      if ((state == STATE_IDLE) && start) begin
        copy_written <= 6'd0;
      end else if (copy_tag[ISSUE-1]) begin
        copy_written <= copy_written + 6'd1;
      end
    end
  end

  // basis requests, registered
  always @(posedge engine_clk) begin
    if (!rst_n) begin
      bas_ce <= 1'b0;
      bas_we <= 1'b0;
      bas_addr <= 8'd0;
      bas_wdata <= 128'd0;
    end else begin
      bas_ce <= product_issue || copy_tag[ISSUE-1];
      bas_we <= copy_tag[ISSUE-1];
      bas_addr <= product_issue ? {2'd0, product_index, product_offset, product_column[2]}
        : (copy_tag[ISSUE-1] ? {2'd0, copy_written} : 8'd0);
      bas_wdata <= copy_tag[ISSUE-1] ? q_rd_data[128*copy_written[0] +: 128] : 128'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // operand reads, registered, and their data four cycles later
  reg         record_request;
  reg [7:0]   record_address;
  reg         reference_request;
  reg [7:0]   reference_address;
  reg [ISSUE:1] record_tag;
  reg [ISSUE:1] reference_tag;
  reg [ISSUE:1] reference_second;
  reg [ISSUE:1] reference_odd;

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      record_request <= 1'b0;
      record_address <= 8'd0;
      reference_request <= 1'b0;
      reference_address <= 8'd0;
      record_tag <= 0;
      reference_tag <= 0;
    end else begin
      record_request <= record_read;
      record_address <= record_read ? {record_antenna, hop_index} : 8'd0;
      reference_request <= reference_read;
      reference_address <= reference_read ? antenna_rows + {7'd0, antenna[0]} + {7'd0, step[0]} : 8'd0;
      record_tag <= {record_tag[ISSUE-1:1], record_read};
      reference_tag <= {reference_tag[ISSUE-1:1], reference_read};
    end
  end

  always @(posedge engine_clk) begin
    reference_second <= {reference_second[ISSUE-1:1], step[0]};
    reference_odd <= {reference_odd[ISSUE-1:1], antenna[0]};
  end

  // The record row x[a] and the old reference of antenna a. An even antenna
  // takes the first reference row whole and the low half of the second, an
  // odd one the high half of the first and the second whole.
  reg [191:0] record_word;
  reg [191:0] reference_word;

  always @(posedge engine_clk) begin
    if (record_tag[ISSUE]) begin
      record_word <= est_rdata;
    end
    if (reference_tag[ISSUE]) begin
      case ({reference_odd[ISSUE], reference_second[ISSUE]})
        2'b00: reference_word[127:0] <= cov_rdata;
        2'b01: reference_word[191:128] <= cov_rdata[63:0];
        2'b10: reference_word[63:0] <= cov_rdata[127:64];
        default: reference_word[191:64] <= cov_rdata;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // lanes: lane j sums output k = USED * chunk + j; the product slots take
  // Bold[n][l] for all lanes, the hop slots x[a][n] and the reference slots
  // cref[a][l] << 4
  wire       issue_valid = tag_valid[ISSUE];
  wire [1:0] issue_kind = tag_kind[ISSUE];
  wire [2:0] issue_step = tag_step[ISSUE];
  wire       issue_first = tag_first[ISSUE];
  wire       issue_rotate = issue_valid && (issue_kind == KIND_REFERENCE);

  wire [23:0] record_sample = record_word[24*issue_step +: 24];
  wire [23:0] reference_sample = reference_word[24*issue_step +: 24];
  wire [31:0] record_wide = {{4{record_sample[23]}}, record_sample[23:12], {4{record_sample[11]}}, record_sample[11:0]};
  wire [31:0] reference_wide = {reference_sample[23:12], 4'd0, reference_sample[11:0], 4'd0};
  wire [31:0] common = (issue_kind == KIND_PRODUCT) ? bas_rdata[32*issue_step[1:0] +: 32]
    : ((issue_kind == KIND_HOP) ? record_wide : reference_wide);
  wire [39:0] half_lsb = ((issue_kind == KIND_HOP) && full) ? HALF_LSB19 : HALF_LSB15;

  // results
  wire       result_valid = tag_valid[RESULT] && tag_last[RESULT];
  wire       result_product = result_valid && tag_product[RESULT];
  wire       result_transform = result_valid && !tag_product[RESULT];

  wire [32*USED-1:0] result16;
  wire [24*USED-1:0] result12;

  // M' file: lane j's rows, the oldest entry at the top; product results
  // shift in, and each reference slot turns the file by one
  reg [32*DEPTH-1:0] m_file [0:USED-1];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      if (lane < USED) begin : g_used
        wire [31:0] head = m_file[lane][32*DEPTH-1 -: 32];
        wire [39:0] acc_i = lane_acc_i[40*lane +: 40];
        wire [39:0] acc_q = lane_acc_q[40*lane +: 40];

        assign result16[32*lane +: 32] = {sat16(acc_q), sat16(acc_i)};
        assign result12[24*lane +: 24] = {sat12(acc_q), sat12(acc_i)};

        always @(posedge engine_clk) begin
          if (result_product) begin
            m_file[lane] <= {m_file[lane][32*DEPTH-33:0], result16[32*lane +: 32]};
          end else if (issue_rotate) begin
            m_file[lane] <= {m_file[lane][32*DEPTH-33:0], head};
          end
        end

        assign lane_valid[lane] = issue_valid;
        assign lane_op[2*lane +: 2] = issue_valid ? (issue_first ? OP_LOAD : OP_MAC) : 2'd0;
        assign lane_a[32*lane +: 32] = issue_valid ? common : 32'd0;
        assign lane_b[32*lane +: 32] = issue_valid ? (issue_rotate ? head : bnew_lane[lane]) : 32'd0;
        assign lane_conj[lane] = issue_valid && !issue_rotate;
        assign lane_preload_i[40*lane +: 40] = (issue_valid && issue_first) ? half_lsb : 40'd0;
        assign lane_preload_q[40*lane +: 40] = (issue_valid && issue_first) ? half_lsb : 40'd0;
      end else begin : g_idle
        assign lane_valid[lane] = 1'b0;
        assign lane_op[2*lane +: 2] = 2'd0;
        assign lane_a[32*lane +: 32] = 32'd0;
        assign lane_b[32*lane +: 32] = 32'd0;
        assign lane_conj[lane] = 1'b0;
        assign lane_preload_i[40*lane +: 40] = 40'd0;
        assign lane_preload_q[40*lane +: 40] = 40'd0;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // writes, as the lanes show each sum
  //
  // A result is antenna a and chunk c of the count. The new reference goes to
  // the three rows of the antenna pair, whose 384-bit word holds coefficient
  // k of antenna 2p + e at bit 24 (8 e + k); the part of a row that is not
  // complete waits in the pending register. A target goes to estimates rows
  // 4a + ((h + 1) & 3) (k < 4) and 4a + ((h + 2) & 3) (k >= 4), coefficient
  // 4 r + j at bits 32 j + 31 to 32 j. At eight lanes an antenna gives two
  // rows at once, and the second leaves from the pending register in the
  // next cycle, before the count moves on.
  reg [6:0]         result_count;
  reg [PENDING-1:0] pending;
  reg               second_valid;

  // the sums and the pending part at the width of eight lanes
  wire [127:0] pending_wide = pending;
  wire [255:0] sum16 = result16;
  wire [191:0] sum12 = result12;

  wire [5:0] result_antenna = WIDE ? result_count[5:0] : result_count[6:1];
  wire       result_chunk = WIDE ? 1'b0 : result_count[0];
  wire       result_odd = result_antenna[0];
  wire [7:0] result_rows = REFERENCE_ROW + {2'd0, result_antenna[5:1], 1'b0} + {3'd0, result_antenna[5:1]};
  wire [1:0] target_first = hop_index + 2'd1 + {1'b0, result_chunk};
  wire [1:0] target_second = hop_index + 2'd2;

  reg         write_now;
  reg [127:0] write_word;
  reg [7:0]   write_address;
  reg [127:0] pending_next;
  reg         second_next;

  always @(*) begin
    write_now = 1'b0;
    write_word = 128'd0;
    write_address = 8'd0;
    pending_next = pending_wide;
    second_next = 1'b0;
    if (result_transform) begin
      if (!full) begin
        write_now = 1'b1;
        write_word = sum16[127:0];
        write_address = {result_antenna, target_first};
        if (WIDE) begin
          pending_next = sum16[255:128];
          second_next = 1'b1;
        end
      end else if (WIDE) begin
        write_now = 1'b1;
        if (!result_odd) begin
          write_word = sum12[127:0];
          write_address = result_rows;
          pending_next = {64'd0, sum12[191:128]};
        end else begin
          write_word = {sum12[63:0], pending_wide[63:0]};
          write_address = result_rows + 8'd1;
          pending_next = sum12[191:64];
          second_next = 1'b1;
        end
      end else begin
        case ({result_odd, result_chunk})
          2'b00: begin
            pending_next = {32'd0, sum12[95:0]};
          end
          2'b01: begin
            write_now = 1'b1;
            write_word = {sum12[31:0], pending_wide[95:0]};
            write_address = result_rows;
            pending_next = {64'd0, sum12[95:32]};
          end
          2'b10: begin
            write_now = 1'b1;
            write_word = {sum12[63:0], pending_wide[63:0]};
            write_address = result_rows + 8'd1;
            pending_next = {96'd0, sum12[95:64]};
          end
          default: begin
            write_now = 1'b1;
            write_word = {sum12[95:0], pending_wide[31:0]};
            write_address = result_rows + 8'd2;
          end
        endcase
      end
    end else if (second_valid) begin
      write_now = 1'b1;
      write_word = pending_wide;
      write_address = full ? result_rows + 8'd2 : {result_antenna, target_second};
    end
  end

  always @(posedge engine_clk) begin
    if (!rst_n) begin
      result_count <= 7'd0;
      second_valid <= 1'b0;
    end else begin
      if ((state == STATE_IDLE) && start) begin
        result_count <= 7'd0;
      end else if ((result_transform && !second_next) || second_valid) begin
        result_count <= result_count + 7'd1;
      end
      second_valid <= second_next;
    end
  end

  always @(posedge engine_clk) begin
    if (result_transform) begin
      pending <= pending_next[PENDING-1:0];
    end
  end

  // The sequencer starts this engine only after the egress has read the
  // record, so the estimates port is never taken from it.
  wire est_write = write_now && !full;
  wire cov_write = write_now && full;

  assign est_ce = record_request || est_write;
  assign est_we = est_write;
  assign est_addr = record_request ? record_address : (est_write ? write_address : 8'd0);
  assign est_wdata = est_write ? {64'd0, write_word} : 192'd0;
  assign cov_ce = reference_request || cov_write;
  assign cov_we = cov_write;
  assign cov_addr = reference_request ? reference_address : (cov_write ? write_address : 8'd0);
  assign cov_wdata = cov_write ? write_word : 128'd0;

  // unused shared ports
  assign rsq_valid = 1'b0;
  assign rsq_x = 40'd0;
  assign hop_rd_en = 1'b0;
  assign hop_rd_addr = 7'd0;

endmodule
