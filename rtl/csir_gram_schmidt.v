// Modified Gram-Schmidt of the subspace product W in a register file of all
// eight columns, which the subspace engine fills and the reference transform
// reads. As soon as q_j is written, the later columns are projected off it in
// the background, so only the dependent tail of a column (its last dot and
// update, the norm on our own squarers, the reciprocal square root and the
// scale) lies between two columns. The lanes take one self-contained batch a
// cycle from four job slots (critical column, next column, two background
// pairs), and the dot products are summed outside the lanes so that batches
// of different jobs can interleave. The scale writes one entry a cycle and
// holds its last entry until the work that the next gap depends on is done.
// A column whose norm is low enough in the background is certain to be
// degenerate, so its first candidate F[:,c] takes its place right away and is
// projected in the background too.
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
  output wire [2*LANES-1:0]  lane_pshift,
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
  localparam [5:0] BATCH_COUNT = BATCHES[5:0];
  localparam [5:0] LANE_COUNT = LANES[5:0];

  // A column that was just updated is read again no sooner than six decisions
  // after the update of the same batch, so a short column waits a little.
  localparam integer COOL_INT = (7 - BATCHES > 1) ? (7 - BATCHES) : 1;
  localparam integer COOL_LOAD_INT = COOL_INT - 1;
  localparam [2:0] COOL_LOAD = COOL_LOAD_INT[2:0];

  // A background pair keeps its column until its norm is summed.
  localparam [2:0] BACKGROUND_COOL_LOAD = 3'd7;

  localparam [1:0] OP_LOAD = 2'd2;
  localparam [1:0] OP_CLR = 2'd1;

  localparam [2:0] PHASE_FREE = 3'd0;
  localparam [2:0] PHASE_DOT = 3'd1;
  localparam [2:0] PHASE_WAIT = 3'd2;
  localparam [2:0] PHASE_UPDATE = 3'd3;
  localparam [2:0] PHASE_COOL = 3'd4;

  // job slots
  localparam [1:0] SLOT_CRITICAL = 2'd0;
  localparam [1:0] SLOT_NEXT = 2'd1;

  localparam [39:0] HALF_LSB15 = 40'h0000004000;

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

  // ---------------------------------------------------------------------------
  // run control
  reg       running;
  reg [3:0] q_count;

  wire start_run = start && !running;

  // ---------------------------------------------------------------------------
  // column file, entry (c, n) at file_entry[32c + n], each with its own clock gate
  wire [31:0] file_entry [0:255];
  wire [255:0] entry_write;
  wire [32*8*LANES-1:0] write_bus;

  generate
    for (column = 0; column < 8; column = column + 1) begin : g_column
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
  // job slots: critical column (0), next column (1), background pairs (2, 3)
  reg [2:0] slot_phase [0:3];
  reg [2:0] slot_batch [0:3];
  reg [2:0] slot_timer [0:3];
  reg [2:0] slot_j [0:3];
  reg [2:0] slot_c [0:3];

  // critical job options
  reg       critical_paced;
  reg       critical_rom;
  reg [4:0] critical_source;
  reg       critical_write;
  reg       critical_norm;
  reg       critical_zero;

  // background pair options
  reg [3:0] slot_rom;
  reg [3:0] slot_small;
  reg [39:0] norm_sum [0:3];

  // Each later projection adds at most 4.71 to the length of a column shorter
  // than 128: 0.71 |q| 2^-15 from the rounding of p and 4 from the 32 rounded
  // entries, with |q|^2 below 2^31 for every normalized column. A column with
  // r projections still to come whose norm is below (128 - 4.72 r)^2 therefore
  // ends below 2^14, and the bound is taken from that.
  function [13:0] certain_floor;
    input [2:0] remaining;
    begin
      case (remaining)
        3'd1: certain_floor = 14'd15197;
        3'd2: certain_floor = 14'd14056;
        3'd3: certain_floor = 14'd12959;
        3'd4: certain_floor = 14'd11907;
        3'd5: certain_floor = 14'd10899;
        default: certain_floor = 14'd9936;
      endcase
    end
  endfunction

  always @(*) begin
    slot_small[0] = 1'b0;
    for (index = 1; index < 4; index = index + 1) begin
      slot_small[index] = (norm_sum[index][39:14] == 26'd0) && (norm_sum[index][13:0] < certain_floor(slot_c[index] - slot_j[index] - 3'd1));
    end
  end

  // projections done per column by the next and background slots, and the
  // columns that carry their first candidate instead of W
  reg [2:0] projected [0:7];
  reg [7:0] replaced;

  reg [7:0] busy;

  always @(*) begin
    busy = 8'd0;
    for (index = 1; index < 4; index = index + 1) begin
      if (slot_phase[index] != PHASE_FREE) begin
        busy[slot_c[index]] = 1'b1;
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

  // The critical dot of a column streams behind the scale of the column before.
  wire [2:0] critical_j = slot_j[0];
  wire [2:0] critical_c = slot_c[0];
  wire [5:0] batch_end_wide = ({3'd0, slot_batch[0]} + 6'd1) * LANE_COUNT;
  wire [5:0] batch_end = (batch_end_wide > 6'd32) ? 6'd32 : batch_end_wide;
  wire       batch_written = (q_count > {1'b0, critical_j}) || (scale_active_write && (scale_column_write == critical_j) && (scale_count >= batch_end));
  wire       critical_column_ready = (projected[critical_c] == critical_j) && !busy[critical_c];

  wire [3:0] update_request;
  wire [3:0] dot_request;

  assign update_request[0] = (slot_phase[0] == PHASE_UPDATE);
  assign dot_request[0] = (slot_phase[0] == PHASE_DOT) && (!critical_paced || (batch_written && critical_column_ready));

  generate
    for (lane = 1; lane < 4; lane = lane + 1) begin : g_request
      assign update_request[lane] = (slot_phase[lane] == PHASE_UPDATE);
      assign dot_request[lane] = (slot_phase[lane] == PHASE_DOT);
    end
  endgenerate

  // background order: the lower column first
  wire background_swap = (slot_c[3] < slot_c[2]);
  wire [1:0] background_first = background_swap ? 2'd3 : 2'd2;
  wire [1:0] background_second = background_swap ? 2'd2 : 2'd3;

  reg       grant;
  reg       grant_update;
  reg [1:0] grant_slot;

  always @(*) begin
    grant = running;
    grant_update = 1'b0;
    grant_slot = 2'd0;
    if (update_request[0]) begin
      grant_update = 1'b1;
      grant_slot = SLOT_CRITICAL;
    end else if (dot_request[0]) begin
      grant_slot = SLOT_CRITICAL;
    end else if (update_request[1]) begin
      grant_update = 1'b1;
      grant_slot = SLOT_NEXT;
    end else if (dot_request[1]) begin
      grant_slot = SLOT_NEXT;
    end else if (update_request[background_first]) begin
      grant_update = 1'b1;
      grant_slot = background_first;
    end else if (update_request[background_second]) begin
      grant_update = 1'b1;
      grant_slot = background_second;
    end else if (dot_request[background_first]) begin
      grant_slot = background_first;
    end else if (dot_request[background_second]) begin
      grant_slot = background_second;
    end else begin
      grant = 1'b0;
    end
  end

  wire       grant_critical = grant && (grant_slot == SLOT_CRITICAL);
  wire [2:0] grant_batch = slot_batch[grant_slot];
  wire       grant_last = (grant_batch == LAST_BATCH);

  // ---------------------------------------------------------------------------
  // critical column control
  localparam [1:0] MODE_IDLE = 2'd0;
  localparam [1:0] MODE_COLUMN = 2'd1;
  localparam [1:0] MODE_REPLACE = 2'd2;

  reg [1:0] mode;
  reg [2:0] column_k;
  reg [4:0] attempt;
  reg       norm_check;
  reg [39:14] norm_value;
  reg       rsq_armed;
  reg [3:0] rsq_timer;

  // A norm at or above the floor is taken. A replacement candidate needs 2^28,
  // and the last candidate is taken whatever its norm.
  wire candidate = (mode == MODE_REPLACE) || replaced[column_k];
  wire norm_accept = candidate ? ((norm_value[39:28] != 12'd0) || (attempt == 5'd31)) : (norm_value != 26'd0);
  wire verdict_reject = norm_check && !norm_accept;
  wire rsq_result = rsq_armed && (rsq_timer == 4'd0);
  wire scale_go = rsq_armed && (rsq_timer == 4'd1);
  wire [4:0] next_attempt = candidate ? attempt + 5'd1 : 5'd0;
  wire [4:0] replace_source = {2'd0, column_k} + next_attempt;
  wire       chain_next = (mode == MODE_REPLACE) && (slot_phase[0] == PHASE_COOL) && (slot_timer[0] == 3'd0)
                        && ((slot_j[0] + 3'd1) < column_k);

  // the next slot takes pair (j, j + 2) when q_j is complete
  wire last_scale_write = scale_write && (scale_write_bin == 5'd31);
  wire [2:0] finished_q = scale_write_column;
  wire next_assign = last_scale_write && (finished_q <= 3'd5);

  // background allocation, the lowest eligible column
  reg [7:0] eligible;
  reg [2:0] pick;
  reg       pick_valid;

  always @(*) begin
    // Pair (c - 2, c) belongs to the next slot, unless a candidate has to
    // catch up after that slot has passed the column.
    eligible = 8'd0;
    for (index = 2; index < 8; index = index + 1) begin
      if ((({1'b0, projected[index]} + 4'd3 <= index[3:0]) || (({1'b0, projected[index]} + 4'd2 == index[3:0]) && (q_count + 4'd1 >= index[3:0])))
          && ({1'b0, projected[index]} < q_count) && !busy[index]) begin
        eligible[index] = 1'b1;
      end
    end
    pick = 3'd0;
    pick_valid = 1'b0;
    for (index = 7; index >= 2; index = index - 1) begin
      if (eligible[index]) begin
        pick = index[2:0];
        pick_valid = 1'b1;
      end
    end
  end

  wire allocate_first = running && pick_valid && (slot_phase[2] == PHASE_FREE);
  wire allocate_second = running && pick_valid && !allocate_first && (slot_phase[3] == PHASE_FREE);

  // slot phases
  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 0; index < 4; index = index + 1) begin
        slot_phase[index] <= PHASE_FREE;
        slot_batch[index] <= 3'd0;
        slot_timer[index] <= 3'd0;
        slot_j[index] <= 3'd0;
        slot_c[index] <= 3'd0;
      end
      for (index = 0; index < 8; index = index + 1) begin
        projected[index] <= 3'd0;
      end
      replaced <= 8'd0;
      slot_rom <= 4'd0;
    end else begin
      for (index = 0; index < 4; index = index + 1) begin
        case (slot_phase[index])
          PHASE_WAIT: begin
            if (slot_timer[index] == 3'd0) begin
              slot_phase[index] <= PHASE_UPDATE;
            end else begin
              slot_timer[index] <= slot_timer[index] - 3'd1;
            end
          end
          PHASE_COOL: begin
            if (slot_timer[index] == 3'd0) begin
              slot_phase[index] <= PHASE_FREE;
              if ((index != 0) && slot_small[index] && !replaced[slot_c[index]]) begin
                projected[slot_c[index]] <= 3'd0;
                replaced[slot_c[index]] <= 1'b1;
              end else if (index != 0) begin
                projected[slot_c[index]] <= projected[slot_c[index]] + 3'd1;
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

      // critical jobs: the head norm, the streamed pair, and replacement chains
      if (start_run) begin
        slot_phase[0] <= PHASE_UPDATE;
        slot_batch[0] <= 3'd0;
        slot_c[0] <= 3'd0;
        slot_j[0] <= 3'd0;
        for (index = 1; index < 4; index = index + 1) begin
          slot_phase[index] <= PHASE_FREE;
        end
        for (index = 0; index < 8; index = index + 1) begin
          projected[index] <= 3'd0;
        end
        replaced <= 8'd0;
      end
      if (verdict_reject) begin
        slot_phase[0] <= (column_k == 3'd0) ? PHASE_UPDATE : PHASE_DOT;
        slot_batch[0] <= 3'd0;
        slot_j[0] <= 3'd0;
        slot_c[0] <= column_k;
      end
      if (chain_next) begin
        slot_phase[0] <= PHASE_DOT;
        slot_batch[0] <= 3'd0;
        slot_j[0] <= slot_j[0] + 3'd1;
      end
      if (rsq_result && (column_k != 3'd7)) begin
        slot_phase[0] <= PHASE_DOT;
        slot_batch[0] <= 3'd0;
        slot_j[0] <= column_k;
        slot_c[0] <= column_k + 3'd1;
      end

      if (next_assign) begin
        slot_phase[1] <= PHASE_DOT;
        slot_batch[1] <= 3'd0;
        slot_j[1] <= finished_q;
        slot_c[1] <= finished_q + 3'd2;
        slot_rom[1] <= replaced[finished_q + 3'd2] && (projected[finished_q + 3'd2] == 3'd0);
      end

      if (allocate_first || allocate_second) begin
        slot_phase[allocate_first ? 2 : 3] <= PHASE_DOT;
        slot_batch[allocate_first ? 2 : 3] <= 3'd0;
        slot_j[allocate_first ? 2 : 3] <= projected[pick];
        slot_c[allocate_first ? 2 : 3] <= pick;
        slot_rom[allocate_first ? 2 : 3] <= replaced[pick] && (projected[pick] == 3'd0);
      end
    end
  end

  // critical job options and the column sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      column_k <= 3'd0;
      attempt <= 5'd0;
      critical_paced <= 1'b0;
      critical_rom <= 1'b0;
      critical_source <= 5'd0;
      critical_write <= 1'b0;
      critical_norm <= 1'b0;
      critical_zero <= 1'b0;
    end else begin
      if (start_run) begin
        mode <= MODE_COLUMN;
        column_k <= 3'd0;
        attempt <= 5'd0;
        critical_paced <= 1'b0;
        critical_rom <= 1'b0;
        critical_write <= 1'b0;
        critical_norm <= 1'b1;
        critical_zero <= 1'b1;
      end
      if (verdict_reject) begin
        mode <= MODE_REPLACE;
        attempt <= next_attempt;
        critical_paced <= 1'b0;
        critical_rom <= 1'b1;
        critical_source <= replace_source;
        critical_write <= 1'b1;
        critical_norm <= (column_k <= 3'd1);
        critical_zero <= (column_k == 3'd0);
      end
      if (chain_next) begin
        critical_rom <= 1'b0;
        critical_norm <= ((slot_j[0] + 3'd2) == column_k);
      end
      if (rsq_result) begin
        mode <= (column_k == 3'd7) ? MODE_IDLE : MODE_COLUMN;
        column_k <= column_k + 3'd1;
        attempt <= 5'd0;
        critical_paced <= 1'b1;
        critical_rom <= 1'b0;
        critical_write <= 1'b1;
        critical_norm <= 1'b1;
        critical_zero <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // issue stage: the granted batch, its operands are read in the next cycle
  reg       issue_valid;
  reg       issue_update;
  reg [1:0] issue_slot;
  reg [2:0] issue_v;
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
    issue_v <= slot_c[grant_slot];
    issue_q <= slot_j[grant_slot];
    issue_batch <= grant_batch;
    issue_rom <= grant_critical ? critical_rom : slot_rom[grant_slot];
    issue_source <= grant_critical ? critical_source : {2'd0, slot_c[grant_slot]};
    issue_zero <= grant_critical && critical_zero;
    issue_write <= !grant_critical || critical_write;
    issue_norm <= grant_critical && critical_norm && grant_update;
    issue_first <= (grant_batch == 3'd0);
    issue_last <= grant_last;
  end

  // operand reads: lane l takes bin L*b + l of a column
  wire [32*LANES-1:0] read_v;
  wire [32*LANES-1:0] read_q;
  wire [32*LANES-1:0] rom_v;
  wire [LANES-1:0]    lane_in_range;

  reg  [39:0] dot_sum_i [0:3];
  reg  [39:0] dot_sum_q [0:3];

  // -p of the slot, from its rounded dot product
  wire [15:0] update_p_i = sat16(dot_sum_i[issue_slot][39:15]);
  wire [15:0] update_p_q = sat16(dot_sum_q[issue_slot][39:15]);
  wire [31:0] negative_p = {16'd0 - update_p_q, 16'd0 - update_p_i};

  wire [5:0] read_v_index = {3'd0, issue_v} * BATCH_COUNT + {3'd0, issue_batch};
  wire [5:0] read_q_index = {3'd0, issue_q} * BATCH_COUNT + {3'd0, issue_batch};

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_read
      localparam [5:0] LANE_INDEX = lane;
      wire [32*8*BATCHES-1:0] reach;
      wire [5:0] bin_wide = {3'd0, issue_batch} * LANE_COUNT + LANE_INDEX;
      // Only the product modulo 32 indexes the twiddle table.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [9:0] rom_product = {5'd0, bin_wide[4:0]} * {5'd0, issue_source};
      /* verilator lint_on UNUSEDSIGNAL */

      for (column = 0; column < 8; column = column + 1) begin : g_column
        for (bin = 0; bin < BATCHES; bin = bin + 1) begin : g_batch
          if (LANES * bin + lane < 32) begin : g_real
            assign reach[32*(BATCHES*column + bin) +: 32] = file_entry[32*column + LANES*bin + lane];
          end else begin : g_pad
            assign reach[32*(BATCHES*column + bin) +: 32] = 32'd0;
          end
        end
      end

      assign lane_in_range[lane] = (bin_wide < 6'd32);
      assign read_v[32*lane +: 32] = reach[32*read_v_index +: 32];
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
          preload_on[index] <= issue_update;
          if (!lane_in_range[index]) begin
            lane_a[32*index +: 32] <= 32'd0;
            lane_b[32*index +: 32] <= 32'd0;
            preload_v[32*index +: 32] <= 32'd0;
          end else if (issue_update) begin
            lane_a[32*index +: 32] <= issue_zero ? 32'd0 : negative_p;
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

  assign lane_pshift = {2*LANES{1'b0}};

  // ---------------------------------------------------------------------------
  // result tags: stage t holds the batch decided t cycles before
  reg [7:1] tag_valid;
  reg [7:2] tag_update;
  reg [6:2] tag_write;
  reg [7:2] tag_norm;
  reg [7:2] tag_first;
  reg [7:2] tag_last;
  reg [1:0] tag_slot [2:7];
  reg [2:0] tag_column [2:6];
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
    tag_write <= {tag_write[5:2], issue_write};
    tag_norm <= {tag_norm[6:2], issue_norm};
    tag_first <= {tag_first[6:2], issue_first};
    tag_last <= {tag_last[6:2], issue_last};
    tag_slot[2] <= issue_slot;
    tag_column[2] <= issue_v;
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
  wire [1:0]  dot_slot = tag_slot[7];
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

  function [14:0] magnitude;
    input [15:0] value;
    begin
      magnitude = value[15] ? (15'd0 - value[14:0]) : value[14:0];
    end
  endfunction

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_update
      localparam [5:0] LANE_INDEX = lane;
      wire [5:0]  bin_wide = {3'd0, tag_batch[5]} * LANE_COUNT + LANE_INDEX;
      wire [15:0] rounded_i = sat16(lane_acc_i[40*lane + 15 +: 25]);
      wire [15:0] rounded_q = sat16(lane_acc_q[40*lane + 15 +: 25]);

      assign tag_in_range[lane] = (bin_wide < 6'd32);

      // The squarers take magnitudes of their own, so the write buses do not
      // load these registers and the squares are unsigned.
      always @(posedge clk) begin
        if (tag_valid[5] && tag_update[5]) begin
          if (tag_in_range[lane]) begin
            update_value[32*lane +: 32] <= {rounded_q, rounded_i};
            square_value[30*lane +: 30] <= {magnitude(rounded_q), magnitude(rounded_i)};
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
      norm_value <= norm_next[39:14];
    end
  end

  // ---------------------------------------------------------------------------
  // scale: one entry a cycle, read from the bin port, multiplied by m, shifted
  // by k. The last entry waits until the next gap's work can run in it: the
  // streamed dot of the next column is one batch from its end, and the column
  // after it has no background pair left.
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
  wire [2:0] column_after = scale_column + 3'd2;
  wire hold_background = (scale_column <= 3'd5) && ((projected[column_after] != scale_column) || busy[column_after]);
  wire scale_issue = scale_active && ((scale_bin != 5'd31) || (!hold_stream && !hold_background));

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
    end else if (running) begin
      read_bin <= scale_go ? 5'd0 : scale_bin;
    end else begin
      read_bin <= q_rd_bin;
    end
  end

  always @(posedge clk) begin
    scale_stage_column[2] <= scale_go ? column_k : scale_column;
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
  wire [2:0] update_column = tag_column[6];
  wire [2:0] update_batch = tag_batch[6];

  generate
    for (column = 0; column < 8; column = column + 1) begin : g_write_column
      wire scale_here = scale_write && (scale_write_column == column);
      wire update_here = update_write && (update_column == column);
      localparam integer HALF_INT = column / 4;
      localparam [0:0] COLUMN_HALF = HALF_INT[0:0];
      wire w_here = gs_w_valid && (gs_w_half == COLUMN_HALF);

      for (lane = 0; lane < LANES; lane = lane + 1) begin : g_bus
        assign write_bus[32*(LANES*column + lane) +: 32] = gs_w_valid ? gs_w_data[32*(column % 4) +: 32]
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
  reg       early_event;

  always @(*) begin
    early_event = 1'b0;
    for (index = 1; index < 4; index = index + 1) begin
      if ((slot_phase[index] == PHASE_COOL) && (slot_timer[index] == 3'd0) && slot_small[index] && !replaced[slot_c[index]]) begin
        early_event = 1'b1;
      end
    end
  end

  wire critical_event = verdict_reject && (mode == MODE_COLUMN) && !replaced[column_k];
  wire [3:0] degenerate_events = {3'd0, early_event} + {3'd0, critical_event};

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
