// Sequencer against engines, egress reader and user state modelled as done-responders with programmable latencies
`timescale 1ns/1ps
module csir_sequencer_tb;

  // taken by every unit bench; the sequencer has no lanes
  parameter LANES = 4;

  localparam OWN_LIMIT = 2;

  localparam E_FIT = 0;
  localparam E_ALIGN = 1;
  localparam E_COV = 2;
  localparam E_SUBSPACE = 3;
  localparam E_GS = 4;
  localparam E_REF = 5;
  localparam E_SOLVE = 6;
  localparam ENGINES = 7;

  string engine_names [0:ENGINES-1] = '{"fit", "align", "covariance", "subspace", "Gram-Schmidt",
                                        "reference transform", "reference solve"};

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // sequencer ports
  reg          queue_valid = 1'b0;
  reg          queue_half = 1'b0;
  reg  [2:0]   queue_user = 3'd0;
  reg  [1:0]   queue_index = 2'd0;
  reg          queue_restart = 1'b0;
  reg          queue_zero = 1'b0;
  wire         queue_pop;
  reg  [15:0]  cfg_lambda = 16'd0;
  reg  [15:0]  cfg_eps = 16'd0;
  reg  [15:0]  cfg_delta = 16'd0;
  reg          state_valid = 1'b0;
  reg  [3:0]   state_seen = 4'd0;
  reg  [3:0]   state_exp = 4'd0;
  reg  [15:0]  state_max_diag = 16'd0;
  wire         state_clear_en;
  wire         state_wr_en;
  wire [3:0]   state_wr_seen;
  wire [2:0]   hop_user;
  wire [1:0]   hop_index;
  wire         hop_half;
  wire         hop_user_valid;
  wire [3:0]   hop_seen;
  wire [3:0]   hop_exp;
  wire [15:0]  hop_max_diag;
  wire [15:0]  hop_lambda;
  wire [15:0]  hop_eps;
  wire [15:0]  hop_delta;
  wire [15:0]  hop_p_i;
  wire [15:0]  hop_p_q;
  wire         bas_ce;
  wire         bas_we;
  wire [7:0]   bas_addr;
  wire [127:0] bas_wdata;
  wire         fit_start;
  wire         fit_reference_solve;
  reg          fit_done = 1'b0;
  reg  [15:0]  fit_p_i = 16'd0;
  reg  [15:0]  fit_p_q = 16'd0;
  wire         align_start;
  reg          align_done = 1'b0;
  reg          align_samples_done = 1'b0;
  wire         cov_start;
  reg          cov_done = 1'b0;
  reg  [3:0]   cov_exp = 4'd0;
  reg  [15:0]  cov_max_diag = 16'd0;
  wire         subspace_start;
  reg          subspace_done = 1'b0;
  wire         gs_start;
  reg          gs_done = 1'b0;
  reg          gs_degenerate = 1'b0;
  reg  [7:0]   gs_gap_max = 8'd0;
  wire         ref_start;
  reg          ref_done = 1'b0;
  wire [5:0]   engine_active;
  wire         release_en;
  wire         release_half;
  reg          egress_busy = 1'b0;
  wire         egress_start;
  wire         sts_hop_done;
  wire         sts_degenerate;
  wire [7:0]   sts_gs_gap;

  csir_sequencer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .queue_valid         (queue_valid),
    .queue_half          (queue_half),
    .queue_user          (queue_user),
    .queue_index         (queue_index),
    .queue_restart       (queue_restart),
    .queue_zero          (queue_zero),
    .queue_pop           (queue_pop),
    .cfg_lambda          (cfg_lambda),
    .cfg_eps             (cfg_eps),
    .cfg_delta           (cfg_delta),
    .state_valid         (state_valid),
    .state_seen          (state_seen),
    .state_exp           (state_exp),
    .state_max_diag      (state_max_diag),
    .state_clear_en      (state_clear_en),
    .state_wr_en         (state_wr_en),
    .state_wr_seen       (state_wr_seen),
    .hop_user            (hop_user),
    .hop_index           (hop_index),
    .hop_half            (hop_half),
    .hop_user_valid      (hop_user_valid),
    .hop_seen            (hop_seen),
    .hop_exp             (hop_exp),
    .hop_max_diag        (hop_max_diag),
    .hop_lambda          (hop_lambda),
    .hop_eps             (hop_eps),
    .hop_delta           (hop_delta),
    .hop_p_i             (hop_p_i),
    .hop_p_q             (hop_p_q),
    .bas_ce              (bas_ce),
    .bas_we              (bas_we),
    .bas_addr            (bas_addr),
    .bas_wdata           (bas_wdata),
    .fit_start           (fit_start),
    .fit_reference_solve (fit_reference_solve),
    .fit_done            (fit_done),
    .fit_p_i             (fit_p_i),
    .fit_p_q             (fit_p_q),
    .align_start         (align_start),
    .align_done          (align_done),
    .align_samples_done  (align_samples_done),
    .cov_start           (cov_start),
    .cov_done            (cov_done),
    .cov_exp             (cov_exp),
    .cov_max_diag        (cov_max_diag),
    .subspace_start      (subspace_start),
    .subspace_done       (subspace_done),
    .gs_start            (gs_start),
    .gs_done             (gs_done),
    .gs_degenerate       (gs_degenerate),
    .gs_gap_max          (gs_gap_max),
    .ref_start           (ref_start),
    .ref_done            (ref_done),
    .engine_active       (engine_active),
    .release_en          (release_en),
    .release_half        (release_half),
    .egress_busy         (egress_busy),
    .egress_start        (egress_start),
    .sts_hop_done        (sts_hop_done),
    .sts_degenerate      (sts_degenerate),
    .sts_gs_gap          (sts_gs_gap)
  );

  int     errors = 0;
  int     seed = 1;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Start basis twiddle T[m] = (I, Q) of 2^15 / sqrt(32) e^(-2 pi j m / 32),
  // rounded half away from zero, Q in the upper half
  function automatic [31:0] twiddle(input int m);
    real angle;
    real re;
    real im;
    int  part_i;
    int  part_q;
    angle = 2.0 * 3.14159265358979323846 * m / 32.0;
    re = 5792.618751 * $cos(angle);
    im = -5792.618751 * $sin(angle);
    part_i = $rtoi(re + ((re >= 0.0) ? 0.5 : -0.5));
    part_q = $rtoi(im + ((im >= 0.0) ? 0.5 : -0.5));
    return {part_q[15:0], part_i[15:0]};
  endfunction

  function automatic [127:0] start_row(input int row);
    reg [127:0] word;
    int bin;
    int group;
    bin = row >> 1;
    group = row & 1;
    for (int j = 0; j < 4; j++) begin
      word[32*j +: 32] = twiddle((bin * (4 * group + j)) % 32);
    end
    return word;
  endfunction

  // Hops: user, index, restart, zero, and the bench's programmed latencies
  // for the engines and for reading the record out
  typedef struct {
    int user;
    int index;
    bit restart;
    bit zero;
    int latency [0:ENGINES-1];
    int egress;
    int gap;
  } hop_t;

  hop_t plan [$];
  hop_t waiting [$];

  // latency ranges of the random part
  int latency_low = 1;
  int latency_high = 40;
  int egress_low = 1;
  int egress_high = 300;

  function automatic hop_t make_hop(input int user, input int index, input bit restart, input bit zero,
                                    input int egress, input int gap);
    hop_t hop;
    hop.user = user;
    hop.index = index;
    hop.restart = restart;
    hop.zero = zero;
    for (int e = 0; e < ENGINES; e++) begin
      hop.latency[e] = $urandom_range(latency_low, latency_high);
    end
    // samples_done comes before done, so the align takes two cycles at least
    if (hop.latency[E_ALIGN] < 2) begin
      hop.latency[E_ALIGN] = 2;
    end
    hop.egress = egress;
    hop.gap = gap;
    return hop;
  endfunction

  // user state as csir_user_state keeps it
  bit         user_valid [0:7];
  reg [3:0]   user_seen [0:7];
  reg [3:0]   user_exp [0:7];
  reg [15:0]  user_max_diag [0:7];

  task automatic clear_users();
    for (int u = 0; u < 8; u++) begin
      user_valid[u] = 1'b0;
      user_seen[u] = 4'd0;
      user_exp[u] = 4'd0;
      user_max_diag[u] = 16'd0;
    end
  endtask

  // the hop in progress, as the bench expects it to run
  bit       in_hop = 1'b0;
  hop_t     current;
  bit       current_half;
  bit       current_valid;
  reg [3:0] current_seen;
  reg [3:0] current_measured;
  reg [15:0] current_cfg [0:2];
  reg [3:0] current_exp;
  reg [15:0] current_max_diag;
  reg [15:0] current_p [0:1];
  int       current_gap;
  int       degenerate_given;
  int       degenerate_seen;
  int       steps [$];
  int       step;
  longint   pop_cycle;
  longint   load_end;
  longint   ready;
  bit       need_egress;
  bit       running = 1'b0;
  int       run_engine;
  longint   run_start;
  longint   done_at;
  longint   samples_at;
  longint   align_done_at;
  longint   finish_at;
  longint   busy_cycles;
  longint   wait_cycles;
  bit       half_next = 1'b0;
  bit       busy_last = 1'b0;
  int       egress_left = 0;
  bit       degenerate_last = 1'b0;

  // figures
  int     hops_done = 0;
  int     hops_zero = 0;
  int     hops_solved = 0;
  int     hops_loaded = 0;
  int     hops_fit_waited = 0;
  int     hops_ref_waited = 0;
  int     own_worst = 0;
  int     own_tracked_worst = 0;
  int     hops_tracked = 0;

  function automatic bit all_measured(input reg [3:0] mask);
    return mask == 4'b1111;
  endfunction

  task automatic check_context(input int engine);
    if (hop_user !== current.user[2:0] || hop_index !== current.index[1:0] || hop_half !== current_half) begin
      fail($sformatf("%s start: hop user %0d index %0d half %0d, expected %0d %0d %0d", engine_names[engine],
                     hop_user, hop_index, hop_half, current.user, current.index, current_half));
    end
    if (hop_user_valid !== current_valid || hop_seen !== current_seen) begin
      fail($sformatf("%s start: user valid %0d seen %b, expected %0d %b", engine_names[engine],
                     hop_user_valid, hop_seen, current_valid, current_seen));
    end
    if (hop_lambda !== current_cfg[0] || hop_eps !== current_cfg[1] || hop_delta !== current_cfg[2]) begin
      fail($sformatf("%s start: configuration not the one taken at the hop's start", engine_names[engine]));
    end
    if (hop_exp !== current_exp || hop_max_diag !== current_max_diag) begin
      fail($sformatf("%s start: exponent %0d and largest diagonal %0d, expected %0d and %0d", engine_names[engine],
                     hop_exp, hop_max_diag, current_exp, current_max_diag));
    end
    if (engine == E_ALIGN && (hop_p_i !== current_p[0] || hop_p_q !== current_p[1])) begin
      fail($sformatf("align start: p (%0d, %0d), the fit gave (%0d, %0d)", hop_p_i, hop_p_q, current_p[0], current_p[1]));
    end
  endtask

  // one cycle of the bench: reads the outputs of the cycle that ends and
  // drives the inputs of the next
  always @(posedge clk) begin
    reg [6:0] starts;
    int       start_count;
    int       started;
    bit       allowed;
    reg [5:0] active_want;

    if (rst_n) begin
      // outputs of the cycle that ends
      starts = 7'd0;
      starts[E_FIT] = fit_start && !fit_reference_solve;
      starts[E_SOLVE] = fit_start && fit_reference_solve;
      starts[E_ALIGN] = align_start;
      starts[E_COV] = cov_start;
      starts[E_SUBSPACE] = subspace_start;
      starts[E_GS] = gs_start;
      starts[E_REF] = ref_start;
      start_count = $countones(starts);
      started = -1;
      for (int e = 0; e < ENGINES; e++) begin
        if (starts[e]) started = e;
      end

      if (start_count > 1) begin
        fail($sformatf("%0d engines started in one cycle", start_count));
      end

      // hop done
      if (sts_hop_done) begin
        if (!in_hop || finish_at < 0 || cycle != finish_at + 1) begin
          fail($sformatf("sts_hop_done at cycle %0d, expected at %0d", cycle, finish_at + 1));
        end else begin
          int own;
          if (sts_gs_gap !== (current.zero ? 8'd0 : current_gap[7:0])) begin
            fail($sformatf("sts_gs_gap %0d, expected %0d", sts_gs_gap, current.zero ? 0 : current_gap));
          end
          if (degenerate_seen != degenerate_given) begin
            fail($sformatf("%0d degenerate pulses, %0d given", degenerate_seen, degenerate_given));
          end
          own = cycle - pop_cycle - busy_cycles - wait_cycles;
          if (own > own_worst) own_worst = own;
          if (current_valid && all_measured(current_seen) && !current.zero) begin
            hops_tracked++;
            if (own > own_tracked_worst) own_tracked_worst = own;
          end
          if (own > OWN_LIMIT) begin
            fail($sformatf("hop of user %0d index %0d took %0d cycles of the sequencer's own", current.user, current.index, own));
          end
          in_hop = 1'b0;
          hops_done++;
        end
      end else if (in_hop && finish_at >= 0 && cycle == finish_at + 1) begin
        fail("no sts_hop_done after the hop's last phase");
      end

      // hop start
      if (queue_pop !== (queue_valid && !in_hop)) begin
        fail($sformatf("queue_pop %0d with queue_valid %0d while %0s", queue_pop, queue_valid, in_hop ? "busy" : "idle"));
      end
      if (state_clear_en !== (queue_pop && queue_restart)) begin
        fail($sformatf("state_clear_en %0d, queue_pop %0d and restart %0d", state_clear_en, queue_pop, queue_restart));
      end
      if (queue_pop && queue_valid && !in_hop) begin
        current = waiting.pop_front();
        current_half = queue_half;
        if (current.restart) begin
          user_valid[current.user] = 1'b0;
          user_seen[current.user] = 4'd0;
        end
        current_valid = user_valid[current.user];
        current_seen = current_valid ? user_seen[current.user] : 4'd0;
        current_measured = current_seen | (4'd1 << current.index);
        current_cfg[0] = cfg_lambda;
        current_cfg[1] = cfg_eps;
        current_cfg[2] = cfg_delta;
        current_exp = user_exp[current.user];
        current_max_diag = user_max_diag[current.user];
        current_gap = 0;
        degenerate_given = 0;
        degenerate_seen = 0;
        steps.delete();
        steps.push_back(E_FIT);
        steps.push_back(E_ALIGN);
        if (!current.zero) begin
          steps.push_back(E_COV);
          steps.push_back(E_SUBSPACE);
          steps.push_back(E_GS);
          steps.push_back(E_REF);
          if (!all_measured(current_measured)) begin
            steps.push_back(E_SOLVE);
          end
        end
        step = 0;
        in_hop = 1'b1;
        pop_cycle = cycle;
        load_end = current_valid ? cycle : cycle + 64;
        ready = load_end;
        need_egress = 1'b1;
        busy_cycles = 0;
        wait_cycles = 0;
        finish_at = -1;
        align_done_at = -1;
        if (!current_valid) hops_loaded++;
        if (current.zero) hops_zero++;
        if (steps.size() == 7) hops_solved++;
      end

      // start basis, one row a cycle right after the hop's start
      if (in_hop && !current_valid && cycle > pop_cycle && cycle <= load_end) begin
        int row;
        row = cycle - pop_cycle - 1;
        busy_cycles++;
        if (!bas_ce || !bas_we || bas_addr !== row[7:0]) begin
          fail($sformatf("start basis row %0d: ce %0d we %0d address %0d", row, bas_ce, bas_we, bas_addr));
        end else if (bas_wdata !== start_row(row)) begin
          fail($sformatf("start basis row %0d: %h, expected %h", row, bas_wdata, start_row(row)));
        end
      end else if (bas_ce || bas_we) begin
        fail("basis write outside a start basis");
      end

      // engine starts, in the hop's order and in the first cycle allowed
      allowed = in_hop && !running && (step < steps.size()) && (cycle > ready) && !(need_egress && busy_last);
      if (started >= 0) begin
        if (!in_hop || step >= steps.size()) begin
          fail($sformatf("%s started outside its hop's phases", engine_names[started]));
        end else if (started != steps[step]) begin
          fail($sformatf("%s started, expected %s (step %0d of the hop)", engine_names[started], engine_names[steps[step]], step));
        end else if (!allowed) begin
          fail($sformatf("%s started too early%s", engine_names[started], (need_egress && busy_last) ? ", while the record was still being read" : ""));
        end
        if (in_hop && step < steps.size()) begin
          check_context(started);
          running = 1'b1;
          run_engine = started;
          run_start = cycle;
          done_at = cycle + current.latency[started];
          samples_at = cycle + $urandom_range(1, current.latency[started] - 1);
          if (need_egress && cycle > ready + 1) begin
            wait_cycles += cycle - ready - 1;
            if (started == E_FIT) hops_fit_waited++;
            if (started == E_REF) hops_ref_waited++;
          end
          step++;
        end
      end else if (allowed) begin
        fail($sformatf("%s not started in the first cycle it may", engine_names[steps[step]]));
      end

      if (running) begin
        busy_cycles++;
      end

      // engine activity seen by the slice's result gating
      active_want = 6'd0;
      if (running) begin
        active_want[(run_engine == E_SOLVE) ? E_FIT : run_engine] = 1'b1;
      end
      if (engine_active !== active_want) begin
        fail($sformatf("engine_active %b, expected %b", engine_active, active_want));
      end

      // done of the running engine
      if (running && cycle == done_at) begin
        running = 1'b0;
        ready = cycle;
        need_egress = (step < steps.size()) && (steps[step] == E_REF);
        if (run_engine == E_ALIGN) begin
          align_done_at = cycle;
        end
        if (run_engine == E_COV) begin
          current_exp = cov_exp;
          current_max_diag = cov_max_diag;
        end
        if (run_engine == E_GS) begin
          current_gap = gs_gap_max;
        end
        if (run_engine == E_FIT) begin
          current_p[0] = fit_p_i;
          current_p[1] = fit_p_q;
        end
        if (step == steps.size()) begin
          finish_at = cycle + 1;
        end
      end

      // the record leaves once the stitch is done
      if (egress_start !== (in_hop && align_done_at >= 0 && cycle == align_done_at + 1)) begin
        fail($sformatf("egress_start %0d, the stitch ended at cycle %0d", egress_start, align_done_at));
      end
      if (egress_start && egress_busy) begin
        fail("egress_start while the last record is still being read");
      end

      // hop buffer release with the stitch's last sample read
      if (release_en !== align_samples_done || (release_en && release_half !== current_half)) begin
        fail($sformatf("release_en %0d half %0d, samples_done %0d of half %0d", release_en, release_half,
                       align_samples_done, current_half));
      end

      // Gram-Schmidt status, one cycle late
      if (sts_degenerate !== degenerate_last) begin
        fail($sformatf("sts_degenerate %0d, gs_degenerate was %0d", sts_degenerate, degenerate_last));
      end
      if (sts_degenerate) begin
        degenerate_seen++;
      end

      // state write, only for a hop that measured something
      if (state_wr_en) begin
        if (!in_hop || current.zero || cycle != finish_at) begin
          fail($sformatf("state write at cycle %0d, hop %0s, expected at %0d", cycle, current.zero ? "all-zero" : "not all-zero", finish_at));
        end else begin
          if (state_wr_seen !== current_measured || hop_user !== current.user[2:0] || hop_exp !== current_exp ||
              hop_max_diag !== current_max_diag) begin
            fail($sformatf("state write: user %0d seen %b exponent %0d diagonal %0d, expected %0d %b %0d %0d", hop_user,
                           state_wr_seen, hop_exp, hop_max_diag, current.user, current_measured, current_exp, current_max_diag));
          end
          user_valid[current.user] = 1'b1;
          user_seen[current.user] = current_measured;
          user_exp[current.user] = current_exp;
          user_max_diag[current.user] = current_max_diag;
        end
      end else if (in_hop && !current.zero && cycle == finish_at) begin
        fail("no state write after the hop's last phase");
      end

      // Record readout: busy from the cycle after egress_start for the
      // hop's programmed number of cycles, and for at least one.
      if (egress_start) begin
        egress_left = (current.egress < 1) ? 1 : current.egress;
      end else if (egress_left > 0) begin
        egress_left--;
      end
      busy_last = egress_busy;
      degenerate_last = gs_degenerate;
    end

    // engine outputs of the next cycle
    fit_done <= rst_n && running && (run_engine == E_FIT || run_engine == E_SOLVE) && (cycle + 1 == done_at);
    align_done <= rst_n && running && (run_engine == E_ALIGN) && (cycle + 1 == done_at);
    align_samples_done <= rst_n && running && (run_engine == E_ALIGN) && (cycle + 1 == samples_at);
    cov_done <= rst_n && running && (run_engine == E_COV) && (cycle + 1 == done_at);
    subspace_done <= rst_n && running && (run_engine == E_SUBSPACE) && (cycle + 1 == done_at);
    gs_done <= rst_n && running && (run_engine == E_GS) && (cycle + 1 == done_at);
    ref_done <= rst_n && running && (run_engine == E_REF) && (cycle + 1 == done_at);
    fit_p_i <= 16'($urandom);
    fit_p_q <= 16'($urandom);
    cov_exp <= 4'($urandom);
    cov_max_diag <= 16'($urandom);
    gs_gap_max <= 8'($urandom_range(1, 40));
    if (rst_n && running && run_engine == E_GS && cycle + 1 < done_at && $urandom_range(0, 7) == 0) begin
      gs_degenerate <= 1'b1;
      degenerate_given++;
    end else begin
      gs_degenerate <= 1'b0;
    end
    egress_busy <= rst_n && (egress_start || egress_left > 0);
    cfg_lambda <= 16'($urandom);
    cfg_eps <= 16'($urandom);
    cfg_delta <= 16'($urandom);

    // hop queue and the state of the user at its head
    if (rst_n && waiting.size() < 2 && plan.size() != 0) begin
      if (plan[0].gap > 0) begin
        plan[0].gap--;
      end else begin
        waiting.push_back(plan.pop_front());
      end
    end
    if (rst_n && waiting.size() != 0) begin
      queue_valid <= 1'b1;
      queue_user <= waiting[0].user[2:0];
      queue_index <= waiting[0].index[1:0];
      queue_restart <= waiting[0].restart;
      queue_zero <= waiting[0].zero;
      if (!queue_valid || queue_pop) begin
        queue_half <= half_next;
        half_next = !half_next;
      end
      state_valid <= user_valid[waiting[0].user];
      state_seen <= user_seen[waiting[0].user];
      state_exp <= user_exp[waiting[0].user];
      state_max_diag <= user_max_diag[waiting[0].user];
    end else begin
      queue_valid <= 1'b0;
      queue_user <= 3'($urandom);
      queue_index <= 2'($urandom);
      queue_restart <= 1'($urandom);
      queue_zero <= 1'($urandom);
      state_valid <= user_valid[queue_user];
      state_seen <= user_seen[queue_user];
      state_exp <= user_exp[queue_user];
      state_max_diag <= user_max_diag[queue_user];
    end

    cycle <= cycle + 1;
  end

  // A core reset drops the hop in progress and the queue, and the user
  // state with them, as csir_user_state and the hop writer do.
  task automatic reset_all(input int cycles);
    rst_n <= 1'b0;
    @(posedge clk);
    in_hop = 1'b0;
    running = 1'b0;
    egress_left = 0;
    busy_last = 1'b0;
    degenerate_last = 1'b0;
    waiting.delete();
    clear_users();
    repeat (cycles - 1) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic run_plan(input int limit);
    int start_cycle;
    start_cycle = cycle;
    while ((plan.size() != 0 || waiting.size() != 0 || in_hop) && (cycle - start_cycle < limit)) begin
      @(posedge clk);
    end
    if (plan.size() != 0 || waiting.size() != 0 || in_hop) begin
      fail($sformatf("hops left after %0d cycles: %0d planned, %0d queued, %0s", limit, plan.size(), waiting.size(),
                     in_hop ? "one in progress" : "none in progress"));
    end
  endtask

  initial begin
    int hops_random;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_users();
    reset_all(8);

    // Directed: one user's first round with an all-zero hop in it, then
    // tracked hops, a record that leaves slowly, restarts with and without
    // samples, and a second user between them.
    latency_low = 3;
    latency_high = 30;
    plan.push_back(make_hop(0, 0, 0, 0, 20, 0));
    plan.push_back(make_hop(0, 1, 0, 0, 20, 0));
    plan.push_back(make_hop(0, 2, 0, 1, 20, 0));
    plan.push_back(make_hop(0, 2, 0, 0, 20, 0));
    plan.push_back(make_hop(0, 3, 0, 0, 20, 0));
    plan.push_back(make_hop(0, 0, 0, 0, 20, 0));
    plan.push_back(make_hop(0, 1, 0, 0, 400, 0));
    plan.push_back(make_hop(0, 2, 0, 1, 400, 0));
    plan.push_back(make_hop(0, 3, 0, 0, 20, 0));
    plan.push_back(make_hop(5, 3, 0, 0, 20, 0));
    plan.push_back(make_hop(0, 0, 1, 1, 400, 30));
    plan.push_back(make_hop(0, 0, 0, 0, 20, 0));
    plan.push_back(make_hop(5, 1, 1, 0, 20, 0));
    plan.push_back(make_hop(5, 0, 0, 0, 20, 0));
    run_plan(50000);
    if (hops_done != 14 || hops_zero != 3 || hops_loaded != 5) begin
      fail($sformatf("directed part: %0d hops done, %0d all-zero and %0d with a start basis, expected 14, 3 and 5",
                     hops_done, hops_zero, hops_loaded));
    end
    $display("directed: %0d hops, %0d all-zero, %0d with a reference solve, %0d with a start basis",
             hops_done, hops_zero, hops_solved, hops_loaded);

    // Random: four users, short and long latencies, slow records, gaps in
    // the hop stream, restarts and all-zero hops
    latency_low = 1;
    latency_high = 60;
    hops_random = 300;
    for (int k = 0; k < hops_random; k++) begin
      plan.push_back(make_hop($urandom_range(0, 3) * 2, $urandom_range(0, 3), $urandom_range(0, 15) == 0,
                              $urandom_range(0, 9) == 0, $urandom_range(0, 3) == 0 ? $urandom_range(100, 400) : $urandom_range(egress_low, 40),
                              $urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0));
    end
    run_plan(400000);

    // A core reset in mid-hop, then the user's hops from a cleared state
    for (int k = 0; k < 4; k++) begin
      plan.push_back(make_hop(3, k, 0, 0, 50, 0));
    end
    repeat (60) @(posedge clk);
    reset_all(8);
    plan.delete();
    for (int k = 0; k < 5; k++) begin
      plan.push_back(make_hop(3, (k + 2) % 4, 0, 0, 50, 0));
    end
    run_plan(50000);

    repeat (20) @(posedge clk);
    $display("%0d hops: %0d all-zero, %0d with a reference solve, %0d with a start basis, %0d tracked", hops_done,
             hops_zero, hops_solved, hops_loaded, hops_tracked);
    $display("fit waited for a record %0d times, reference transform %0d times", hops_fit_waited, hops_ref_waited);
    $display("own cycles of the sequencer: at most %0d a hop, %0d on a tracked hop", own_worst, own_tracked_worst);
    $display("FIGURE sequencer_own_cycles %0d", own_tracked_worst);
    if (hops_fit_waited == 0 || hops_ref_waited == 0 || hops_tracked == 0) begin
      fail("the case never made the fit or the reference transform wait, or had no tracked hop");
    end
    if (errors == 0) begin
      $display("PASS: csir_sequencer, %0d hops", hops_done);
    end else begin
      $fatal(1, "FAIL: csir_sequencer, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL: csir_sequencer watchdog, %0d hops done", hops_done);
  end

endmodule
