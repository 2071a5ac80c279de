// Slice bench: hops from a case file through the slice ports, records checked against the model
`timescale 1ns/1ps
module csir_slice_tb;

  parameter LANES = 4;

  localparam STIM_LINES = 8192;
  localparam EXPECT_LINES = 16384;
  localparam EST_CREDITS = 4;
  localparam GAP_LIMIT = 40;
  localparam HOP_BUDGET_4 = 24576;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // slice ports
  reg          hop_valid = 1'b0;
  reg          hop_first = 1'b0;
  reg  [95:0]  hop_data = 96'd0;
  reg  [2:0]   hop_user = 3'd0;
  reg  [1:0]   hop_index = 2'd0;
  reg          hop_end = 1'b0;
  reg          hop_good = 1'b0;
  reg          hop_restart = 1'b0;
  wire         hop_release;
  reg  [15:0]  cfg_lambda = 16'd0;
  reg  [15:0]  cfg_eps = 16'd0;
  reg  [15:0]  cfg_delta = 16'd0;
  wire         sts_hop_done;
  wire         sts_degenerate;
  wire [7:0]   sts_gs_gap;
  wire [7:0]   scan_out;
  wire         est_valid;
  wire [191:0] est_data;
  wire         est_last;
  wire [2:0]   est_user;
  wire [1:0]   est_index;
  reg          est_credit = 1'b0;

  csir_slice #(.LANES(LANES)) dut (
    .hop_valid      (hop_valid),
    .hop_first      (hop_first),
    .hop_data       (hop_data),
    .hop_user       (hop_user),
    .hop_index      (hop_index),
    .hop_end        (hop_end),
    .hop_good       (hop_good),
    .hop_restart    (hop_restart),
    .hop_release    (hop_release),
    .cfg_lambda     (cfg_lambda),
    .cfg_eps        (cfg_eps),
    .cfg_delta      (cfg_delta),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .sts_hop_done   (sts_hop_done),
    .sts_degenerate (sts_degenerate),
    .sts_gs_gap     (sts_gs_gap),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .est_last       (est_last),
    .est_user       (est_user),
    .est_index      (est_index),
    .est_credit     (est_credit)
  );

  // case files
  reg [103:0] stim [0:STIM_LINES-1];
  reg [199:0] expect_beats [0:EXPECT_LINES-1];
  reg [7:0]   expect_status [0:63];
  reg [15:0]  cfg_words [0:2];
  string      case_name;
  int         stall = 0;
  int         reset_at = 0;
  int         seed = 1;
  int         errors = 0;
  int         expect_total = 0;
  int         hops_total = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // spine side of the hop credits
  int releases = 0;
  int hops_sent = 0;

  always @(posedge clk) begin
    if (hop_release) begin
      releases <= releases + 1;
    end
  end

  task automatic send_hops();
    int line;
    int position;
    reg [103:0] word;
    line = 0;
    position = 0;
    hops_sent = 0;
    while (stim[line] !== {104{1'b1}}) begin
      word = stim[line];
      if (position == 0) begin
        while (hops_sent - releases >= 2) begin
          @(posedge clk);
        end
        hops_sent++;
      end
      if (stall == 1) begin
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0) @(posedge clk);
      end
      hop_valid <= 1'b1;
      hop_first <= (position == 0);
      hop_data <= word[95:0];
      hop_user <= (position == 0) ? word[98:96] : 3'($urandom);
      hop_index <= (position == 0) ? word[100:99] : 2'($urandom);
      @(posedge clk);
      hop_valid <= 1'b0;
      hop_first <= 1'b0;
      if (word[103]) begin
        // the first beat of the hop carries good and restart
        reg [103:0] head;
        head = stim[line - position];
        hop_end <= 1'b1;
        hop_good <= head[102];
        hop_restart <= head[101];
        @(posedge clk);
        hop_end <= 1'b0;
        hop_good <= 1'($urandom);
        hop_restart <= 1'($urandom);
        position = 0;
      end else begin
        position++;
      end
      line++;
    end
  endtask

  // Egress FIFO of the spine. Stall level 1 drains three beats in four and
  // gaps the hop beats; level 2 drains one beat in 64, so a record takes
  // longer to leave than a hop takes to compute and the next stitch waits.
  int fifo_level = 0;
  int received = 0;
  int record_beat = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reg drain;
      case (stall)
        0: drain = (fifo_level > 0);
        1: drain = (fifo_level > 0) && ($urandom_range(0, 3) != 0);
        default: drain = (fifo_level > 0) && ($urandom_range(0, 63) == 0);
      endcase
      est_credit <= drain;
      fifo_level <= fifo_level + (est_valid ? 1 : 0) - (drain ? 1 : 0);
      if (fifo_level > EST_CREDITS) begin
        fail($sformatf("egress FIFO overflow, %0d beats", fifo_level));
      end
    end else begin
      est_credit <= 1'b0;
      fifo_level <= 0;
    end
  end

  // record check
  always @(posedge clk) begin
    if (rst_n && est_valid) begin
      reg [199:0] want;
      want = expect_beats[received];
      if (received >= expect_total) begin
        fail("record beat beyond the expected records");
      end else begin
        if (est_data !== want[191:0]) begin
          fail($sformatf("record beat %0d (row %0d of user %0d hop %0d): data differs", received, received % 256, want[194:192], want[196:195]));
        end
        if (est_user !== want[194:192] || est_index !== want[196:195]) begin
          fail($sformatf("record beat %0d: user %0d hop %0d, expected user %0d hop %0d", received, est_user, est_index, want[194:192], want[196:195]));
        end
        if (est_last !== ((received % 256) == 255)) begin
          fail($sformatf("record beat %0d: est_last %0d", received, est_last));
        end
      end
      received <= received + 1;
    end
  end

  // hop status and timing
  int hops_done = 0;
  int degenerate_seen = 0;
  int gap_worst = 0;
  int gap_replaced_worst = 0;
  int hops_replaced = 0;
  longint done_cycle [0:63];
  longint cycle = 0;

  // cycles spent in each sequencer phase, summed over the hops
  localparam PHASES = 12;
  longint phase_cycles [0:PHASES-1];
  string  phase_names [0:PHASES-1] = '{"idle", "start basis", "record wait before the fit", "fit",
                                       "align and stitch", "covariance", "subspace", "Gram-Schmidt",
                                       "record wait before the reference", "reference transform",
                                       "reference solve", "finish"};

  initial begin
    for (int i = 0; i < PHASES; i++) begin
      phase_cycles[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (hops_done < hops_total) && (dut.u_sequencer.phase < PHASES)) begin
      phase_cycles[dut.u_sequencer.phase] += 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (sts_degenerate) begin
        degenerate_seen <= degenerate_seen + 1;
      end
      if (sts_hop_done) begin
        int count;
        count = degenerate_seen + (sts_degenerate ? 1 : 0);
        if (count != expect_status[hops_done]) begin
          fail($sformatf("hop %0d: %0d degenerate columns, expected %0d", hops_done, count, expect_status[hops_done]));
        end
        // The bound holds for every column, replaced ones included; the
        // figures keep the two kinds of hop apart.
        if (sts_gs_gap > GAP_LIMIT) begin
          fail($sformatf("hop %0d: Gram-Schmidt gap %0d cycles", hops_done, sts_gs_gap));
        end
        if (expect_status[hops_done] == 0) begin
          if (sts_gs_gap > gap_worst) begin
            gap_worst <= sts_gs_gap;
          end
        end else begin
          hops_replaced <= hops_replaced + 1;
          if (sts_gs_gap > gap_replaced_worst) begin
            gap_replaced_worst <= sts_gs_gap;
          end
        end
        degenerate_seen <= 0;
        done_cycle[hops_done] = cycle;
        hops_done <= hops_done + 1;
      end
    end
  end

  // No basis row is read before it has been written since the reset: a
  // user's first hop gets the start basis, later hops the rows that the
  // reference transform copied.
  bit basis_written [0:511];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 512; r++) begin
        basis_written[r] = 1'b0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (dut.mem_bas_ce[bank]) begin
          if (dut.mem_bas_we) begin
            basis_written[256*bank + dut.mem_bas_addr] = 1'b1;
          end else if (!basis_written[256*bank + dut.mem_bas_addr]) begin
            fail($sformatf("basis row %0d of memory %0d read before it was written", dut.mem_bas_addr, bank));
          end
        end
      end
    end
  end

  // The egress reader owns the estimates port while a record leaves. Only
  // the covariance phase, which waits on est_grant, may ask for it then.
  always @(posedge clk) begin
    if (rst_n && dut.egress_rd_en) begin
      for (int source = 0; source < dut.SOURCES; source++) begin
        if (source != dut.COV && (dut.src_est_ce[source] || dut.src_est_we[source])) begin
          fail($sformatf("source %0d uses the estimates port while the record is read", source));
        end
      end
    end
  end

  // Reset for the minimum of 8 cycles. The caller drives its first beat
  // in the first cycle after the reset ends.
  task automatic reset_slice();
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // no status or handshake output is unknown once the reset has acted
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && $isunknown({hop_release, sts_hop_done, sts_degenerate, sts_gs_gap, est_valid, est_last, est_user, est_index, scan_out})) begin
      fail("an output is unknown after reset");
    end
  end

  initial begin
    longint interval;
    longint interval_min;
    longint interval_max;
    longint interval_sum;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "slice_track";
    end
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < STIM_LINES; i++) begin
      stim[i] = {104{1'b1}};
    end
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", case_name, "/expect.hex"}, expect_beats);
    $readmemh({"tests/cases/", case_name, "/status.hex"}, expect_status);
    $readmemh({"tests/cases/", case_name, "/cfg.hex"}, cfg_words);
    while (expect_beats[expect_total] !== {200{1'b1}}) begin
      expect_total++;
    end
    while (expect_status[hops_total] !== 8'hFF) begin
      hops_total++;
    end
    if (expect_total == 0 || expect_total != 256 * hops_total) begin
      $error("BENCH FAIL: case %s has %0d expected beats for %0d hops", case_name, expect_total, hops_total);
      $finish;
    end
    cfg_lambda = cfg_words[0];
    cfg_eps = cfg_words[1];
    cfg_delta = cfg_words[2];

    // An optional core reset cuts the first pass, then the case runs again
    // from a clean slice and only the second pass is checked.
    reset_slice();
    if (reset_at > 0) begin
      fork
        send_hops();
      join_none
      repeat (reset_at) @(posedge clk);
      disable fork;
      hop_valid <= 1'b0;
      hop_end <= 1'b0;
      reset_slice();
      errors = 0;
      received = 0;
      hops_done = 0;
      releases = 0;
      degenerate_seen = 0;
      $display("core reset after %0d cycles, case runs again", reset_at);
    end

    send_hops();
    wait (hops_done == hops_total && received == expect_total);
    repeat (50) @(posedge clk);
    if (releases != hops_sent) begin
      fail($sformatf("%0d halves released for %0d hops", releases, hops_sent));
    end

    interval_min = 0;
    interval_max = 0;
    interval_sum = 0;
    for (int i = 1; i < hops_total; i++) begin
      interval = done_cycle[i] - done_cycle[i - 1];
      interval_sum += interval;
      if (i == 1 || interval < interval_min) interval_min = interval;
      if (interval > interval_max) interval_max = interval;
    end
    $display("case %s, %0d lanes: %0d hops, %0d record beats", case_name, LANES, hops_total, received);
    $display("worst Gram-Schmidt gap %0d cycles over %0d regular hops, %0d over %0d hops with a replaced column",
             gap_worst, hops_total - hops_replaced, gap_replaced_worst, hops_replaced);
    $display("FIGURE slice_gs_gap_%0d %0d", LANES, gap_worst);
    $display("FIGURE slice_gs_gap_replaced_%0d %0d", LANES, gap_replaced_worst);
    for (int i = 0; i < PHASES; i++) begin
      $display("phase %s: %0d cycles per hop", phase_names[i], phase_cycles[i] / hops_total);
    end
    if (hops_total > 1) begin
      $display("hop interval: min %0d, mean %0d, max %0d cycles", interval_min, interval_sum / (hops_total - 1), interval_max);
      $display("FIGURE slice_hop_cycles_%0d %0d", LANES, interval_max);
      if ((LANES == 4) && (interval_max >= HOP_BUDGET_4)) begin
        fail($sformatf("hop interval %0d cycles, over the budget of %0d at four lanes", interval_max, HOP_BUDGET_4));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("BENCH FAIL: watchdog, %0d of %0d hops done, %0d of %0d beats", hops_done, hops_total, received, expect_total);
    $finish;
  end

endmodule
