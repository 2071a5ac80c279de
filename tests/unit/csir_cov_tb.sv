// Covariance engine on real MAC lanes and behavioural memories, checked bit-exactly against the model's vectors
`timescale 1ns/1ps
module csir_cov_tb;

  parameter LANES = 4;
  localparam MAX_VECTORS = 16;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // engine ports
  reg          start = 1'b0;
  wire         done;
  reg          user_valid = 1'b0;
  reg  [3:0]   user_exp = 4'd0;
  reg  [15:0]  user_max_diag = 16'd0;
  reg  [15:0]  cfg_lambda = 16'd0;
  wire [3:0]   new_exp;
  wire [15:0]  new_max_diag;

  wire [LANES-1:0]    lane_valid;
  wire [2*LANES-1:0]  lane_op;
  wire [32*LANES-1:0] lane_a;
  wire [32*LANES-1:0] lane_b;
  wire [LANES-1:0]    lane_conj;
  wire [40*LANES-1:0] lane_preload_i;
  wire [40*LANES-1:0] lane_preload_q;
  wire [40*LANES-1:0] lane_acc_i;
  wire [40*LANES-1:0] lane_acc_q;
  wire                rsq_valid;
  wire [39:0]         rsq_x;
  wire                hop_rd_en;
  wire [6:0]          hop_rd_addr;
  wire                est_ce;
  wire                est_we;
  wire [7:0]          est_addr;
  wire [191:0]        est_wdata;
  reg  [191:0]        est_rdata;
  wire                est_grant;
  wire                cov_ce;
  wire                cov_we;
  wire [7:0]          cov_addr;
  wire [127:0]        cov_wdata;
  reg  [127:0]        cov_rdata;
  wire                bas_ce;
  wire                bas_we;
  wire [7:0]          bas_addr;
  wire [127:0]        bas_wdata;

  csir_cov #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .hop_user       (3'd5),
    .hop_index      (2'd1),
    .user_valid     (user_valid),
    .user_exp       (user_exp),
    .user_max_diag  (user_max_diag),
    .cfg_lambda     (cfg_lambda),
    .cfg_eps        (16'h0400),
    .cfg_delta      (16'h0040),
    .half           (1'b0),
    .new_exp        (new_exp),
    .new_max_diag   (new_max_diag),
    .lane_valid     (lane_valid),
    .lane_op        (lane_op),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_conj      (lane_conj),
    .lane_preload_i (lane_preload_i),
    .lane_preload_q (lane_preload_q),
    .lane_acc_i     (lane_acc_i),
    .lane_acc_q     (lane_acc_q),
    .tree_sum_i     (43'd0),
    .tree_sum_q     (43'd0),
    .rsq_valid      (rsq_valid),
    .rsq_x          (rsq_x),
    .rsq_out_valid  (1'b0),
    .rsq_m          (16'd0),
    .rsq_k          (6'd0),
    .rsq_zero       (1'b0),
    .hop_rd_en      (hop_rd_en),
    .hop_rd_addr    (hop_rd_addr),
    .hop_rd_data    (96'd0),
    .est_ce         (est_ce),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_wdata      (est_wdata),
    .est_rdata      (est_rdata),
    .est_grant      (est_grant),
    .cov_ce         (cov_ce),
    .cov_we         (cov_we),
    .cov_addr       (cov_addr),
    .cov_wdata      (cov_wdata),
    .cov_rdata      (cov_rdata),
    .bas_ce         (bas_ce),
    .bas_we         (bas_we),
    .bas_addr       (bas_addr),
    .bas_wdata      (bas_wdata),
    .bas_rdata      (128'd0)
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

  // Memories as the router presents them: request registered, macro, read
  // data registered, so data show three cycles after the address.
  reg [191:0] est_mem [0:255];
  reg [127:0] cov_mem [0:255];

  reg         est_req_ce = 1'b0;
  reg [7:0]   est_req_addr;
  reg [191:0] est_macro_out;
  reg         cov_req_ce = 1'b0;
  reg         cov_req_we = 1'b0;
  reg [7:0]   cov_req_addr;
  reg [127:0] cov_req_wdata;
  reg [127:0] cov_macro_out;

  always @(posedge clk) begin
    est_req_ce <= est_ce && est_grant;
    est_req_addr <= est_addr;
    if (est_req_ce) begin
      est_macro_out <= est_mem[est_req_addr];
    end else begin
      est_macro_out <= {192{1'bx}};
    end
    est_rdata <= est_macro_out;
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

  // With +contention the egress reader takes the estimates port in bursts of
  // 1 to 16 cycles all through the phase. With +egress it reads one record,
  // 256 rows on every other cycle from the start, as it does beside a hop.
  bit contention = 1'b0;
  bit egress = 1'b0;
  int steal = 0;
  int egress_rows = 0;

  always @(posedge clk) begin
    if (steal > 0) begin
      steal <= steal - 1;
    end else if (contention && ($urandom_range(15) == 0)) begin
      steal <= $urandom_range(16, 1);
    end else if ((egress_rows > 0) && ($time % 2 == 0)) begin
      steal <= 1;
      egress_rows <= egress_rows - 1;
    end
    if (egress && start) begin
      egress_rows <= 256;
    end
  end

  assign est_grant = (steal == 0);

  // vectors
  reg [127:0] params [0:MAX_VECTORS];
  reg [191:0] record [0:256*MAX_VECTORS-1];
  reg [127:0] cov_before [0:256*MAX_VECTORS-1];
  reg [127:0] cov_after [0:256*MAX_VECTORS-1];
  reg [31:0]  power [0:32*MAX_VECTORS-1];

  // edges from the one that samples start to the one that samples done
  int run_cycles = 0;
  int done_cycles = 0;
  bit finished = 1'b0;

  always @(posedge clk) begin
    if (start) begin
      run_cycles <= 1;
      finished <= 1'b0;
    end else begin
      run_cycles <= run_cycles + 1;
    end
    if (done) begin
      done_cycles <= run_cycles;
      finished <= 1'b1;
    end
  end

  int errors = 0;
  int checks = 0;
  int vector = 0;
  bit busy = 1'b0;
  int power_seen = 0;
  bit [31:0] power_mask = 32'd0;

  // every shared output is zero while the engine is idle
  always @(posedge clk) begin
    if (rst_n && !busy) begin
      if ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0) || (lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0) || hop_rd_en || (hop_rd_addr != 0) || est_ce || est_we || (est_addr != 0) || (est_wdata != 0) || cov_ce || cov_we || (cov_addr != 0) || (cov_wdata != 0) || bas_ce || bas_we || (bas_addr != 0) || (bas_wdata != 0)) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
    end
    if (rst_n && busy && (est_we || bas_ce || rsq_valid || hop_rd_en)) begin
      errors++;
      $display("FAIL: a port the engine does not own is driven at %0t", $time);
    end
  end

  // bin powers as the readout produces them
  always @(posedge clk) begin
    if (busy && dut.power_step) begin
      automatic int bin = {dut.hold_rows, dut.step_job[2:0]};
      automatic bit [31:0] want = power[32*vector + bin];
      checks++;
      power_seen++;
      power_mask[bin] = 1'b1;
      if ({2'b00, dut.step_value_i[29:0]} != want) begin
        errors++;
        $display("FAIL: vector %0d PS[%0d] = %0d, expected %0d", vector, bin, dut.step_value_i[29:0], want);
      end
    end
  end

  task automatic check(input string what, input longint got, input longint want);
    checks++;
    if (got != want) begin
      errors++;
      $display("FAIL: vector %0d %s = %0d, expected %0d", vector, what, got, want);
    end
  endtask

  initial begin
    string folder;
    int count;
    int cycles;
    int flip;
    int row_errors;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/engine_cov";
    end
    contention = $test$plusargs("contention");
    egress = $test$plusargs("egress");
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/record.hex"}, record);
    $readmemh({folder, "/cov_before.hex"}, cov_before);
    $readmemh({folder, "/cov_after.hex"}, cov_after);
    $readmemh({folder, "/power.hex"}, power);
    count = params[0][31:0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (vector = 0; vector < count; vector++) begin
      automatic bit [127:0] p = params[vector + 1];

      // On a first hop the block triangle has never been written.
      for (int r = 0; r < 256; r++) begin
        est_mem[r] = record[256*vector + r];
        cov_mem[r] = (!p[88] && (r < 160)) ? {128{1'bx}} : cov_before[256*vector + r];
      end
      // a deliberately wrong input, to see the bench fail
      if ($value$plusargs("corrupt=%d", flip) && (flip == vector)) begin
        est_mem[37][5] = !est_mem[37][5];
        $display("corrupting record row 37 of vector %0d", vector);
      end

      user_valid <= p[88];
      user_exp <= p[95:92];
      user_max_diag <= p[111:96];
      cfg_lambda <= p[127:112];
      power_seen = 0;
      power_mask = 32'd0;

      @(posedge clk);
      start <= 1'b1;
      busy <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      user_valid <= 1'bx;
      user_exp <= 4'bx;
      user_max_diag <= 16'bx;
      cfg_lambda <= 16'bx;
      cycles = 1;
      do begin
        @(posedge clk);
        cycles++;
        if (cycles > 40000) begin
          $display("FAIL: vector %0d never finished: issuing %b stage %0d column %0d sweep %0d antenna %0d hold_busy %b exp_ready %b step %0d open %b running %b request %b grant %b chunk %b block %0d", vector, dut.issuing, dut.stage, dut.column, dut.sweep, dut.antenna, dut.hold_busy, dut.exp_ready, dut.step, dut.open_valid, dut.running, dut.issue_request, est_grant, dut.chunk, dut.power_block);
          $fatal(1, "FAIL: %s timed out", "engine");
        end
      end while (!finished);
      busy <= 1'b0;

      check("bins with a power", power_seen, 32);
      check("distinct bins", $countones(power_mask), 32);
      check("MS", dut.max_power, p[63:32]);
      check("Enew", new_exp, p[87:84]);
      check("MR", $signed(new_max_diag), $signed(p[79:64]));
      row_errors = 0;
      for (int r = 0; r < 256; r++) begin
        for (int e = 0; e < 4; e++) begin
          checks++;
          if (cov_mem[r][32*e +: 32] !== cov_after[256*vector + r][32*e +: 32]) begin
            errors++;
            row_errors++;
            if (row_errors <= 4) begin
              $display("FAIL: vector %0d covariance row %0d entry %0d = %h, expected %h", vector, r, e, cov_mem[r][32*e +: 32], cov_after[256*vector + r][32*e +: 32]);
            end
          end
        end
      end
      $display("vector %0d: %0d cycles, E %0d -> %0d, MR %0d, %0d wrong covariance entries", vector, done_cycles, p[95:92], new_exp, $signed(new_max_diag), row_errors);
      repeat (3) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS: csir_cov LANES=%0d contention=%0d egress=%0d, %0d vectors, %0d checks", LANES, contention, egress, count, checks);
    end else begin
      $fatal(1, "FAIL: csir_cov LANES=%0d contention=%0d egress=%0d, %0d errors in %0d checks", LANES, contention, egress, errors, checks);
    end
    $finish;
  end

endmodule
