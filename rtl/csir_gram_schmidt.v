// Modified Gram-Schmidt of the subspace product W, in registers that hold all
// eight columns and two replacement candidates. As soon as q_j is written, the
// later columns and the candidates are projected off it in the background, so
// only the dependent tail of a column lies between two columns. The lanes take
// one batch a cycle from six job slots. A column is judged degenerate from its
// last coefficient before its updates, and the candidate chosen then takes its
// place in the same tail. While W arrives we find each column's largest part,
// and the column's norm pass shifts it left until that part reaches 2^11.
module csir_gram_schmidt #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                start,
  output reg                 done,
  output reg                 degenerate,
  output reg  [7:0]          gap_max,

  // column file: W from the subspace engine, Q to the reference transform
  input  wire                gs_w_valid,
  input  wire [4:0]          gs_w_bin,
  input  wire                gs_w_half,
  input  wire [127:0]        gs_w_data,
  input  wire [4:0]          q_rd_bin,
  output wire [255:0]        q_rd_data,

  // lanes
  output reg  [LANES-1:0]    lane_valid,
  output reg  [2*LANES-1:0]  lane_op,
  output reg  [32*LANES-1:0] lane_a,
  output reg  [32*LANES-1:0] lane_b,
  output reg  [LANES-1:0]    lane_conj,
  output wire [40*LANES-1:0] lane_preload_i,
  output wire [40*LANES-1:0] lane_preload_q,
  // Updates use the rounded part of a lane's sum, and a dot product never
  // needs more than 40 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [40*LANES-1:0] lane_acc_i,
  input  wire [40*LANES-1:0] lane_acc_q,
  input  wire [42:0]         tree_sum_i,
  input  wire [42:0]         tree_sum_q,
  /* verilator lint_on UNUSEDSIGNAL */

  // reciprocal square root, taken at its fixed latency; a zero norm gives
  // m = 0 and so a zero column, and k stays below 20
  output reg                 rsq_valid,
  output reg  [39:0]         rsq_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                rsq_out_valid,
  input  wire [15:0]         rsq_m,
  input  wire [5:0]          rsq_k,
  input  wire                rsq_zero
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam integer BATCHES = (32 + LANES - 1) / LANES;
  localparam integer LAST_BATCH_INT = BATCHES - 1;
  localparam [2:0] LAST_BATCH = LAST_BATCH_INT[2:0];
  localparam [6:0] BATCH_COUNT = BATCHES[6:0];
  localparam [5:0] LANE_COUNT = LANES[5:0];

  // A column that was just updated is read again no sooner than six decisions
  // after the update of the same batch, so a short column waits a little.
  localparam integer COOL_INT = (7 - BATCHES > 1) ? (7 - BATCHES) : 1;
  localparam integer COOL_LOAD_INT = COOL_INT - 1;
  localparam [2:0] COOL_LOAD = COOL_LOAD_INT[2:0];

  // A background job keeps its column until its norm is summed.
  localparam [2:0] BACKGROUND_COOL_LOAD = 3'd7;

  localparam [1:0] OP_LOAD = 2'd2;
  localparam [1:0] OP_CLR = 2'd1;

  localparam [2:0] PHASE_FREE = 3'd0;
  localparam [2:0] PHASE_DOT = 3'd1;
  localparam [2:0] PHASE_WAIT = 3'd2;
  localparam [2:0] PHASE_UPDATE = 3'd3;
  localparam [2:0] PHASE_COOL = 3'd4;
  localparam [2:0] PHASE_HOLD = 3'd5;

  // job slots
  localparam [2:0] SLOT_CRITICAL = 3'd0;
  localparam [2:0] SLOT_NEXT = 3'd1;
  localparam [2:0] SLOT_PRIMARY = 3'd4;
  localparam [2:0] SLOT_BACKUP = 3'd5;
  localparam [3:0] COLUMN_PRIMARY = 4'd8;
  localparam [3:0] COLUMN_BACKUP = 4'd9;

  localparam [39:0] HALF_LSB15 = 40'h0000004000;
  localparam [40:0] DEGENERATE_FLOOR = 41'd16384;
  localparam [40:0] TAKE_FLOOR = 41'd67108864;
  localparam [39:0] PRIMARY_FLOOR = 40'd402653184;
  localparam [39:0] BACKUP_FLOOR = 40'd805306368;

  genvar lane;
  genvar column;
  genvar bin;
  integer index;

  function [15:0] sat16_wide;
    input [31:0] value;
    begin
      if (($signed(value) > 32'sd32767)) begin
        sat16_wide = 16'h7fff;
      end else if ($signed(value) < -32'sd32767) begin
        sat16_wide = 16'h8001;
      end else begin
        sat16_wide = value[15:0];
      end
    end
  endfunction

  function [15:0] sat16;
    input [24:0] value;
    begin
      if (($signed(value) > 25'sd32767)) begin
        sat16 = 16'h7fff;
      end else if ($signed(value) < -25'sd32767) begin
        sat16 = 16'h8001;
      end else begin
        sat16 = value[15:0];
      end
    end
  endfunction

  function [14:0] magnitude;
    input [15:0] value;
    begin
      magnitude = value[15] ? (15'd0 - value[14:0]) : value[14:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // run control
  reg       running;
  reg [3:0] q_count;

  wire start_run = start && !running;

  // ---------------------------------------------------------------------------
  // arrival scan, while W arrives: the four entries of each word are read back
  // through the bin port, one a cycle, and each column keeps the position of
  // its largest part's leading one, at most 11. The scan holds two words, and
  // the subspace engine sends one or two every 32 cycles. A pass starts a
  // cycle after the last word at the earliest, which still leaves each
  // column's last entry scanned before the column's norm pass issues.
  reg        arrival_active;
  reg  [1:0] arrival_count;
  reg  [4:0] arrival_bin;
  reg        arrival_half;
  reg        queued_valid;
  reg  [4:0] queued_bin;
  reg        queued_half;
  reg        arrival_read;
  reg        arrival_read_first;
  reg        arrival_top_valid;
  reg        arrival_top_first;
  wire [3:0] column_top [0:7];

  // ---------------------------------------------------------------------------
  // column file, entry (c, n) at file_entry[32c + n], each with its own clock
  // gate; columns 8 and 9 hold the primary and the backup candidate
  wire [31:0] file_entry [0:319];
  wire [319:0] entry_write;
  wire [32*10*LANES-1:0] write_bus;

  generate
    for (column = 0; column < 10; column = column + 1) begin : g_column
      for (bin = 0; bin < 32; bin = bin + 1) begin : g_entry
        wire       entry_clk;
        reg [31:0] entry_value;

        csir_clock_gate u_gate (
          .CLK  (clk),
          .ENA  (entry_write[32*column + bin]),
          .SE   (scan_en),
          .GCLK (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry_value <= write_bus[32*(LANES*column + bin % LANES) +: 32];
        end

        assign file_entry[32*column + bin] = entry_value;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // job slots
  reg [2:0] slot_phase [0:5];
  reg [2:0] slot_batch [0:5];
  reg [2:0] slot_timer [0:5];
  reg [2:0] slot_j [0:5];
  reg [3:0] slot_c [0:5];

  // options of the non-critical slots: a norm or copy pass has p = 0, and a
  // tail job of a candidate waits in PHASE_HOLD for the choice
  reg [5:0] slot_zero;
  reg [5:0] slot_write;
  reg [5:0] slot_rom;
  reg [5:0] slot_tail;
  reg [4:0] slot_source [0:5];

  // critical job options
  reg       critical_paced;
  reg       critical_rom;
  reg       critical_write;
  reg       critical_norm;
  reg       critical_zero;
  reg       critical_tail;
  reg [2:0] critical_select;
  reg [2:0] critical_dest;

  reg [39:0] norm_sum [0:5];

  // projections done per column by the next and background slots, and the
  // columns whose starting norm N0 is known
  reg [2:0] projected [0:7];
  reg [7:0] measured;
  reg [25:0] start_term [1:7];

  // regular test limit N' - 2^14 - asr(N0, 10), by column parity
  reg signed [40:0] regular_limit [0:1];

  // candidates
  reg [1:0] candidate_valid;
  reg [1:0] candidate_fresh;
  reg [2:0] candidate_level [0:1];
  reg [4:0] candidate_source [0:1];
  reg [5:0] next_primary;
  reg [4:0] next_backup;

  reg [7:0] busy;

  always @(*) begin
    busy = 8'd0;
    for (index = 1; index < 4; index = index + 1) begin
      if (slot_phase[index] != PHASE_FREE) begin
        busy[slot_c[index][2:0]] = 1'b1;
      end
    end
  end

  // scale progress, for the batches of the column being written
  reg        scale_active;
  reg [2:0]  scale_column;
  reg [4:0]  scale_bin;
  reg [5:0]  scale_written;
  reg        scale_active_write;
  reg [2:0]  scale_column_write;
  wire       scale_write;
  wire [4:0] scale_write_bin;
  wire [2:0] scale_write_column;
  wire [5:0] scale_count = scale_written + {5'd0, scale_write};

  // A paced dot reads a batch of the column being scaled once it is written.
  function batch_ready;
    input [2:0] q_column;
    input [2:0] batch;
    reg [5:0] batch_end_wide;
    reg [5:0] batch_end;
    begin
      batch_end_wide = ({3'd0, batch} + 6'd1) * LANE_COUNT;
      batch_end = (batch_end_wide > 6'd32) ? 6'd32 : batch_end_wide;
      batch_ready = (q_count > {1'b0, q_column}) || (scale_active_write && (scale_column_write == q_column) && (scale_count >= batch_end));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // critical column control
  reg [2:0] column_k;
  reg       decided;
  reg       column_zero_replaced;
  reg       norm_check;
  reg [39:0] norm_value;
  reg       rsq_armed;
  reg [3:0] rsq_timer;

  wire [2:0] critical_j = slot_j[0];
  wire [2:0] critical_c = slot_c[0][2:0];
  wire       critical_column_ready = (projected[critical_c] == critical_j) && !busy[critical_c] && measured[critical_c];

  // column 0 is judged on its own norm, every later column before its updates
  wire [40:0] norm_floor = DEGENERATE_FLOOR + {11'd0, norm_value[39:10]};
  wire norm_accept = (column_k != 3'd0) || column_zero_replaced || ({1'b0, norm_value} >= norm_floor);
  wire verdict_reject = norm_check && !norm_accept;
  wire rsq_result = rsq_armed && (rsq_timer == 4'd0);
  wire scale_go = rsq_armed && (rsq_timer == 4'd1);

  // the choice: |p|^2 of the column and of the primary, then the tests
  reg        decide_1;
  reg        decide_2;
  reg        decide_3;
  reg [29:0] column_square_i;
  reg [29:0] column_square_q;
  reg [29:0] primary_square_i;
  reg [29:0] primary_square_q;
  reg        column_regular;

  wire decide_strobe = decide_3;
  wire take_primary = ({11'd0, primary_square_i} + {11'd0, primary_square_q} + TAKE_FLOOR) <= {1'b0, norm_sum[4]};
  wire redirect = decide_strobe && !column_regular;
  wire [2:0] chosen_slot = take_primary ? SLOT_PRIMARY : SLOT_BACKUP;
  wire [3:0] chosen_column = take_primary ? COLUMN_PRIMARY : COLUMN_BACKUP;

  wire [5:0] dot_request_all;
  wire [5:0] update_request_all;

  genvar slot;
  generate
    for (slot = 0; slot < 6; slot = slot + 1) begin : g_request
      assign update_request_all[slot] = (slot_phase[slot] == PHASE_UPDATE);
      if (slot == 0) begin : g_critical
        assign dot_request_all[slot] = (slot_phase[0] == PHASE_DOT)
                                     && (!critical_paced || (batch_ready(critical_j, slot_batch[0]) && critical_column_ready));
      end else if (slot >= 4) begin : g_candidate
        assign dot_request_all[slot] = (slot_phase[slot] == PHASE_DOT) && (!slot_tail[slot] || batch_ready(slot_j[slot], slot_batch[slot]));
      end else begin : g_plain
        assign dot_request_all[slot] = (slot_phase[slot] == PHASE_DOT);
      end
    end
  endgenerate

  // background order: the lower column first
  wire background_swap = (slot_c[3] < slot_c[2]);
  wire [2:0] background_first = background_swap ? 3'd3 : 3'd2;
  wire [2:0] background_second = background_swap ? 3'd2 : 3'd3;

  reg       grant;
  reg       grant_update;
  reg [2:0] grant_slot;

  always @(*) begin
    grant = running;
    grant_update = 1'b0;
    grant_slot = 3'd0;
    if (update_request_all[0]) begin
      grant_update = 1'b1;
      grant_slot = SLOT_CRITICAL;
    end else if (dot_request_all[0]) begin
      grant_slot = SLOT_CRITICAL;
    end else if (dot_request_all[4] && slot_tail[4]) begin
      grant_slot = SLOT_PRIMARY;
    end else if (dot_request_all[5] && slot_tail[5]) begin
      grant_slot = SLOT_BACKUP;
    end else if (update_request_all[4]) begin
      grant_update = 1'b1;
      grant_slot = SLOT_PRIMARY;
    end else if (update_request_all[5]) begin
      grant_update = 1'b1;
      grant_slot = SLOT_BACKUP;
    end else if (update_request_all[1]) begin
      grant_update = 1'b1;
      grant_slot = SLOT_NEXT;
    end else if (dot_request_all[1]) begin
      grant_slot = SLOT_NEXT;
    end else if (dot_request_all[4]) begin
      grant_slot = SLOT_PRIMARY;
    end else if (dot_request_all[5]) begin
      grant_slot = SLOT_BACKUP;
    end else if (update_request_all[background_first]) begin
      grant_update = 1'b1;
      grant_slot = background_first;
    end else if (update_request_all[background_second]) begin
      grant_update = 1'b1;
      grant_slot = background_second;
    end else if (dot_request_all[background_first]) begin
      grant_slot = background_first;
    end else if (dot_request_all[background_second]) begin
      grant_slot = background_second;
    end else begin
      grant = 1'b0;
    end
  end

  wire       grant_critical = grant && (grant_slot == SLOT_CRITICAL);
  wire       grant_redirect = grant_critical && redirect;
  wire [2:0] grant_batch = grant_redirect ? 3'd0 : slot_batch[grant_slot];
  wire       grant_last = (grant_batch == LAST_BATCH);

  // the next slot takes pair (j, j + 2) when q_j is complete
  wire last_scale_write = scale_write && (scale_write_bin == 5'd31);
  wire [2:0] finished_q = scale_write_column;
  wire next_assign = last_scale_write && (finished_q <= 3'd5);

  // background allocation: starting norms first, then the lowest eligible pair
  reg [7:0] eligible;
  reg [7:0] unmeasured;
  reg [2:0] pick;
  reg       pick_valid;
  reg       pick_norm;

  always @(*) begin
    eligible = 8'd0;
    unmeasured = 8'd0;
    for (index = 1; index < 8; index = index + 1) begin
      if (!measured[index] && !busy[index]) begin
        unmeasured[index] = 1'b1;
      end
      if ((index >= 2) && ({1'b0, projected[index]} + 4'd3 <= index[3:0]) && ({1'b0, projected[index]} < q_count)
          && measured[index] && !busy[index]) begin
        eligible[index] = 1'b1;
      end
    end
    pick = 3'd0;
    pick_valid = 1'b0;
    pick_norm = 1'b0;
    for (index = 7; index >= 1; index = index - 1) begin
      if (eligible[index]) begin
        pick = index[2:0];
        pick_valid = 1'b1;
      end
    end
    for (index = 7; index >= 1; index = index - 1) begin
      if (unmeasured[index]) begin
        pick = index[2:0];
        pick_valid = 1'b1;
        pick_norm = 1'b1;
      end
    end
  end

  wire allocate_first = running && pick_valid && (slot_phase[2] == PHASE_FREE);
  wire allocate_second = running && pick_valid && !allocate_first && (slot_phase[3] == PHASE_FREE);

  // candidate jobs: a draw with its copy pass, a projection off a complete
  // column, or the tail dot with the newest column
  wire [2:0] newest = column_k - 3'd1;
  wire       candidates_open = running && !((column_k == 3'd7) && decided);
  reg  [1:0] candidate_draw;
  reg  [1:0] candidate_project;
  reg  [1:0] candidate_tail;
  reg  [1:0] candidate_drop;
  reg  [1:0] candidate_discard;
  wire [5:0] primary_floor_k = {3'd0, column_k} + {5'd0, decided};
  wire [5:0] primary_draw = (next_primary > primary_floor_k) ? next_primary : primary_floor_k;

  always @(*) begin
    for (index = 0; index < 2; index = index + 1) begin
      candidate_draw[index] = 1'b0;
      candidate_project[index] = 1'b0;
      candidate_tail[index] = 1'b0;
      candidate_discard[index] = 1'b0;
      if (slot_phase[4 + index] == PHASE_FREE) begin
        if ((index == 0) && candidate_valid[0] && decided && (candidate_source[0] <= {2'd0, column_k})) begin
          candidate_discard[0] = 1'b1;
        end else if (!candidate_valid[index]) begin
          candidate_draw[index] = candidates_open;
        end else if (!candidate_fresh[index] && candidates_open) begin
          if ((column_k != 3'd0) && (candidate_level[index] == newest) && !decided) begin
            candidate_tail[index] = 1'b1;
          end else if ({1'b0, candidate_level[index]} < q_count) begin
            candidate_project[index] = 1'b1;
          end
        end
      end
    end
  end

  // the candidate slots' own results as their last update cools down
  always @(*) begin
    for (index = 0; index < 2; index = index + 1) begin
      candidate_drop[index] = !slot_zero[4 + index]
                            && (norm_sum[4 + index] < ((index == 0) ? PRIMARY_FLOOR : BACKUP_FLOOR));
    end
  end

  // slot phases
  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 0; index < 6; index = index + 1) begin
        slot_phase[index] <= PHASE_FREE;
        slot_batch[index] <= 3'd0;
        slot_timer[index] <= 3'd0;
        slot_j[index] <= 3'd0;
        slot_c[index] <= 4'd0;
        slot_source[index] <= 5'd0;
      end
      for (index = 0; index < 8; index = index + 1) begin
        projected[index] <= 3'd0;
      end
      slot_zero <= 6'd0;
      slot_write <= 6'd0;
      slot_rom <= 6'd0;
      slot_tail <= 6'd0;
      measured <= 8'd0;
      candidate_valid <= 2'd0;
      candidate_fresh <= 2'd0;
      candidate_level[0] <= 3'd0;
      candidate_level[1] <= 3'd0;
      candidate_source[0] <= 5'd0;
      candidate_source[1] <= 5'd0;
      next_primary <= 6'd0;
      next_backup <= 5'd31;
    end else begin
      for (index = 0; index < 6; index = index + 1) begin
        case (slot_phase[index])
          PHASE_WAIT: begin
            if (slot_timer[index] == 3'd0) begin
              slot_phase[index] <= slot_tail[index] ? PHASE_HOLD : PHASE_UPDATE;
            end else begin
              slot_timer[index] <= slot_timer[index] - 3'd1;
            end
          end
          PHASE_COOL: begin
            if (slot_timer[index] == 3'd0) begin
              slot_phase[index] <= PHASE_FREE;
              if ((index >= 1) && (index < 4) && slot_zero[index]) begin
                measured[slot_c[index][2:0]] <= 1'b1;
              end else if ((index >= 1) && (index < 4)) begin
                projected[slot_c[index][2:0]] <= projected[slot_c[index][2:0]] + 3'd1;
              end
              if (index >= 4) begin
                if (slot_zero[index]) begin
                  candidate_fresh[index - 4] <= 1'b0;
                end else begin
                  candidate_level[index - 4] <= candidate_level[index - 4] + 3'd1;
                  if (candidate_drop[index - 4]) begin
                    candidate_valid[index - 4] <= 1'b0;
                  end
                end
              end
            end else begin
              slot_timer[index] <= slot_timer[index] - 3'd1;
            end
          end
          default: begin
          end
        endcase
      end

      if (grant) begin
        slot_batch[grant_slot] <= grant_last ? 3'd0 : grant_batch + 3'd1;
        if (grant_last) begin
          slot_phase[grant_slot] <= grant_update ? PHASE_COOL : PHASE_WAIT;
          slot_timer[grant_slot] <= grant_update ? (grant_critical ? COOL_LOAD : BACKGROUND_COOL_LOAD) : 3'd5;
        end
      end

      // the choice frees the chosen candidate and releases the others' updates
      if (decide_strobe) begin
        for (index = 0; index < 2; index = index + 1) begin
          if (slot_phase[4 + index] == PHASE_HOLD) begin
            if ((redirect && (take_primary == (index == 0))) || (column_k == 3'd7)
                || ((index == 0) && (candidate_source[0] <= {2'd0, column_k}))) begin
              slot_phase[4 + index] <= PHASE_FREE;
              candidate_valid[index] <= 1'b0;
            end else begin
              slot_phase[4 + index] <= PHASE_UPDATE;
              slot_batch[4 + index] <= 3'd0;
            end
          end
        end
      end

      // candidate draws and jobs
      for (index = 0; index < 2; index = index + 1) begin
        if (candidate_discard[index]) begin
          candidate_valid[index] <= 1'b0;
        end
        if (candidate_draw[index]) begin
          candidate_valid[index] <= 1'b1;
          candidate_fresh[index] <= 1'b1;
          candidate_level[index] <= 3'd0;
          slot_phase[4 + index] <= PHASE_UPDATE;
          slot_batch[4 + index] <= 3'd0;
          slot_c[4 + index] <= (index == 0) ? COLUMN_PRIMARY : COLUMN_BACKUP;
          slot_zero[4 + index] <= 1'b1;
          slot_write[4 + index] <= 1'b1;
          slot_rom[4 + index] <= 1'b1;
          slot_tail[4 + index] <= 1'b0;
          if (index == 0) begin
            candidate_source[0] <= primary_draw[4:0];
            slot_source[4] <= primary_draw[4:0];
          end else begin
            candidate_source[1] <= next_backup;
            slot_source[5] <= next_backup;
          end
        end
        if (candidate_project[index] || candidate_tail[index]) begin
          slot_phase[4 + index] <= PHASE_DOT;
          slot_batch[4 + index] <= 3'd0;
          slot_j[4 + index] <= candidate_level[index];
          slot_c[4 + index] <= (index == 0) ? COLUMN_PRIMARY : COLUMN_BACKUP;
          slot_zero[4 + index] <= 1'b0;
          slot_write[4 + index] <= 1'b1;
          slot_rom[4 + index] <= 1'b0;
          slot_tail[4 + index] <= candidate_tail[index];
        end
      end
      if (candidate_draw[0]) begin
        next_primary <= primary_draw + 6'd1;
      end
      if (candidate_draw[1]) begin
        next_backup <= next_backup - 5'd1;
      end

      // critical jobs: the head norm, the streamed pair, the replacement
      if (start_run) begin
        slot_phase[0] <= PHASE_UPDATE;
        slot_batch[0] <= 3'd0;
        slot_c[0] <= 4'd0;
        slot_j[0] <= 3'd0;
        for (index = 1; index < 6; index = index + 1) begin
          slot_phase[index] <= PHASE_FREE;
        end
        for (index = 0; index < 8; index = index + 1) begin
          projected[index] <= 3'd0;
        end
        measured <= 8'd1;
        candidate_valid <= 2'd0;
        next_primary <= 6'd0;
        next_backup <= 5'd31;
      end
      if (verdict_reject) begin
        slot_phase[0] <= PHASE_UPDATE;
        slot_batch[0] <= 3'd0;
        slot_j[0] <= 3'd0;
        slot_c[0] <= 4'd0;
      end
      if (grant_redirect) begin
        slot_c[0] <= chosen_column;
      end
      if (rsq_result && (column_k != 3'd7)) begin
        slot_phase[0] <= PHASE_DOT;
        slot_batch[0] <= 3'd0;
        slot_j[0] <= column_k;
        slot_c[0] <= {1'b0, column_k + 3'd1};
      end

      if (next_assign) begin
        slot_phase[1] <= PHASE_DOT;
        slot_batch[1] <= 3'd0;
        slot_j[1] <= finished_q;
        slot_c[1] <= {1'b0, finished_q + 3'd2};
        slot_zero[1] <= 1'b0;
        slot_write[1] <= 1'b1;
      end

      if (allocate_first || allocate_second) begin
        slot_phase[allocate_first ? 2 : 3] <= pick_norm ? PHASE_UPDATE : PHASE_DOT;
        slot_batch[allocate_first ? 2 : 3] <= 3'd0;
        slot_j[allocate_first ? 2 : 3] <= pick_norm ? pick : projected[pick];
        slot_c[allocate_first ? 2 : 3] <= {1'b0, pick};
        slot_zero[allocate_first ? 2 : 3] <= pick_norm;
        slot_write[allocate_first ? 2 : 3] <= 1'b1;
      end
    end
  end

  // starting norms and the regular test limit, as background jobs cool down;
  // two of them never finish in one cycle, since each takes its last grant in
  // a cycle of its own
  reg       cooled;
  reg [2:0] cooled_slot;

  always @(*) begin
    cooled = 1'b0;
    cooled_slot = 3'd1;
    for (index = 3; index >= 1; index = index - 1) begin
      if ((slot_phase[index] == PHASE_COOL) && (slot_timer[index] == 3'd0)
          && (slot_zero[index] || ({1'b0, slot_j[index]} + 4'd2 == slot_c[index]))) begin
        cooled = 1'b1;
        cooled_slot = index[2:0];
      end
    end
  end

  wire [2:0]  cooled_column = slot_c[cooled_slot][2:0];
  wire [39:0] cooled_norm = norm_sum[cooled_slot];
  wire [25:0] cooled_term = slot_zero[cooled_slot] ? cooled_norm[35:10] : start_term[cooled_column];

  always @(posedge clk) begin
    for (index = 1; index < 4; index = index + 1) begin
      if ((slot_phase[index] == PHASE_COOL) && (slot_timer[index] == 3'd0) && slot_zero[index]) begin
        start_term[slot_c[index][2:0]] <= norm_sum[index][35:10];
      end
    end
    if (cooled && (!slot_zero[cooled_slot] || (cooled_column == 3'd1))) begin
      regular_limit[cooled_column[0]] <= $signed({1'b0, cooled_norm}) - $signed(DEGENERATE_FLOOR) - $signed({15'd0, cooled_term});
    end
  end

  // critical job options and the column sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      column_k <= 3'd0;
      decided <= 1'b0;
      column_zero_replaced <= 1'b0;
      critical_paced <= 1'b0;
      critical_rom <= 1'b0;
      critical_write <= 1'b0;
      critical_norm <= 1'b0;
      critical_zero <= 1'b0;
      critical_tail <= 1'b0;
      critical_select <= 3'd0;
      critical_dest <= 3'd0;
    end else begin
      if (start_run) begin
        column_k <= 3'd0;
        decided <= 1'b0;
        column_zero_replaced <= 1'b0;
        critical_paced <= 1'b0;
        critical_rom <= 1'b0;
        critical_write <= 1'b1;
        critical_norm <= 1'b1;
        critical_zero <= 1'b1;
        critical_tail <= 1'b0;
        critical_select <= 3'd0;
        critical_dest <= 3'd0;
      end
      if (norm_check && (column_k == 3'd0)) begin
        decided <= 1'b1;
      end
      if (verdict_reject) begin
        column_zero_replaced <= 1'b1;
        critical_rom <= 1'b1;
        critical_write <= 1'b1;
      end
      if (decide_strobe) begin
        decided <= 1'b1;
        critical_tail <= 1'b0;
      end
      if (grant_redirect) begin
        critical_select <= chosen_slot;
      end
      if (rsq_result) begin
        column_k <= column_k + 3'd1;
        decided <= 1'b0;
        critical_paced <= 1'b1;
        critical_rom <= 1'b0;
        critical_write <= 1'b1;
        critical_norm <= 1'b1;
        critical_zero <= 1'b0;
        critical_tail <= (column_k != 3'd7);
        critical_select <= 3'd0;
        critical_dest <= column_k + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // issue stage: the granted batch, its operands are read in the next cycle
  reg       issue_valid;
  reg       issue_update;
  reg [2:0] issue_slot;
  reg [2:0] issue_select;
  reg [3:0] issue_v;
  reg [3:0] issue_dest;
  reg [2:0] issue_q;
  reg [2:0] issue_batch;
  reg       issue_rom;
  reg [4:0] issue_source;
  reg       issue_zero;
  reg       issue_write;
  reg       issue_norm;
  reg       issue_first;
  reg       issue_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant;
    end
  end

  always @(posedge clk) begin
    issue_update <= grant_update;
    issue_slot <= grant_slot;
    issue_select <= grant_redirect ? chosen_slot : (grant_critical ? critical_select : grant_slot);
    issue_v <= grant_redirect ? chosen_column : slot_c[grant_slot];
    issue_dest <= grant_critical ? {1'b0, critical_dest} : slot_c[grant_slot];
    issue_q <= slot_j[grant_slot];
    issue_batch <= grant_batch;
    issue_rom <= grant_critical ? (critical_rom && !grant_redirect) : slot_rom[grant_slot];
    issue_source <= slot_source[grant_slot];
    issue_zero <= grant_critical ? (critical_zero && !grant_redirect) : slot_zero[grant_slot];
    issue_write <= grant_critical ? critical_write : slot_write[grant_slot];
    issue_norm <= grant_critical && critical_norm && grant_update;
    issue_first <= (grant_batch == 3'd0);
    issue_last <= grant_last;
  end

  // operand reads: lane l takes bin L*b + l of a column
  wire [32*LANES-1:0] read_v;
  wire [32*LANES-1:0] read_q;
  wire [32*LANES-1:0] rom_v;
  wire [LANES-1:0]    lane_in_range;

  reg  [39:0] dot_sum_i [0:5];
  reg  [39:0] dot_sum_q [0:5];

  // A norm pass of a W column multiplies each entry by 2^s on the lanes, with
  // s = 11 less the column's top, and takes the product unrounded.
  wire       issue_shift = issue_update && issue_zero && !issue_rom;
  wire [3:0] issue_top = column_top[issue_v[2:0]];
  wire [15:0] shift_factor = 16'h0800 >> issue_top;

  // -p of the job, from its own rounded dot product or a candidate's
  wire [15:0] update_p_i = sat16(dot_sum_i[issue_select][39:15]);
  wire [15:0] update_p_q = sat16(dot_sum_q[issue_select][39:15]);
  wire [31:0] negative_p = {16'd0 - update_p_q, 16'd0 - update_p_i};

  // The candidates have a read multiplexer of their own beside the one of
  // the eight columns, which keeps that one a power of two wide.
  wire [5:0] read_v_index = {3'd0, issue_v[2:0]} * BATCH_COUNT[5:0] + {3'd0, issue_batch};
  wire [5:0] read_q_index = {3'd0, issue_q} * BATCH_COUNT[5:0] + {3'd0, issue_batch};
  wire [4:0] read_candidate_index = {4'd0, issue_v[0]} * BATCH_COUNT[4:0] + {2'd0, issue_batch};

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_read
      localparam [5:0] LANE_INDEX = lane;
      wire [32*8*BATCHES-1:0] reach;
      wire [32*2*BATCHES-1:0] reach_candidate;
      wire [5:0] bin_wide = {3'd0, issue_batch} * LANE_COUNT + LANE_INDEX;
      // Only the product modulo 32 indexes the twiddle table.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [9:0] rom_product = {5'd0, bin_wide[4:0]} * {5'd0, issue_source};
      /* verilator lint_on UNUSEDSIGNAL */

      for (column = 0; column < 10; column = column + 1) begin : g_column
        for (bin = 0; bin < BATCHES; bin = bin + 1) begin : g_batch
          if ((LANES * bin + lane < 32) && (column < 8)) begin : g_real
            assign reach[32*(BATCHES*column + bin) +: 32] = file_entry[32*column + LANES*bin + lane];
          end else if (column < 8) begin : g_pad
            assign reach[32*(BATCHES*column + bin) +: 32] = 32'd0;
          end else if (LANES * bin + lane < 32) begin : g_candidate
            assign reach_candidate[32*(BATCHES*(column - 8) + bin) +: 32] = file_entry[32*column + LANES*bin + lane];
          end else begin : g_candidate_pad
            assign reach_candidate[32*(BATCHES*(column - 8) + bin) +: 32] = 32'd0;
          end
        end
      end

      assign lane_in_range[lane] = (bin_wide < 6'd32);
      assign read_v[32*lane +: 32] = issue_v[3] ? reach_candidate[32*read_candidate_index +: 32] : reach[32*read_v_index +: 32];
      assign read_q[32*lane +: 32] = reach[32*read_q_index +: 32];

      csir_dft_rom u_twiddle (
        .index   (rom_product[4:0]),
        .twiddle (rom_v[32*lane +: 32])
      );
    end
  endgenerate

  // lane commands leave from registers; an update keeps only v for its preload
  reg [LANES-1:0]    preload_on;
  reg [32*LANES-1:0] preload_v;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= {LANES{1'b0}};
      lane_op <= {2*LANES{1'b0}};
      lane_a <= {32*LANES{1'b0}};
      lane_b <= {32*LANES{1'b0}};
      lane_conj <= {LANES{1'b0}};
      preload_on <= {LANES{1'b0}};
      preload_v <= {32*LANES{1'b0}};
    end else begin
      for (index = 0; index < LANES; index = index + 1) begin
        if (issue_valid) begin
          lane_valid[index] <= 1'b1;
          lane_op[2*index +: 2] <= issue_update ? OP_LOAD : OP_CLR;
          lane_conj[index] <= !issue_update;
          preload_on[index] <= issue_update && !issue_shift;
          if (!lane_in_range[index]) begin
            lane_a[32*index +: 32] <= 32'd0;
            lane_b[32*index +: 32] <= 32'd0;
            preload_v[32*index +: 32] <= 32'd0;
          end else if (issue_update) begin
            lane_a[32*index +: 32] <= issue_zero ? {16'd0, issue_shift ? shift_factor : 16'd0} : negative_p;
            lane_b[32*index +: 32] <= read_q[32*index +: 32];
            preload_v[32*index +: 32] <= issue_rom ? rom_v[32*index +: 32] : read_v[32*index +: 32];
          end else begin
            lane_a[32*index +: 32] <= issue_rom ? rom_v[32*index +: 32] : read_v[32*index +: 32];
            lane_b[32*index +: 32] <= read_q[32*index +: 32];
            preload_v[32*index +: 32] <= 32'd0;
          end
        end else begin
          lane_valid[index] <= 1'b0;
          lane_op[2*index +: 2] <= 2'd0;
          lane_a[32*index +: 32] <= 32'd0;
          lane_b[32*index +: 32] <= 32'd0;
          lane_conj[index] <= 1'b0;
          preload_on[index] <= 1'b0;
          preload_v[32*index +: 32] <= 32'd0;
        end
      end
    end
  end

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_preload
      wire [15:0] preload_i16 = preload_v[32*lane +: 16];
      wire [15:0] preload_q16 = preload_v[32*lane + 16 +: 16];

      assign lane_preload_i[40*lane +: 40] = preload_on[lane] ? ({{9{preload_i16[15]}}, preload_i16, 15'd0} | HALF_LSB15) : 40'd0;
      assign lane_preload_q[40*lane +: 40] = preload_on[lane] ? ({{9{preload_q16[15]}}, preload_q16, 15'd0} | HALF_LSB15) : 40'd0;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // result tags: stage t holds the batch decided t cycles before
  reg [7:1] tag_valid;
  reg [7:2] tag_update;
  reg [5:2] tag_shift;
  reg [6:2] tag_write;
  reg [7:2] tag_norm;
  reg [7:2] tag_first;
  reg [7:2] tag_last;
  reg [2:0] tag_slot [2:7];
  reg [3:0] tag_column [2:6];
  reg [2:0] tag_batch [2:6];

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 7'd0;
    end else begin
      tag_valid <= {tag_valid[6:1], grant};
    end
  end

  always @(posedge clk) begin
    tag_update <= {tag_update[6:2], issue_update};
    tag_shift <= {tag_shift[4:2], issue_shift};
    tag_write <= {tag_write[5:2], issue_write};
    tag_norm <= {tag_norm[6:2], issue_norm};
    tag_first <= {tag_first[6:2], issue_first};
    tag_last <= {tag_last[6:2], issue_last};
    tag_slot[2] <= issue_slot;
    tag_column[2] <= issue_dest;
    tag_batch[2] <= issue_batch;
    for (index = 3; index <= 7; index = index + 1) begin
      tag_slot[index] <= tag_slot[index-1];
    end
    for (index = 3; index <= 6; index = index + 1) begin
      tag_column[index] <= tag_column[index-1];
      tag_batch[index] <= tag_batch[index-1];
    end
  end

  // dot products: the tree sums a batch, our own adder sums the batches
  wire        dot_result = tag_valid[7] && !tag_update[7];
  wire [2:0]  dot_slot = tag_slot[7];
  wire [39:0] dot_base_i = tag_first[7] ? HALF_LSB15 : dot_sum_i[dot_slot];
  wire [39:0] dot_base_q = tag_first[7] ? HALF_LSB15 : dot_sum_q[dot_slot];
  wire [39:0] dot_next_i = dot_base_i + tree_sum_i[39:0];
  wire [39:0] dot_next_q = dot_base_q + tree_sum_q[39:0];

  always @(posedge clk) begin
    if (dot_result) begin
      dot_sum_i[dot_slot] <= dot_next_i;
      dot_sum_q[dot_slot] <= dot_next_q;
    end
  end

  // updated entries: rounded at stage 5, written and squared at stage 6
  reg  [32*LANES-1:0] update_value;
  reg  [30*LANES-1:0] square_value;
  wire [LANES-1:0]    tag_in_range;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_update
      localparam [5:0] LANE_INDEX = lane;
      wire [5:0]  bin_wide = {3'd0, tag_batch[5]} * LANE_COUNT + LANE_INDEX;
      wire [15:0] rounded_i = sat16(lane_acc_i[40*lane + 15 +: 25]);
      wire [15:0] rounded_q = sat16(lane_acc_q[40*lane + 15 +: 25]);
      // a shifted W entry is the product as it stands
      wire [15:0] updated_i = tag_shift[5] ? lane_acc_i[40*lane +: 16] : rounded_i;
      wire [15:0] updated_q = tag_shift[5] ? lane_acc_q[40*lane +: 16] : rounded_q;

      assign tag_in_range[lane] = (bin_wide < 6'd32);

      // The squarers take magnitudes of their own, so the write buses do not
      // load these registers and the squares are unsigned.
      always @(posedge clk) begin
        if (tag_valid[5] && tag_update[5]) begin
          if (tag_in_range[lane]) begin
            update_value[32*lane +: 32] <= {updated_q, updated_i};
            square_value[30*lane +: 30] <= {magnitude(updated_q), magnitude(updated_i)};
          end else begin
            update_value[32*lane +: 32] <= 32'd0;
            square_value[30*lane +: 30] <= 30'd0;
          end
        end
      end
    end
  endgenerate

  // norm on our own squarers
  reg  [29:0] square [0:2*LANES-1];
  reg  [39:0] square_total;

  always @(*) begin
    square_total = 40'd0;
    for (index = 0; index < 2 * LANES; index = index + 1) begin
      square_total = square_total + {10'd0, square[index]};
    end
  end

  wire [39:0] norm_next = (tag_first[7] ? 40'd0 : norm_sum[tag_slot[7]]) + square_total;

  always @(posedge clk) begin
    if (tag_valid[6] && tag_update[6]) begin
      for (index = 0; index < LANES; index = index + 1) begin
        square[2*index] <= square_value[30*index +: 15] * square_value[30*index +: 15];
        square[2*index+1] <= square_value[30*index + 15 +: 15] * square_value[30*index + 15 +: 15];
      end
    end
    if (tag_valid[7] && tag_update[7]) begin
      norm_sum[tag_slot[7]] <= norm_next;
    end
  end

  wire norm_complete = tag_valid[7] && tag_norm[7] && tag_last[7];

  always @(posedge clk) begin
    if (!rst_n) begin
      norm_check <= 1'b0;
      rsq_valid <= 1'b0;
      rsq_x <= 40'd0;
      rsq_armed <= 1'b0;
      rsq_timer <= 4'd0;
    end else begin
      norm_check <= norm_complete;
      rsq_valid <= norm_complete;
      rsq_x <= norm_complete ? norm_next : 40'd0;
      if (rsq_timer != 4'd0) begin
        rsq_timer <= rsq_timer - 4'd1;
      end
      if (norm_complete) begin
        rsq_armed <= 1'b1;
        rsq_timer <= 4'd12;
      end
      if (verdict_reject || rsq_result) begin
        rsq_armed <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (norm_complete) begin
      norm_value <= norm_next;
    end
  end

  // The column's last dot lands at stage 7 and the primary's a cycle later,
  // so one pair of squarers takes the column's p in the next cycle and the
  // primary's in the one after. The two squares are summed only where they
  // are tested: the column's in the cycle after, into a register, and the
  // primary's combinationally when the choice is taken.
  wire [2:0]         square_slot = decide_2 ? SLOT_PRIMARY : SLOT_CRITICAL;
  wire signed [15:0] square_p_i = sat16(dot_sum_i[square_slot][39:15]);
  wire signed [15:0] square_p_q = sat16(dot_sum_q[square_slot][39:15]);
  // p stays within +/-32767, so a square fits 30 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [31:0] square_i = square_p_i * square_p_i;
  wire signed [31:0] square_q = square_p_q * square_p_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (!rst_n || start_run) begin
      decide_1 <= 1'b0;
      decide_2 <= 1'b0;
      decide_3 <= 1'b0;
    end else begin
      decide_1 <= dot_result && (dot_slot == SLOT_CRITICAL) && tag_last[7] && critical_tail;
      decide_2 <= decide_1;
      decide_3 <= decide_2;
    end
  end

  always @(posedge clk) begin
    if (decide_1) begin
      column_square_i <= square_i[29:0];
      column_square_q <= square_q[29:0];
    end
    if (decide_2) begin
      column_regular <= $signed({11'd0, column_square_i} + {11'd0, column_square_q}) <= regular_limit[column_k[0]];
      primary_square_i <= square_i[29:0];
      primary_square_q <= square_q[29:0];
    end
  end

  // ---------------------------------------------------------------------------
  // scale: one entry a cycle, read from the bin port, multiplied by m, shifted
  // by k. The last entry waits until the next gap's work can run in it: the
  // streamed dots of the next column and of both candidates are one batch from
  // their end, the column after it has no background pair left, and, behind
  // q0, every starting norm is known.
  reg  [4:0] read_bin;
  reg  [2:0] scale_stage_column [2:5];
  reg  [4:0] scale_stage_bin [2:5];
  reg  [5:2] scale_stage_valid;
  reg  [31:0] scale_v;
  reg  [14:0] scale_m;
  reg  [4:0]  shift_less;
  reg         shift_none;
  reg  signed [31:0] product_i;
  reg  signed [31:0] product_q;
  reg  [31:0] scale_value;

  wire hold_stream = (scale_column != 3'd7) && (slot_batch[0] != LAST_BATCH);
  wire primary_waits = (slot_phase[4] == PHASE_DOT) && slot_tail[4] && (slot_batch[4] == LAST_BATCH);
  wire backup_waits = (slot_phase[5] == PHASE_DOT) && slot_tail[5] && (slot_batch[5] == LAST_BATCH);
  wire hold_candidates = (scale_column != 3'd7) && !(primary_waits && backup_waits);
  wire hold_measure = (scale_column == 3'd0) && (measured != 8'hff);
  wire [2:0] column_after = scale_column + 3'd2;
  wire hold_background = (scale_column <= 3'd5) && ((projected[column_after] != scale_column) || busy[column_after]);
  wire scale_issue = scale_active && ((scale_bin != 5'd31) || (!hold_stream && !hold_background && !hold_candidates && !hold_measure));

  always @(posedge clk) begin
    if (!rst_n) begin
      scale_active <= 1'b0;
      scale_column <= 3'd0;
      scale_bin <= 5'd0;
      scale_stage_valid <= 4'd0;
    end else begin
      if (scale_go) begin
        scale_active <= 1'b1;
        scale_column <= column_k;
        scale_bin <= 5'd1;
      end else if (scale_issue) begin
        scale_bin <= scale_bin + 5'd1;
        if (scale_bin == 5'd31) begin
          scale_active <= 1'b0;
        end
      end
      scale_stage_valid <= {scale_stage_valid[4:2], scale_issue || scale_go};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_bin <= 5'd0;
    end else if (arrival_active) begin
      read_bin <= arrival_bin;
    end else if (running) begin
      read_bin <= scale_go ? 5'd0 : scale_bin;
    end else begin
      read_bin <= q_rd_bin;
    end
  end

  // The scan ends a few cycles after the last word, long before the first
  // scale of a pass, so it can take the bin port and the column stage first.
  always @(posedge clk) begin
    if (scale_go) begin
      scale_stage_column[2] <= column_k;
    end else if (arrival_active) begin
      scale_stage_column[2] <= {arrival_half, arrival_count};
    end else begin
      scale_stage_column[2] <= scale_column;
    end
    scale_stage_bin[2] <= scale_go ? 5'd0 : scale_bin;
    scale_stage_column[3] <= scale_stage_column[2];
    scale_stage_bin[3] <= scale_stage_bin[2];
    scale_stage_column[4] <= scale_stage_column[3];
    scale_stage_bin[4] <= scale_stage_bin[3];
    scale_stage_column[5] <= scale_stage_column[4];
    scale_stage_bin[5] <= scale_stage_bin[4];
  end

  generate
    for (column = 0; column < 8; column = column + 1) begin : g_bin_port
      assign q_rd_data[32*column +: 32] = file_entry[32*column + read_bin];
    end
  endgenerate

  always @(posedge clk) begin
    scale_v <= q_rd_data[32*scale_stage_column[2] +: 32];
  end

  // arrival scan: a word waits in the queue while the one before is read
  wire arrival_last = arrival_active && (arrival_count == 2'd3);
  wire arrival_next = !arrival_active || arrival_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrival_active <= 1'b0;
      queued_valid <= 1'b0;
      arrival_read <= 1'b0;
      arrival_top_valid <= 1'b0;
    end else begin
      arrival_read <= arrival_active;
      arrival_top_valid <= arrival_read;
      if (arrival_next) begin
        arrival_active <= queued_valid || gs_w_valid;
        queued_valid <= queued_valid && gs_w_valid;
      end else if (gs_w_valid) begin
        queued_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    arrival_count <= arrival_next ? 2'd0 : arrival_count + 2'd1;
    arrival_read_first <= (arrival_bin == 5'd0);
    arrival_top_first <= arrival_read_first;
    if (arrival_next) begin
      arrival_bin <= queued_valid ? queued_bin : gs_w_bin;
      arrival_half <= queued_valid ? queued_half : gs_w_half;
    end
    if (gs_w_valid && (!arrival_next || queued_valid)) begin
      queued_bin <= gs_w_bin;
      queued_half <= gs_w_half;
    end
  end

  // Leading one of the scanned entry's larger part, held at 11 from 2^11 up.
  // W is saturated symmetrically, so no part is -2^15.
  wire [14:0] scanned = magnitude(scale_v[15:0]) | magnitude(scale_v[31:16]);
  reg  [3:0]  scanned_top;
  integer     position;

  always @(*) begin
    scanned_top = 4'd0;
    for (position = 1; position < 11; position = position + 1) begin
      if (scanned[position]) begin
        scanned_top = position[3:0];
      end
    end
    if (scanned[14:11] != 4'd0) begin
      scanned_top = 4'd11;
    end
  end

  // The first bin of a pass starts each column's top afresh.
  wire [2:0] scanned_column = scale_stage_column[3];
  wire [3:0] top_before = column_top[scanned_column];
  wire [3:0] top_next = (arrival_top_first || (scanned_top > top_before)) ? scanned_top : top_before;

  generate
    for (column = 0; column < 8; column = column + 1) begin : g_top
      localparam [2:0] TOP_COLUMN = column;
      wire      top_clk;
      reg [3:0] top_value;

      csir_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (arrival_top_valid && (scanned_column == TOP_COLUMN)),
        .SE   (scan_en),
        .GCLK (top_clk)
      );

      always @(posedge top_clk) begin
        top_value <= top_next;
      end

      assign column_top[column] = top_value;
    end
  endgenerate

  always @(posedge clk) begin
    if (rsq_result) begin
      scale_m <= rsq_m[14:0];
      shift_less <= rsq_k[4:0] - 5'd1;
      shift_none <= (rsq_k[4:0] == 5'd0);
    end
  end

  always @(posedge clk) begin
    product_i <= $signed(scale_v[15:0]) * $signed({1'b0, scale_m});
    product_q <= $signed(scale_v[31:16]) * $signed({1'b0, scale_m});
  end

  // rnd(x, s) = ((x >> (s - 1)) + 1) >> 1, so the rounding needs no adder
  // in the multiply stage
  wire signed [31:0] halved_i = product_i >>> shift_less;
  wire signed [31:0] halved_q = product_q >>> shift_less;
  wire signed [31:0] rounded_i = (halved_i + 32'sd1) >>> 1;
  wire signed [31:0] rounded_q = (halved_q + 32'sd1) >>> 1;
  wire signed [31:0] shifted_i = shift_none ? product_i : rounded_i;
  wire signed [31:0] shifted_q = shift_none ? product_q : rounded_q;

  always @(posedge clk) begin
    scale_value <= {sat16_wide(shifted_q), sat16_wide(shifted_i)};
  end

  assign scale_write = scale_stage_valid[5];
  assign scale_write_bin = scale_stage_bin[5];
  assign scale_write_column = scale_stage_column[5];

  always @(posedge clk) begin
    if (!rst_n) begin
      scale_written <= 6'd0;
      scale_active_write <= 1'b0;
      scale_column_write <= 3'd0;
    end else begin
      if (scale_stage_valid[4] && (scale_stage_bin[4] == 5'd0)) begin
        scale_active_write <= 1'b1;
        scale_column_write <= scale_stage_column[4];
        scale_written <= 6'd0;
      end else if (scale_write) begin
        scale_written <= scale_written + 6'd1;
        if (scale_write_bin == 5'd31) begin
          scale_active_write <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // column file writes: W from the port, updated entries, scaled entries
  wire       update_write = tag_valid[6] && tag_update[6] && tag_write[6];
  wire [3:0] update_column = tag_column[6];
  wire [2:0] update_batch = tag_batch[6];

  generate
    for (column = 0; column < 10; column = column + 1) begin : g_write_column
      localparam [3:0] COLUMN_INDEX = column;
      wire scale_here = (column < 8) && scale_write && (scale_write_column == COLUMN_INDEX[2:0]);
      wire update_here = update_write && (update_column == COLUMN_INDEX);
      localparam integer HALF_INT = column / 4;
      localparam [0:0] COLUMN_HALF = HALF_INT[0:0];
      wire w_here = (column < 8) && gs_w_valid && (gs_w_half == COLUMN_HALF);

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_bus
        assign write_bus[32*(LANES*column + lane) +: 32] = w_here ? gs_w_data[32*(column % 4) +: 32]
                                                          : (scale_here ? scale_value : update_value[32*lane +: 32]);
      end

      for (bin = 0; bin < 32; bin = bin + 1) begin : g_enable
        localparam integer BATCH_INT = bin / LANES;
        localparam [2:0] ENTRY_BATCH = BATCH_INT[2:0];
        localparam [4:0] ENTRY_BIN = bin;

        assign entry_write[32*column + bin] = (w_here && (gs_w_bin == ENTRY_BIN))
                                           || (update_here && (update_batch == ENTRY_BATCH))
                                           || (scale_here && (scale_write_bin == ENTRY_BIN));
      end
    end
  endgenerate

  // one pulse per replaced column, never in two cycles in a row
  reg [3:0] degenerate_pending;

  wire critical_event = verdict_reject || redirect;
  wire [3:0] degenerate_events = {3'd0, critical_event};

  always @(posedge clk) begin
    if (!rst_n || start_run) begin
      degenerate_pending <= 4'd0;
      degenerate <= 1'b0;
    end else begin
      degenerate <= (degenerate_pending != 4'd0) && !degenerate;
      degenerate_pending <= degenerate_pending + degenerate_events - {3'd0, (degenerate_pending != 4'd0) && !degenerate};
    end
  end

  // ---------------------------------------------------------------------------
  // run, q count and gap: from the write of the last entry of one column to
  // the write of the first entry of the next
  reg [7:0] gap;
  reg       gap_counting;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      q_count <= 4'd0;
      gap <= 8'd0;
      gap_counting <= 1'b0;
      gap_max <= 8'd0;
    end else begin
      done <= 1'b0;
      if (start_run) begin
        running <= 1'b1;
        q_count <= 4'd0;
        gap_max <= 8'd0;
        gap_counting <= 1'b0;
      end
      if (gap_counting && (gap != 8'd255)) begin
        gap <= gap + 8'd1;
      end
      if (scale_write && (scale_write_bin == 5'd0) && gap_counting) begin
        gap_counting <= 1'b0;
        if (gap > gap_max) begin
          gap_max <= gap;
        end
      end
      if (last_scale_write) begin
        q_count <= q_count + 4'd1;
        gap_counting <= 1'b1;
        gap <= 8'd1;
        if (finished_q == 3'd7) begin
          running <= 1'b0;
          done <= 1'b1;
          gap_counting <= 1'b0;
        end
      end
    end
  end

endmodule
