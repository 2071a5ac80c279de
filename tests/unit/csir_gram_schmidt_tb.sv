// Gram-Schmidt engine on real lanes, adder tree and reciprocal square root, checked bit-exactly against the model
`timescale 1ns/1ps
module csir_gram_schmidt_tb;

  parameter LANES = 4;
  localparam MAX_VECTORS = 16;
  localparam GAP_LIMIT = 40;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  reg          start = 1'b0;
  wire         done;
  wire         degenerate;
  wire [7:0]   gap_max;

  reg          gs_w_valid = 1'b0;
  reg  [4:0]   gs_w_bin = 5'd0;
  reg          gs_w_half = 1'b0;
  reg  [127:0] gs_w_data = 128'd0;
  reg  [4:0]   q_rd_bin = 5'd0;
  wire [255:0] q_rd_data;

  wire [LANES-1:0]    lane_valid;
  wire [2*LANES-1:0]  lane_op;
  wire [32*LANES-1:0] lane_a;
  wire [32*LANES-1:0] lane_b;
  wire [LANES-1:0]    lane_conj;
  wire [40*LANES-1:0] lane_preload_i;
  wire [40*LANES-1:0] lane_preload_q;
  wire [40*LANES-1:0] lane_acc_i;
  wire [40*LANES-1:0] lane_acc_q;
  wire [42:0]         tree_sum_i;
  wire [42:0]         tree_sum_q;
  wire                rsq_valid;
  wire [39:0]         rsq_x;
  wire                rsq_out_valid;
  wire [15:0]         rsq_m;
  wire [5:0]          rsq_k;
  wire                rsq_zero;

  csir_gram_schmidt #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .degenerate     (degenerate),
    .gap_max        (gap_max),
    .gs_w_valid     (gs_w_valid),
    .gs_w_bin       (gs_w_bin),
    .gs_w_half      (gs_w_half),
    .gs_w_data      (gs_w_data),
    .q_rd_bin       (q_rd_bin),
    .q_rd_data      (q_rd_data),
    .lane_valid     (lane_valid),
    .lane_op        (lane_op),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_conj      (lane_conj),
    .lane_preload_i (lane_preload_i),
    .lane_preload_q (lane_preload_q),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (tree_sum_i),
    .tree_sum_q     (tree_sum_q),
    .rsq_valid      (rsq_valid),
    .rsq_x          (rsq_x),
    .rsq_out_valid  (rsq_out_valid),
    .rsq_m          (rsq_m),
    .rsq_k          (rsq_k),
    .rsq_zero       (rsq_zero)
  );

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      csir_mac_lane u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (lane_valid[lane]),
        .op        (lane_op[2*lane +: 2]),
        .a         (lane_a[32*lane +: 32]),
        .b         (lane_b[32*lane +: 32]),
        .conj_b    (lane_conj[lane]),
        .preload_i (lane_preload_i[40*lane +: 40]),
        .preload_q (lane_preload_q[40*lane +: 40]),
        .acc_i     (lane_acc_i[40*lane +: 40]),
        .acc_q     (lane_acc_q[40*lane +: 40])
      );
    end
  endgenerate

  csir_adder_tree #(.LANES(LANES)) u_tree (
    .clk   (clk),
    .acc_i (lane_acc_i),
    .acc_q (lane_acc_q),
    .sum_i (tree_sum_i),
    .sum_q (tree_sum_q)
  );

  // The unit is shared: between runs the bench feeds it requests of its own, so
  // that their results reach the engine while it is idle.
  reg        foreign_valid = 1'b0;
  reg [39:0] foreign_x = 40'd0;

  csir_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (rsq_valid || foreign_valid),
    .x         (rsq_x | foreign_x),
    .out_valid (rsq_out_valid),
    .m         (rsq_m),
    .k         (rsq_k),
    .zero      (rsq_zero)
  );

  // vectors
  reg [31:0]  params [0:MAX_VECTORS];
  reg [127:0] w_rows [0:64*MAX_VECTORS-1];
  reg [127:0] q_rows [0:64*MAX_VECTORS-1];

  int errors = 0;
  int checks = 0;
  bit busy = 1'b0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Column writes inside the engine: the gap runs from the write of the last
  // entry of q(k-1) to the write of the first entry of q(k).
  int writes [0:7];
  int first_write [0:7];
  int last_write [0:7];
  int degenerate_pulses = 0;
  int last_pulse = -10;
  bit finished = 1'b0;
  int done_cycle = 0;
  int start_cycle = 0;

  // candidate draws and drops, the drops by the column that the candidate
  // waits for, 8 after the last choice
  int draws [0:1];
  int late_draws = 0;
  int drops [0:1];
  int column_drops [0:8];
  bit past_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n && busy && dut.scale_write) begin
      automatic int column = dut.scale_write_column;
      if (dut.scale_write_bin != writes[column]) begin
        errors++;
        $display("FAIL: q%0d entry %0d written as entry %0d", column, dut.scale_write_bin, writes[column]);
      end
      if (writes[column] == 0) begin
        first_write[column] = cycle;
      end
      last_write[column] = cycle;
      writes[column]++;
    end
    if (rst_n && busy && dut.rsq_result && !rsq_out_valid) begin
      errors++;
      $display("FAIL: the engine took a reciprocal square root that was not there at %0t", $time);
    end
    if (rst_n && busy && degenerate) begin
      if (cycle - last_pulse < 2) begin
        errors++;
        $display("FAIL: degenerate pulses closer than two cycles");
      end
      last_pulse = cycle;
      degenerate_pulses++;
    end
    if (done) begin
      finished <= 1'b1;
      done_cycle <= cycle;
    end
  end

  // Drops are counted where the engine clears a candidate under its floor,
  // as the candidate's projection cools down. Once a column is decided, its
  // candidates wait for the next column. The column counter wraps after the
  // last reciprocal square root result, so what follows is counted apart.
  always @(posedge clk) begin
    if (rst_n && busy) begin
      automatic int target = past_last ? 8 : dut.column_k + dut.decided;
      for (int index = 0; index < 2; index++) begin
        if (dut.candidate_draw[index]) begin
          draws[index]++;
          if (target == 8) begin
            late_draws++;
          end
        end
        if ((dut.slot_phase[dut.SLOT_PRIMARY + index] == dut.PHASE_COOL) && (dut.slot_timer[dut.SLOT_PRIMARY + index] == 3'd0)
            && !dut.slot_zero[dut.SLOT_PRIMARY + index] && dut.candidate_drop[index]) begin
          drops[index]++;
          column_drops[target]++;
        end
      end
      if (dut.rsq_result && (dut.column_k == 3'd7)) begin
        past_last = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !busy) begin
      if ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0)
          || (lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0)) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
    end
  end

  // W changes on the falling edge: Verilator lets a gated register see a
  // value that the bench drives on the same rising edge. The words come in
  // pairs eight cycles apart, as fast as the engine scans them; the subspace
  // engine sends one word or two in a row every 32 cycles.
  task automatic load_w(input int vector, input int flip, input bit quick);
    for (int r = 0; r < 64; r++) begin
      @(negedge clk);
      gs_w_valid <= 1'b1;
      gs_w_bin <= r[5:1];
      gs_w_half <= r[0];
      gs_w_data <= w_rows[64*vector + r];
      if ((flip == vector) && (r == 21)) begin
        gs_w_data[70] <= !w_rows[64*vector + r][70];
        $display("corrupting W row 21 of vector %0d", vector);
      end
      if (r[0]) begin
        @(negedge clk);
        gs_w_valid <= 1'b0;
        gs_w_bin <= 5'd0;
        gs_w_half <= 1'b0;
        gs_w_data <= 128'd0;
        if (!(quick && (r == 63))) begin
          repeat (5) @(negedge clk);
        end
      end
    end
    if (!quick) begin
      @(posedge clk);
    end
  endtask

  // The scan holds two words, and it must be over before the first scale
  // of a pass takes the bin port. The engine relies on a column's last entry
  // being scanned before the column's norm pass issues, which a pass that
  // starts in the cycle after the last word puts to the test.
  int scan_overlap = 0;
  bit [7:0] scan_pending;

  always @(*) begin
    for (int c = 0; c < 8; c++) begin
      scan_pending[c] = (dut.arrival_active && (dut.arrival_half == c / 4) && (dut.arrival_count <= c % 4))
                        || (dut.queued_valid && (dut.queued_half == c / 4))
                        || (dut.arrival_read && (dut.scale_stage_column[2] == c))
                        || (dut.arrival_top_valid && (dut.scale_stage_column[3] == c));
    end
  end

  always @(posedge clk) begin
    if (rst_n && busy && (scan_pending != 8'd0)) begin
      scan_overlap++;
    end
    if (rst_n && dut.issue_valid && dut.issue_shift && scan_pending[dut.issue_v[2:0]]) begin
      errors++;
      $display("FAIL: the norm pass of column %0d issues while its half is still scanned at %0t", dut.issue_v, $time);
    end
    if (rst_n && gs_w_valid && dut.arrival_active && !dut.arrival_last && dut.queued_valid) begin
      errors++;
      $display("FAIL: a W word arrives while two wait for the scan at %0t", $time);
    end
    if (rst_n && dut.scale_go && (dut.arrival_active || dut.arrival_read || dut.arrival_top_valid)) begin
      errors++;
      $display("FAIL: the scale starts while the arrival scan runs at %0t", $time);
    end
  end

  // Q through the read port, bins in a scrambled order, data one cycle after the bin
  task automatic check_q(input int vector, output int entry_errors);
    entry_errors = 0;
    for (int step = 0; step < 32; step++) begin
      automatic int n = (step * 13 + vector) % 32;
      q_rd_bin <= n[4:0];
      @(posedge clk);
      #0.1;
      for (int k = 0; k < 8; k++) begin
        automatic logic [31:0] expected = q_rows[64*vector + 2*n + k / 4][32*(k % 4) +: 32];
        checks++;
        if (q_rd_data[32*k +: 32] !== expected) begin
          errors++;
          entry_errors++;
          if (entry_errors <= 4) begin
            $display("FAIL: vector %0d q%0d[%0d] = %h, expected %h", vector, k, n, q_rd_data[32*k +: 32], expected);
          end
        end
      end
    end
  endtask

  // settings from plusargs, and the longest pass over all folders
  int flip;
  bit pass_bounded;
  int pass_limit;
  int total = 0;
  int longest_pass = 0;
  string longest_name;

  // Every fourth vector of a folder with quick starts begins its pass in the
  // cycle after its last W word.
  task automatic run_folder(input string folder, input bit quick_starts);
    int count;
    int entry_errors;
    int gap;
    int largest;
    int pass_cycles;
    bit [7:0] replaced;
    bit quick;

    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/w.hex"}, w_rows);
    $readmemh({folder, "/q.hex"}, q_rows);
    count = params[0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end
    $display("cases %s: %0d vectors", folder, count);

    for (int vector = 0; vector < count; vector++) begin
      replaced = params[vector + 1][7:0];
      quick = quick_starts && ((vector % 4) == 0);
      scan_overlap = 0;
      for (int k = 0; k < 8; k++) begin
        writes[k] = 0;
      end
      for (int k = 0; k < 9; k++) begin
        column_drops[k] = 0;
      end
      degenerate_pulses = 0;
      draws[0] = 0;
      draws[1] = 0;
      drops[0] = 0;
      drops[1] = 0;
      late_draws = 0;
      past_last = 1'b0;
      finished <= 1'b0;
      load_w(vector, flip, quick);
      if (quick) begin
        // on the falling edge after the last word, so the pass starts in the
        // next cycle
        start <= 1'b1;
        busy <= 1'b1;
        start_cycle = cycle - 1;
      end else begin
        for (int request = 0; request < 5 + vector; request++) begin
          foreign_valid <= 1'b1;
          foreign_x <= 40'd12345 * (request + 1);
          @(posedge clk);
        end
        foreign_valid <= 1'b0;
        foreign_x <= 40'd0;
        repeat (6) @(posedge clk);
        @(posedge clk);
        start <= 1'b1;
        busy <= 1'b1;
        start_cycle = cycle;
      end
      @(posedge clk);
      start <= 1'b0;
      do begin
        @(posedge clk);
        if (cycle - start_cycle > 40000) begin
          $fatal(1, "FAIL: vector %0d never finished", vector);
        end
      end while (!finished);
      busy <= 1'b0;
      @(posedge clk);

      check_q(vector, entry_errors);
      for (int k = 0; k < 8; k++) begin
        checks++;
        if (writes[k] != 32) begin
          errors++;
          $display("FAIL: vector %0d wrote %0d entries of q%0d", vector, writes[k], k);
        end
      end
      if (quick) begin
        checks++;
        if (scan_overlap == 0) begin
          errors++;
          $display("FAIL: vector %0d started right after its last W word, but its pass never met the scan", vector);
        end
        $display("vector %0d: started right after its last W word, the scan ran %0d cycles into the pass", vector,
                 scan_overlap);
      end
      checks++;
      if (degenerate_pulses != $countones(replaced)) begin
        errors++;
        $display("FAIL: vector %0d gave %0d degenerate pulses, expected %0d", vector, degenerate_pulses, $countones(replaced));
      end

      largest = 0;
      for (int k = 1; k < 8; k++) begin
        gap = first_write[k] - last_write[k-1];
        if (gap > largest) begin
          largest = gap;
        end
        $display("vector %0d column %0d: gap %0d cycles%s", vector, k, gap, replaced[k] ? ", replaced column" : "");
        checks++;
        if (gap > GAP_LIMIT) begin
          errors++;
          $display("FAIL: vector %0d column %0d gap %0d over %0d", vector, k, gap, GAP_LIMIT);
        end
      end
      checks++;
      if (gap_max != ((largest > 255) ? 255 : largest)) begin
        errors++;
        $display("FAIL: vector %0d gap_max %0d, measured %0d", vector, gap_max, largest);
      end

      // pass length from the cycle of start to the cycle of done, both counted
      pass_cycles = done_cycle - start_cycle;
      $display("vector %0d: %0d cycles, degenerate %b, largest gap %0d, %0d wrong entries", vector, pass_cycles, replaced, largest, entry_errors);
      $display("vector %0d: draws %0d primary and %0d backup, drops %0d primary and %0d backup, drops for columns 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d, after the last choice %0d draws and %0d drops",
               vector, draws[0], draws[1], drops[0], drops[1], column_drops[0], column_drops[1], column_drops[2], column_drops[3],
               column_drops[4], column_drops[5], column_drops[6], column_drops[7], late_draws, column_drops[8]);
      if (pass_cycles > longest_pass) begin
        longest_pass = pass_cycles;
        $sformat(longest_name, "%s vector %0d", folder, vector);
      end
      if (pass_bounded) begin
        checks++;
        if (pass_cycles > pass_limit) begin
          errors++;
          $display("FAIL: %s vector %0d pass %0d cycles, over the bound of %0d", folder, vector, pass_cycles, pass_limit);
        end
      end
      repeat (3) @(posedge clk);
    end
    total += count;
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("corrupt=%d", flip)) begin
      flip = -1;
    end
    // +max_pass_cycles=N fails every pass longer than N cycles
    pass_bounded = $value$plusargs("max_pass_cycles=%d", pass_limit);

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // +cases=FOLDER runs that folder alone
    if ($value$plusargs("cases=%s", folder)) begin
      run_folder(folder, 1'b0);
    end else begin
      run_folder("tests/cases/unit_gram_schmidt", 1'b1);
      run_folder("tests/cases/unit_gram_schmidt_drops", 1'b0);
    end

    if (pass_bounded) begin
      $display("longest pass %0d cycles (%s), bound %0d", longest_pass, longest_name, pass_limit);
    end else begin
      $display("longest pass %0d cycles (%s), no bound given", longest_pass, longest_name);
    end
    if (errors == 0) begin
      $display("PASS: csir_gram_schmidt LANES=%0d, %0d vectors, %0d checks", LANES, total, checks);
    end else begin
      $fatal(1, "FAIL: csir_gram_schmidt LANES=%0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule
