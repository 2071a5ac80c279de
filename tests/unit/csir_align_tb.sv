// Align engine on real MAC lanes and adder tree, with behavioural memories,
// checked bit-exactly against the model's vectors: every sample of the
// record, each antenna's coefficients read before its record rows are
// written, and the basis and covariance memories after the hop, with the
// rows of a join turned once each before the first record row and the
// reference rows read once per antenna on a hop index not measured before
`timescale 1ns/1ps
module csir_align_tb;

  parameter LANES = 4;
  localparam MAX_VECTORS = 24;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // engine ports
  reg          start = 1'b0;
  wire         done;
  wire         samples_done;
  reg  [15:0]  p_i = 16'd0;
  reg  [15:0]  p_q = 16'd0;
  reg  [1:0]   hop_index = 2'd0;
  reg  [3:0]   user_seen = 4'd0;
  reg          user_valid = 1'b0;
  reg          join_hop = 1'b0;
  reg  [15:0]  join_w_i = 16'd0;
  reg  [15:0]  join_w_q = 16'd0;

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

  csir_align #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .samples_done   (samples_done),
    .p_i            (p_i),
    .p_q            (p_q),
    .join_hop       (join_hop),
    .join_w_i       (join_w_i),
    .join_w_q       (join_w_q),
    .hop_user       (3'd2),
    .hop_index      (hop_index),
    .user_valid     (user_valid),
    .user_seen      (user_seen),
    .user_exp       (4'd0),
    .user_max_diag  (16'd0),
    .cfg_lambda     (16'h7800),
    .cfg_eps        (16'h0400),
    .cfg_delta      (16'h0040),
    .half           (1'b1),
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
    .rsq_out_valid  (1'b0),
    .rsq_m          (16'd0),
    .rsq_k          (6'd0),
    .rsq_zero       (1'b0),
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

  // Memories as the router presents them: request registered, macro, read
  // data registered, so data show three cycles after the address.
  reg [95:0]  hop_mem [0:127];
  reg [127:0] cov_mem [0:255];
  int         cov_reads [0:255];
  int         cov_writes [0:255];
  reg [191:0] est_mem [0:255];
  int         est_writes [0:255];

  reg         hop_req_en = 1'b0;
  reg [6:0]   hop_req_addr;
  reg [95:0]  hop_macro_out;
  reg         cov_req_ce = 1'b0;
  reg         cov_req_we = 1'b0;
  reg [7:0]   cov_req_addr;
  reg [127:0] cov_req_wdata;
  reg [127:0] cov_macro_out;
  reg         est_req_ce = 1'b0;
  reg         est_req_we = 1'b0;
  reg [7:0]   est_req_addr;
  reg [191:0] est_req_wdata;
  reg [191:0] est_macro_out;
  int         est_reads [0:255];
  reg [127:0] bas_mem [0:63];
  int         bas_writes [0:63];
  reg         bas_req_ce = 1'b0;
  reg         bas_req_we = 1'b0;
  reg [7:0]   bas_req_addr;
  reg [127:0] bas_req_wdata;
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
        cov_writes[cov_req_addr] <= cov_writes[cov_req_addr] + 1;
      end else begin
        cov_reads[cov_req_addr] <= cov_reads[cov_req_addr] + 1;
      end
      cov_macro_out <= cov_mem[cov_req_addr];
    end else begin
      cov_macro_out <= {128{1'bx}};
    end
    cov_rdata <= cov_macro_out;
  end

  // the user's 64 basis rows
  always @(posedge clk) begin
    bas_req_ce <= bas_ce;
    bas_req_we <= bas_we;
    bas_req_addr <= bas_addr;
    bas_req_wdata <= bas_wdata;
    if (bas_req_ce) begin
      if (bas_req_we) begin
        bas_mem[bas_req_addr[5:0]] <= bas_req_wdata;
        bas_writes[bas_req_addr[5:0]] <= bas_writes[bas_req_addr[5:0]] + 1;
      end
      bas_macro_out <= bas_mem[bas_req_addr[5:0]];
    end else begin
      bas_macro_out <= {128{1'bx}};
    end
    bas_rdata <= bas_macro_out;
  end

  always @(posedge clk) begin
    est_req_ce <= est_ce;
    est_req_we <= est_ce && est_we;
    est_req_addr <= est_addr;
    est_req_wdata <= est_wdata;
    if (est_req_ce && est_req_we) begin
      est_mem[est_req_addr] <= est_req_wdata;
      est_writes[est_req_addr] <= est_writes[est_req_addr] + 1;
    end
    if (est_req_ce && !est_req_we) begin
      est_macro_out <= est_mem[est_req_addr];
      est_reads[est_req_addr] <= est_reads[est_req_addr] + 1;
    end else begin
      est_macro_out <= {192{1'bx}};
    end
    est_rdata <= est_macro_out;
  end

  // vectors
  reg [95:0]  params [0:MAX_VECTORS];
  reg [31:0]  basis [0:256*MAX_VECTORS-1];
  reg [31:0]  basis_after [0:256*MAX_VECTORS-1];
  reg [95:0]  hop [0:128*MAX_VECTORS-1];
  reg [127:0] cov_rows [0:256*MAX_VECTORS-1];
  reg [127:0] cov_after [0:256*MAX_VECTORS-1];
  reg [255:0] turned [0:2*MAX_VECTORS-1];
  reg [191:0] est_rows [0:256*MAX_VECTORS-1];
  reg [191:0] record [0:256*MAX_VECTORS-1];

  int errors = 0;
  int checks = 0;
  int vector = 0;
  bit busy = 1'b0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL: vector %0d %s = %h, expected %h", vector, what, got, want);
      end
    end
  endtask

  // Shared outputs are zero while idle, ports the engine does not own always.
  // Write data are zero outside their writes.
  always @(posedge clk) begin
    if (rst_n) begin
      if (!busy && ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0)
                    || bas_ce || bas_we || (bas_addr != 0) || (bas_wdata != 0) || hop_rd_en || (hop_rd_addr != 0)
                    || est_ce || est_we || (est_addr != 0) || (est_wdata != 0) || cov_ce || cov_we
                    || (cov_addr != 0) || (cov_wdata != 0))) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
      if ((lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0) || (bas_addr[7:6] != 0)) begin
        errors++;
        $display("FAIL: a port the engine does not own is driven at %0t", $time);
      end
      if ((bas_we && !bas_ce) || (cov_we && !cov_ce) || (!bas_we && (bas_wdata != 0))
          || (!cov_we && (cov_wdata != 0))) begin
        errors++;
        $display("FAIL: a write enable without its request, or write data outside a write, at %0t", $time);
      end
    end
  end

  // An antenna's coefficients must be read before any of its record rows is
  // written, and only its coefficient row is read.
  always @(posedge clk) begin
    if (rst_n && busy && est_req_ce && !est_req_we) begin
      if (est_req_addr[1:0] != 2'd3) begin
        errors++;
        $display("FAIL: vector %0d reads estimates row %0d, which holds no coefficients", vector, est_req_addr);
      end
      for (int r = 0; r < 4; r++) begin
        if (est_writes[{est_req_addr[7:2], r[1:0]}] != 0) begin
          errors++;
          $display("FAIL: vector %0d reads the coefficients of antenna %0d after its record row %0d", vector,
                   est_req_addr[7:2], r);
        end
      end
    end
  end

  // The hop samples are released once after their last read.
  int run_cycles = 0;
  int done_cycles = 0;
  int first_write_cycle = 0;
  int release_count = 0;
  int release_cycle = 0;
  int last_read_cycle = 0;

  always @(posedge clk) begin
    run_cycles <= start ? 0 : run_cycles + 1;
    if (done) begin
      done_cycles = run_cycles;
    end
    if (busy) begin
      if (est_ce && est_we && (first_write_cycle == 0)) begin
        first_write_cycle = run_cycles;
      end
      if (hop_rd_en) begin
        last_read_cycle = run_cycles;
        if (release_count != 0) begin
          errors++;
          $display("FAIL: vector %0d hop samples read after their release at %0t", vector, $time);
        end
      end
      if (samples_done) begin
        release_count++;
        release_cycle = run_cycles;
      end
    end
  end

  // The turn pass ends before the stitch writes its first record row.
  int late_turn_writes = 0;

  always @(posedge clk) begin
    if (rst_n && busy && (bas_we || cov_we) && (first_write_cycle != 0)) begin
      late_turn_writes++;
    end
  end

  initial begin
    string folder;
    int count;
    int flip;
    int wrong_w;
    int row_errors;
    int total;
    int cycles;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/engine_align";
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/basis.hex"}, basis);
    $readmemh({folder, "/basis_after.hex"}, basis_after);
    $readmemh({folder, "/hop.hex"}, hop);
    $readmemh({folder, "/cov.hex"}, cov_rows);
    $readmemh({folder, "/cov_after.hex"}, cov_after);
    $readmemh({folder, "/turned.hex"}, turned);
    $readmemh({folder, "/est.hex"}, est_rows);
    $readmemh({folder, "/record.hex"}, record);
    count = params[0][31:0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    total = 0;
    for (vector = 0; vector < count; vector++) begin
      automatic bit [95:0] p = params[vector + 1];
      automatic bit [31:0] w = p[95:64];

      for (int r = 0; r < 256; r++) begin
        cov_mem[r] = cov_rows[256*vector + r];
        cov_reads[r] = 0;
        cov_writes[r] = 0;
        est_mem[r] = est_rows[256*vector + r];
        est_writes[r] = 0;
        est_reads[r] = 0;
      end
      for (int r = 0; r < 128; r++) begin
        hop_mem[r] = hop[128*vector + r];
      end
      // a deliberately wrong input, to see the bench fail
      if ($value$plusargs("corrupt=%d", flip) && (flip == vector)) begin
        hop_mem[77][30] = !hop_mem[77][30];
        $display("corrupting hop beat 77 of vector %0d", vector);
      end
      for (int r = 0; r < 64; r++) begin
        for (int e = 0; e < 4; e++) begin
          bas_mem[r][32*e +: 32] = basis[256*vector + 8*(r >> 1) + 4*(r & 1) + e];
        end
        bas_writes[r] = 0;
      end
      // w conjugated, to see the turn checks fail
      if ($value$plusargs("conj_w=%d", wrong_w) && (wrong_w == vector)) begin
        w[31:16] = -w[31:16];
        $display("conjugating w of vector %0d", vector);
      end

      hop_index <= p[1:0];
      user_seen <= p[7:4];
      user_valid <= p[9];
      join_hop <= p[8];
      join_w_i <= w[15:0];
      join_w_q <= w[31:16];
      p_i <= p[47:32];
      p_q <= p[63:48];
      release_count = 0;
      first_write_cycle = 0;
      late_turn_writes = 0;
      @(posedge clk);
      start <= 1'b1;
      busy <= 1'b1;
      cycles = 0;
      @(posedge clk);
      start <= 1'b0;
      p_i <= 16'bx;
      p_q <= 16'bx;
      hop_index <= 2'bx;
      user_seen <= 4'bx;
      user_valid <= 1'bx;
      join_hop <= 1'bx;
      join_w_i <= 16'bx;
      join_w_q <= 16'bx;
      while (!done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 20000) begin
          $fatal(1, "FAIL: vector %0d never finished", vector);
        end
      end
      busy <= 1'b0;
      @(posedge clk);
      cycles = done_cycles;
      total += cycles;
      repeat (4) @(posedge clk);

      checks++;
      if (release_count != 1) begin
        errors++;
        $display("FAIL: vector %0d released the hop samples %0d times", vector, release_count);
      end
      // Memories after the hop, and each turned row read and written once.
      // Expanding from the reference reads two of the three rows that
      // antennas 2p and 2p + 1 share for each of them, so the middle row
      // twice.
      row_errors = 0;
      for (int r = 0; r < 256; r++) begin
        automatic int reads = turned[2*vector + 1][r];
        if ((p[15:12] != 4'd0) && (r >= 160)) begin
          reads += (((r - 160) % 3) == 1) ? 2 : 1;
        end
        checks++;
        if (cov_mem[r] !== cov_after[256*vector + r]) begin
          errors++;
          row_errors++;
          if (row_errors <= 4) begin
            $display("FAIL: vector %0d covariance row %0d = %h, expected %h", vector, r, cov_mem[r], cov_after[256*vector + r]);
          end
        end
        checks++;
        if ((cov_reads[r] != reads) || (cov_writes[r] != turned[2*vector + 1][r])) begin
          errors++;
          $display("FAIL: vector %0d covariance row %0d read %0d and written %0d times, expected %0d and %0d", vector, r,
                   cov_reads[r], cov_writes[r], reads, turned[2*vector + 1][r]);
        end
      end
      row_errors = 0;
      for (int r = 0; r < 64; r++) begin
        for (int e = 0; e < 4; e++) begin
          checks++;
          if (bas_mem[r][32*e +: 32] !== basis_after[256*vector + 8*(r >> 1) + 4*(r & 1) + e]) begin
            errors++;
            row_errors++;
            if (row_errors <= 4) begin
              $display("FAIL: vector %0d basis B[%0d][%0d] = %h, expected %h", vector, r >> 1, 4*(r & 1) + e,
                       bas_mem[r][32*e +: 32], basis_after[256*vector + 8*(r >> 1) + 4*(r & 1) + e]);
            end
          end
        end
        checks++;
        if (bas_writes[r] != turned[2*vector][r]) begin
          errors++;
          $display("FAIL: vector %0d basis row %0d written %0d times", vector, r, bas_writes[r]);
        end
      end
      checks++;
      if (late_turn_writes != 0) begin
        errors++;
        $display("FAIL: vector %0d writes %0d basis or covariance rows after its first record row", vector,
                 late_turn_writes);
      end
      for (int r = 0; r < 256; r++) begin
        checks++;
        if (est_writes[r] != 1) begin
          errors++;
          $display("FAIL: vector %0d record row %0d written %0d times", vector, r, est_writes[r]);
        end
        checks++;
        if (est_reads[r] != ((r % 4) == 3)) begin
          errors++;
          $display("FAIL: vector %0d estimates row %0d read %0d times", vector, r, est_reads[r]);
        end
        for (int s = 0; s < 8; s++) begin
          check($sformatf("x[%0d][%0d]", r >> 2, 8 * (r & 3) + s), est_mem[r][24*s +: 24], record[256*vector + r][24*s +: 24]);
        end
      end
      $display("vector %0d: %0d cycles%s%s, first record row at cycle %0d, samples released at cycle %0d after the last read at %0d",
               vector, cycles, p[8] ? " (join)" : "", (p[15:12] != 4'd0) ? " (reference)" : "", first_write_cycle,
               release_cycle, last_read_cycle);
    end

    if (errors == 0) begin
      $display("PASS: csir_align LANES=%0d, %0d vectors, %0d checks, %0d cycles per hop on average", LANES, count,
               checks, total / count);
    end else begin
      $fatal(1, "FAIL: csir_align LANES=%0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule
