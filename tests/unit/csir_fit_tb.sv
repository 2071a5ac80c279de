// Fit engine on real MAC lanes, adder tree and reciprocal square root, with
// behavioural memories, checked bit-exactly against the model's vectors: A,
// L, r, the junctions' factors and predictors, rho, p, the join's flag and w,
// every c, the cq rows in the estimates memory and the reference rows of a
// reference solve
`timescale 1ns/1ps
module csir_fit_tb;

  parameter LANES = 4;
  localparam MAX_VECTORS = 32;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // engine ports
  reg          start = 1'b0;
  reg          reference_solve = 1'b0;
  wire         done;
  wire [15:0]  p_i;
  wire [15:0]  p_q;
  wire         fit_join;
  wire [15:0]  fit_w_i;
  wire [15:0]  fit_w_q;
  reg  [1:0]   hop_index = 2'd0;
  reg          user_valid = 1'b0;
  reg  [3:0]   user_seen = 4'd0;
  reg  [15:0]  cfg_eps = 16'd0;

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
  wire                hop_rd_en;
  wire [6:0]          hop_rd_addr;
  reg  [95:0]         hop_rd_data;
  wire                est_ce;
  wire                est_we;
  wire [7:0]          est_addr;
  wire [191:0]        est_wdata;
  reg  [191:0]        est_rdata;
  wire                cov_ce;
  wire                cov_we;
  wire [7:0]          cov_addr;
  wire [127:0]        cov_wdata;
  reg  [127:0]        cov_rdata;
  wire                bas_ce;
  wire                bas_we;
  wire [7:0]          bas_addr;
  wire [127:0]        bas_wdata;
  reg  [127:0]        bas_rdata;

  csir_fit #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .reference_solve (reference_solve),
    .done           (done),
    .p_i            (p_i),
    .p_q            (p_q),
    .fit_join       (fit_join),
    .fit_w_i        (fit_w_i),
    .fit_w_q        (fit_w_q),
    .hop_user       (3'd6),
    .hop_index      (hop_index),
    .user_valid     (user_valid),
    .user_seen      (user_seen),
    .user_exp       (4'd0),
    .user_max_diag  (16'd0),
    .cfg_lambda     (16'h7800),
    .cfg_eps        (cfg_eps),
    .cfg_delta      (16'h0040),
    .half           (1'b0),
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
    .rsq_zero       (rsq_zero),
    .hop_rd_en      (hop_rd_en),
    .hop_rd_addr    (hop_rd_addr),
    .hop_rd_data    (hop_rd_data),
    .est_ce         (est_ce),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_wdata      (est_wdata),
    .est_rdata      (est_rdata),
    .est_grant      (1'b1),
    .cov_ce         (cov_ce),
    .cov_we         (cov_we),
    .cov_addr       (cov_addr),
    .cov_wdata      (cov_wdata),
    .cov_rdata      (cov_rdata),
    .bas_ce         (bas_ce),
    .bas_we         (bas_we),
    .bas_addr       (bas_addr),
    .bas_wdata      (bas_wdata),
    .bas_rdata      (bas_rdata)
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

  // the shared reciprocal square root
  csir_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (rsq_valid),
    .x         (rsq_x),
    .out_valid (rsq_out_valid),
    .m         (rsq_m),
    .k         (rsq_k),
    .zero      (rsq_zero)
  );

  // Memories as the router presents them: request registered, macro, read
  // data registered, so data show three cycles after the address.
  reg [95:0]  hop_mem [0:127];
  reg [127:0] cov_mem [0:255];

  reg         hop_req_en = 1'b0;
  reg [6:0]   hop_req_addr;
  reg [95:0]  hop_macro_out;
  reg         cov_req_ce = 1'b0;
  reg         cov_req_we = 1'b0;
  reg [7:0]   cov_req_addr;
  reg [127:0] cov_req_wdata;
  reg [127:0] cov_macro_out;
  reg [127:0] bas_mem [0:63];
  reg         bas_req_ce = 1'b0;
  reg [7:0]   bas_req_addr;
  reg [127:0] bas_macro_out;

  always @(posedge clk) begin
    hop_req_en <= hop_rd_en;
    hop_req_addr <= hop_rd_addr;
    if (hop_req_en) begin
      hop_macro_out <= hop_mem[hop_req_addr];
    end else begin
      hop_macro_out <= {96{1'bx}};
    end
    hop_rd_data <= hop_macro_out;
  end

  always @(posedge clk) begin
    cov_req_ce <= cov_ce;
    cov_req_we <= cov_we;
    cov_req_addr <= cov_addr;
    cov_req_wdata <= cov_wdata;
    if (cov_req_ce) begin
      if (cov_req_we) begin
        cov_mem[cov_req_addr] <= cov_req_wdata;
      end
      cov_macro_out <= cov_mem[cov_req_addr];
    end else begin
      cov_macro_out <= {128{1'bx}};
    end
    cov_rdata <= cov_macro_out;
  end

  reg [191:0] est_mem [0:255];
  reg         est_req_ce = 1'b0;
  reg         est_req_we = 1'b0;
  reg [7:0]   est_req_addr;
  reg [191:0] est_req_wdata;
  reg [191:0] est_macro_out;

  always @(posedge clk) begin
    est_req_ce <= est_ce;
    est_req_we <= est_we;
    est_req_addr <= est_addr;
    est_req_wdata <= est_wdata;
    if (est_req_ce) begin
      if (est_req_we) begin
        est_mem[est_req_addr] <= est_req_wdata;
      end
      est_macro_out <= est_mem[est_req_addr];
    end else begin
      est_macro_out <= {192{1'bx}};
    end
    est_rdata <= est_macro_out;
  end

  // the user's 64 basis rows, read only
  always @(posedge clk) begin
    bas_req_ce <= bas_ce;
    bas_req_addr <= bas_addr;
    if (bas_req_ce) begin
      bas_macro_out <= bas_mem[bas_req_addr[5:0]];
    end else begin
      bas_macro_out <= {128{1'bx}};
    end
    bas_rdata <= bas_macro_out;
  end

  // vectors
  reg [159:0] params [0:MAX_VECTORS];
  reg [31:0]  basis [0:256*MAX_VECTORS-1];
  reg [95:0]  hop [0:128*MAX_VECTORS-1];
  reg [127:0] cov_before [0:256*MAX_VECTORS-1];
  reg [127:0] cov_fit [0:256*MAX_VECTORS-1];
  reg [191:0] est_before [0:256*MAX_VECTORS-1];
  reg [191:0] est_fit [0:256*MAX_VECTORS-1];
  reg [31:0]  junction [0:64*MAX_VECTORS-1];
  reg [31:0]  gram [0:64*MAX_VECTORS-1];
  reg [31:0]  factor [0:64*MAX_VECTORS-1];
  reg [31:0]  coef [0:512*MAX_VECTORS-1];

  int errors = 0;
  int shown = 20;
  bit solving = 1'b0;
  bit [1:0] solve_index = 2'd0;
  int checks = 0;
  int vector = 0;
  bit busy = 1'b0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= shown) begin
        $display("FAIL: vector %0d %s = %h, expected %h", vector, what, got, want);
      end
    end
  endtask

  // shared outputs are zero while idle, ports the engine does not own always
  always @(posedge clk) begin
    if (rst_n) begin
      if (!busy && ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0)
                    || (lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0)
                    || bas_ce || (bas_addr != 0) || hop_rd_en || (hop_rd_addr != 0) || cov_ce || cov_we
                    || (cov_addr != 0) || (cov_wdata != 0) || est_ce || est_we || (est_addr != 0)
                    || (est_wdata != 0))) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
      if (bas_we || (bas_wdata != 0) || (bas_addr[7:6] != 0) || (!est_we && (est_wdata != 0))) begin
        errors++;
        $display("FAIL: a port the engine does not own is driven at %0t", $time);
      end
      if (busy && (!user_valid || solving) && cov_ce && !cov_we) begin
        errors++;
        $display("FAIL: reference rows read for a user without a reference or in a solve at %0t", $time);
      end
      if (busy && cov_we && !solving) begin
        errors++;
        $display("FAIL: reference rows written outside a solve at %0t", $time);
      end
      if (busy && est_ce && est_we && (solving || (est_addr[1:0] != 2'd3))) begin
        errors++;
        $display("FAIL: estimates row %0d written at %0t", est_addr, $time);
      end
      if (busy && est_ce && !est_we && (!solving || ((est_addr[1:0] != solve_index + 2'd1) && (est_addr[1:0] != solve_index + 2'd2)))) begin
        errors++;
        $display("FAIL: estimates row %0d read at %0t", est_addr, $time);
      end
      if (busy && solving && hop_rd_en) begin
        errors++;
        $display("FAIL: hop read in a reference solve at %0t", $time);
      end
      if (busy && cov_ce && (cov_addr < 8'd160)) begin
        errors++;
        $display("FAIL: covariance row %0d touched at %0t", cov_addr, $time);
      end
    end
  end

  // A after the Gram phase, L and r after the factorization, rho and p as
  // the second pass starts
  localparam [2:0] P_CHOL = 3'd3;
  localparam [2:0] P_GROUP = 3'd4;
  localparam [2:0] P_PHASE = 3'd6;

  int cycles;
  int gram_cycles;
  int chol_cycles;
  int rho_cycles;
  int phase_cycles;
  int run_cycles = 0;
  int done_cycles = 0;
  reg [2:0] last_phase = 3'd0;
  reg       last_jmode = 1'b0;
  int sum_cycles;
  int junction_factor_cycles;
  int junction_cycles;
  int junction_runs;
  int run_base;
  int phase_runs;
  logic [79:0] rho_first;
  logic [79:0] rho_second;

  function automatic int slot_index(int row, int col);
    return row * (row - 1) / 2 + col;
  endfunction

  wire [16:0] eps_now = params[vector + 1][5] ? 17'd16 : {1'b0, params[vector + 1][31:16]};

  always @(posedge clk) begin
    run_cycles <= start ? 0 : run_cycles + 1;
    if (done) begin
      done_cycles = run_cycles;
    end
    if (busy) begin
      last_phase <= dut.phase;
      last_jmode <= dut.jmode;

      // each junction's sums as its factorization starts, its factor and
      // predictor as its pass starts
      if ((dut.phase == P_CHOL) && (last_phase != P_CHOL) && dut.jmode) begin
        if (junction_runs == 0) begin
          sum_cycles = run_cycles;
        end
        junction_runs++;
        run_base = 64*vector + 32*(junction_runs - 1);
        for (int i = 0; i < 3; i++) begin
          check($sformatf("junction %0d G[%0d][%0d]", junction_runs, i, i), dut.slot[10 + i], junction[run_base + 1 + i]);
          check($sformatf("junction %0d v[%0d]", junction_runs, i), dut.slot[3 + i], junction[run_base + 7 + i]);
        end
        check($sformatf("junction %0d G[0][1]", junction_runs), dut.slot[0], junction[run_base + 4]);
        check($sformatf("junction %0d G[0][2]", junction_runs), dut.slot[1], junction[run_base + 5]);
        check($sformatf("junction %0d G[1][2]", junction_runs), dut.slot[2], junction[run_base + 6]);
      end
      if ((dut.phase == P_GROUP) && (last_phase == P_CHOL) && dut.jmode) begin
        if (junction_runs == 1) begin
          junction_factor_cycles = run_cycles - sum_cycles;
        end
        check($sformatf("junction %0d L[1][0]", junction_runs), dut.slot[0], junction[run_base + 10]);
        check($sformatf("junction %0d L[2][0]", junction_runs), dut.slot[1], junction[run_base + 11]);
        check($sformatf("junction %0d L[2][1]", junction_runs), dut.slot[2], junction[run_base + 12]);
        for (int i = 0; i < 3; i++) begin
          check($sformatf("junction %0d r[%0d]", junction_runs, i), dut.recip[i], junction[run_base + 13 + i]);
        end
      end
      // The predictor's last step may still be on its way as the pass
      // starts, so it is checked as the pass's first product reads it.
      if ((dut.phase == P_GROUP) && dut.jmode && (dut.group == 0) && dut.op0_valid && (dut.op0_kind == 4'd14)
          && dut.op0_first && dut.op0_take) begin
        for (int i = 0; i < 3; i++) begin
          check($sformatf("junction %0d predictor[%0d]", junction_runs, i), dut.slot[6 + i], junction[run_base + 16 + i]);
        end
      end
      // rho as the phase takes it, the one of p first and a join's second
      if ((dut.phase == P_PHASE) && (dut.phase_step == 3'd1)) begin
        if (phase_runs == 0) begin
          rho_first = {{6{dut.rho_q[33]}}, dut.rho_q, {6{dut.rho_i[33]}}, dut.rho_i};
        end else begin
          rho_second = {{6{dut.rho_q[33]}}, dut.rho_q, {6{dut.rho_i[33]}}, dut.rho_i};
        end
        phase_runs++;
      end
      if (!dut.jmode && last_jmode) begin
        junction_cycles = run_cycles;
        check("p after the junction", {p_q, p_i}, params[vector + 1][63:32]);
      end

      if ((dut.phase == P_CHOL) && (last_phase != P_CHOL) && !dut.jmode) begin
        gram_cycles = run_cycles - junction_cycles;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < i; j++) begin
            check($sformatf("A[%0d][%0d]", i, j), dut.slot[slot_index(i, j)], gram[64*vector + 8*j + i]);
          end
          check($sformatf("A[%0d][%0d]", i, i), {16'd0, ((dut.diag[i] + eps_now) > 32767) ? 16'h7fff : dut.diag[i] + eps_now},
                gram[64*vector + 9*i]);
        end
      end
      if ((dut.phase == P_GROUP) && (last_phase == P_CHOL) && !dut.jmode) begin
        chol_cycles = run_cycles - junction_cycles - gram_cycles;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < i; j++) begin
            check($sformatf("L[%0d][%0d]", i, j), dut.slot[slot_index(i, j)], factor[64*vector + 8*i + j]);
          end
          check($sformatf("r[%0d]", i), dut.recip[i], factor[64*vector + 9*i]);
        end
      end
      if ((dut.phase == P_PHASE) && (last_phase != P_PHASE) && !dut.jmode) begin
        rho_cycles = run_cycles - gram_cycles - chol_cycles;
      end
      if ((dut.phase == P_GROUP) && (last_phase == P_PHASE)) begin
        phase_cycles = run_cycles - gram_cycles - chol_cycles - rho_cycles;
        check("p before the second pass", {p_q, p_i}, params[vector + 1][63:32]);
      end
    end
  end

  // Every c as its cq is written: the turns of a group come out for k = 7
  // down to 0, one antenna per lane.
  int turns = 0;

  always @(posedge clk) begin
    if (busy && dut.turn_write) begin
      for (int l = 0; l < LANES; l++) begin
        automatic int antenna = (turns / 8) * LANES + l;
        if (antenna < 64) begin
          check($sformatf("c[%0d][%0d]", antenna, dut.turn_col), dut.coefficient[l], coef[512*vector + 8*antenna + dut.turn_col]);
        end
      end
      turns = turns + 1;
    end
  end

  initial begin
    string folder;
    int count;
    int flip;
    int row_errors;
    int est_errors;
    int total;
    int worst;
    logic [31:0] p_done;
    logic [31:0] w_done;

    // +shown=N prints the first N failed checks
    void'($value$plusargs("shown=%d", shown));
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/engine_fit";
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/basis.hex"}, basis);
    $readmemh({folder, "/hop.hex"}, hop);
    $readmemh({folder, "/cov_before.hex"}, cov_before);
    $readmemh({folder, "/cov_fit.hex"}, cov_fit);
    $readmemh({folder, "/est_before.hex"}, est_before);
    $readmemh({folder, "/est_fit.hex"}, est_fit);
    $readmemh({folder, "/junction.hex"}, junction);
    $readmemh({folder, "/gram.hex"}, gram);
    $readmemh({folder, "/factor.hex"}, factor);
    $readmemh({folder, "/coef.hex"}, coef);
    count = params[0][31:0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    total = 0;
    worst = 0;
    for (vector = 0; vector < count; vector++) begin
      automatic bit [159:0] p = params[vector + 1];

      for (int r = 0; r < 256; r++) begin
        cov_mem[r] = cov_before[256*vector + r];
      end
      for (int r = 0; r < 256; r++) begin
        est_mem[r] = est_before[256*vector + r];
      end
      for (int r = 0; r < 128; r++) begin
        hop_mem[r] = hop[128*vector + r];
      end
      // a deliberately wrong input, to see the bench fail
      if ($value$plusargs("corrupt=%d", flip) && (flip == vector)) begin
        hop_mem[77][30] = !hop_mem[77][30];
        $display("corrupting hop beat 77 of vector %0d", vector);
      end
      if ($value$plusargs("corrupt_targets=%d", flip) && (flip == vector)) begin
        est_mem[4*21 + ((p[1:0] + 2'd1) & 2'd3)][40] = !est_mem[4*21 + ((p[1:0] + 2'd1) & 2'd3)][40];
        $display("corrupting the targets of antenna 21 in vector %0d", vector);
      end
      for (int r = 0; r < 64; r++) begin
        for (int e = 0; e < 4; e++) begin
          bas_mem[r][32*e +: 32] = basis[256*vector + 8*(r >> 1) + 4*(r & 1) + e];
        end
      end

      hop_index <= p[1:0];
      reference_solve <= p[5];
      solving = p[5];
      solve_index = p[1:0];
      user_valid <= p[4];
      user_seen <= p[11:8];
      cfg_eps <= p[31:16];
      rho_cycles = 0;
      phase_cycles = 0;
      junction_cycles = 0;
      sum_cycles = 0;
      junction_factor_cycles = 0;
      junction_runs = 0;
      phase_runs = 0;
      turns = 0;
      @(posedge clk);
      start <= 1'b1;
      busy <= 1'b1;
      cycles = 0;
      @(posedge clk);
      start <= 1'b0;
      reference_solve <= 1'bx;
      hop_index <= 2'bx;
      user_seen <= 4'bx;
      cfg_eps <= 16'bx;
      while (!done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 20000) begin
          $fatal(1, "FAIL: vector %0d never finished", vector);
        end
      end
      busy <= 1'b0;
      p_done = {p_q, p_i};
      @(posedge clk);
      cycles = done_cycles;
      total += cycles;
      if (cycles > worst) begin
        worst = cycles;
      end

      check("p", p_done, p[63:32]);
      if (phase_runs == 0) begin
        rho_first = {{6{dut.rho_q[33]}}, dut.rho_q, {6{dut.rho_i[33]}}, dut.rho_i};
      end
      check("rho.I", rho_first[39:0], p[103:64]);
      check("rho.Q", rho_first[79:40], p[143:104]);
      check("phases", phase_runs, (junction[64*vector] != 0) ? junction[64*vector] : (p[4] && !p[5] && p[8 + p[1:0]]) ? 1 : 0);
      check("turns", turns, 8 * ((64 + LANES - 1) / LANES));
      check("junction runs", junction_runs, junction[64*vector]);
      check("join", fit_join, junction[64*vector + 19]);
      if (junction[64*vector] == 2) begin
        check("second rho.I", rho_second[39:0], {junction[64*vector + 23][7:0], junction[64*vector + 21]});
        check("second rho.Q", rho_second[79:40], {junction[64*vector + 24][7:0], junction[64*vector + 22]});
      end
      if (junction[64*vector + 19][0]) begin
        check("w", {fit_w_q, fit_w_i}, junction[64*vector + 20]);
      end
      w_done = {fit_w_q, fit_w_i};
      repeat (4) @(posedge clk);
      check("p held", {p_q, p_i}, p_done);
      check("join held", fit_join, junction[64*vector + 19]);
      check("w held", {fit_w_q, fit_w_i}, w_done);
      row_errors = 0;
      for (int r = 0; r < 256; r++) begin
        checks++;
        if (cov_mem[r] !== cov_fit[256*vector + r]) begin
          errors++;
          row_errors++;
          if (row_errors <= 4) begin
            $display("FAIL: vector %0d covariance row %0d = %h, expected %h", vector, r, cov_mem[r], cov_fit[256*vector + r]);
          end
        end
      end
      est_errors = 0;
      for (int r = 0; r < 256; r++) begin
        checks++;
        if (est_mem[r] !== est_fit[256*vector + r]) begin
          errors++;
          est_errors++;
          if (est_errors <= 4) begin
            $display("FAIL: vector %0d estimates row %0d = %h, expected %h", vector, r, est_mem[r], est_fit[256*vector + r]);
          end
        end
      end
      $display("vector %0d: %0d cycles (junction %0d: sums %0d, factor %0d; Gram %0d, Cholesky %0d, rho pass %0d, phase %0d, fit pass %0d), p (%0d, %0d), %0d wrong rows, %0d wrong estimates rows",
               vector, cycles, junction_cycles, sum_cycles, junction_factor_cycles, gram_cycles, chol_cycles, rho_cycles,
               phase_cycles, cycles - junction_cycles - gram_cycles - chol_cycles - rho_cycles - phase_cycles, $signed(p_i), $signed(p_q), row_errors, est_errors);
    end

    if (errors == 0) begin
      $display("PASS: csir_fit LANES=%0d, %0d vectors, %0d checks, %0d cycles per hop on average, %0d at most", LANES,
               count, checks, total / count, worst);
    end else begin
      $fatal(1, "FAIL: csir_fit LANES=%0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule
