// Gram-Schmidt engine on real lanes, adder tree and reciprocal square root, checked bit-exactly against the model
`timescale 1ns/1ps
module csir_gram_schmidt_tb;

  parameter LANES = 8;
  localparam MAX_VECTORS = 16;
  localparam GAP_LIMIT = 40;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  reg          start = 1'b0;
  wire         done;
  wire         degenerate;
  wire [7:0]   gap_max;

  wire [LANES-1:0]    lane_valid;
  wire [2*LANES-1:0]  lane_op;
  wire [32*LANES-1:0] lane_a;
  wire [32*LANES-1:0] lane_b;
  wire [LANES-1:0]    lane_conj;
  wire [2*LANES-1:0]  lane_pshift;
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
  wire [4:0]          breg_row_addr;
  wire [2:0]          breg_col_addr;
  wire                hop_rd_en;
  wire [6:0]          hop_rd_addr;
  wire                est_ce;
  wire                est_we;
  wire [7:0]          est_addr;
  wire [191:0]        est_wdata;
  wire                cov_ce;
  wire                cov_we;
  wire [7:0]          cov_addr;
  wire [127:0]        cov_wdata;
  wire                bas_ce;
  wire                bas_we;
  wire [7:0]          bas_addr;
  wire [127:0]        bas_wdata;
  reg  [127:0]        bas_rdata;

  csir_gram_schmidt #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .done           (done),
    .degenerate     (degenerate),
    .gap_max        (gap_max),
    .hop_user       (3'd5),
    .hop_index      (2'd1),
    .user_valid     (1'b1),
    .user_exp       (4'd3),
    .user_max_diag  (16'd0),
    .cfg_lambda     (16'h7800),
    .cfg_eps        (16'h0400),
    .cfg_delta      (16'h0040),
    .half           (1'b0),
    .lane_valid     (lane_valid),
    .lane_op        (lane_op),
    .lane_a         (lane_a),
    .lane_b         (lane_b),
    .lane_conj      (lane_conj),
    .lane_pshift    (lane_pshift),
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
    .breg_row_addr  (breg_row_addr),
    .breg_col_addr  (breg_col_addr),
    .breg_row_data  (256'd0),
    .breg_col_data  (1024'd0),
    .hop_rd_en      (hop_rd_en),
    .hop_rd_addr    (hop_rd_addr),
    .hop_rd_data    (96'd0),
    .est_ce         (est_ce),
    .est_we         (est_we),
    .est_addr       (est_addr),
    .est_wdata      (est_wdata),
    .est_rdata      (192'd0),
    .est_grant      (1'b1),
    .cov_ce         (cov_ce),
    .cov_we         (cov_we),
    .cov_addr       (cov_addr),
    .cov_wdata      (cov_wdata),
    .cov_rdata      (128'd0),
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
        .pshift    (lane_pshift[2*lane +: 2]),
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
    .in_valid  (rsq_valid || foreign_valid),
    .x         (rsq_x | foreign_x),
    .out_valid (rsq_out_valid),
    .m         (rsq_m),
    .k         (rsq_k),
    .zero      (rsq_zero)
  );

  // the user's 64 basis rows at the router's three-cycle read latency
  reg [127:0] bas_mem [0:63];
  reg         bas_req_ce = 1'b0;
  reg         bas_req_we = 1'b0;
  reg [5:0]   bas_req_addr;
  reg [127:0] bas_req_wdata;
  reg [127:0] bas_macro_out;

  always @(posedge clk) begin
    bas_req_ce <= bas_ce;
    bas_req_we <= bas_we;
    bas_req_addr <= bas_addr[5:0];
    bas_req_wdata <= bas_wdata;
    if (bas_req_ce) begin
      if (bas_req_we) begin
        bas_mem[bas_req_addr] <= bas_req_wdata;
        bas_macro_out <= {128{1'bx}};
      end else begin
        bas_macro_out <= bas_mem[bas_req_addr];
      end
    end else begin
      bas_macro_out <= {128{1'bx}};
    end
    bas_rdata <= bas_macro_out;
  end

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

  // Column writes seen at the engine's ports: each column is one burst of 32
  // row writes in bin order, and the gap is counted between bursts.
  int writes = 0;
  int last_write = 0;
  int first_write [0:7];
  int burst_end [0:7];
  int degenerate_pulses = 0;
  bit finished = 1'b0;
  int done_cycle = 0;
  int start_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && busy && bas_we) begin
      automatic int column = writes / 32;
      automatic int row = writes % 32;
      if ((bas_addr[7:6] != 2'd0) || (bas_addr[5:1] != row[4:0]) || (bas_addr[0] != (column >= 4))) begin
        errors++;
        $display("FAIL: write %0d of column %0d went to row %0d", row, column, bas_addr);
      end
      if (row == 0) begin
        first_write[column] = cycle;
      end
      if (row == 31) begin
        burst_end[column] = cycle;
      end
      if ((row != 0) && (cycle != last_write + 1)) begin
        errors++;
        $display("FAIL: column %0d burst broken at row %0d", column, row);
      end
      last_write = cycle;
      writes++;
    end
    if (rst_n && busy && degenerate) begin
      degenerate_pulses++;
    end
    if (done) begin
      finished <= 1'b1;
      done_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !busy) begin
      if ((lane_valid != 0) || (lane_op != 0) || (lane_a != 0) || (lane_b != 0) || (lane_conj != 0) || (lane_pshift != 0) || (lane_preload_i != 0) || (lane_preload_q != 0) || rsq_valid || (rsq_x != 0) || (breg_row_addr != 0) || (breg_col_addr != 0) || hop_rd_en || (hop_rd_addr != 0) || est_ce || est_we || (est_addr != 0) || (est_wdata != 0) || cov_ce || cov_we || (cov_addr != 0) || (cov_wdata != 0) || bas_ce || bas_we || (bas_addr != 0) || (bas_wdata != 0)) begin
        errors++;
        $display("FAIL: a shared output is not zero while idle at %0t", $time);
      end
    end
    if (rst_n && busy && (cov_ce || est_ce || hop_rd_en || (bas_ce && (bas_addr[7:6] != 2'd0)))) begin
      errors++;
      $display("FAIL: an access the engine must not make at %0t", $time);
    end
  end

  initial begin
    string folder;
    int count;
    int flip;
    int entry_errors;
    int gap;
    int largest;
    int total_cycles;
    bit [7:0] replaced;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_gram_schmidt";
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/w.hex"}, w_rows);
    $readmemh({folder, "/q.hex"}, q_rows);
    count = params[0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end
    if (!$value$plusargs("corrupt=%d", flip)) begin
      flip = -1;
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int vector = 0; vector < count; vector++) begin
      replaced = params[vector + 1][7:0];
      for (int r = 0; r < 64; r++) begin
        bas_mem[r] = w_rows[64*vector + r];
      end
      if (flip == vector) begin
        bas_mem[21][70] = !bas_mem[21][70];
        $display("corrupting W row 21 of vector %0d", vector);
      end
      for (int request = 0; request < 5 + vector; request++) begin
        foreign_valid <= 1'b1;
        foreign_x <= 40'd12345 * (request + 1);
        @(posedge clk);
      end
      foreign_valid <= 1'b0;
      foreign_x <= 40'd0;
      repeat (6) @(posedge clk);
      writes = 0;
      degenerate_pulses = 0;
      finished <= 1'b0;
      @(posedge clk);
      start <= 1'b1;
      busy <= 1'b1;
      start_cycle = cycle;
      @(posedge clk);
      start <= 1'b0;
      total_cycles = 0;
      do begin
        @(posedge clk);
        total_cycles++;
        if (total_cycles > 40000) begin
          $fatal(1, "FAIL: vector %0d never finished", vector);
        end
      end while (!finished);
      busy <= 1'b0;
      @(posedge clk);

      entry_errors = 0;
      for (int r = 0; r < 64; r++) begin
        for (int e = 0; e < 4; e++) begin
          checks++;
          if (bas_mem[r][32*e +: 32] !== q_rows[64*vector + r][32*e +: 32]) begin
            errors++;
            entry_errors++;
            if (entry_errors <= 4) begin
              $display("FAIL: vector %0d q%0d[%0d] = %h, expected %h", vector, 4*(r & 1) + e, r >> 1, bas_mem[r][32*e +: 32], q_rows[64*vector + r][32*e +: 32]);
            end
          end
        end
      end
      checks++;
      if (writes != 256) begin
        errors++;
        $display("FAIL: vector %0d wrote %0d rows, expected 256", vector, writes);
      end
      checks++;
      if (degenerate_pulses != $countones(replaced)) begin
        errors++;
        $display("FAIL: vector %0d gave %0d degenerate pulses, expected %0d", vector, degenerate_pulses, $countones(replaced));
      end

      // gaps against the engine's own figure; the bound holds inside a group for regular columns
      largest = 0;
      for (int k = 1; k < 8; k++) begin
        gap = first_write[k] - burst_end[k-1];
        if (gap > largest) begin
          largest = gap;
        end
        $display("vector %0d column %0d: gap %0d cycles%s", vector, k, gap, replaced[k] ? ", replaced column" : ((k == 4) ? ", group change" : ""));
        if ((k != 4) && !replaced[k] && (gap > GAP_LIMIT)) begin
          errors++;
          $display("FAIL: vector %0d column %0d gap %0d over %0d", vector, k, gap, GAP_LIMIT);
        end
      end
      checks++;
      if (gap_max != ((largest > 255) ? 255 : largest)) begin
        errors++;
        $display("FAIL: vector %0d gap_max %0d, measured %0d", vector, gap_max, largest);
      end
      $display("vector %0d: %0d cycles, degenerate %b, largest gap %0d, %0d wrong entries", vector, done_cycle - start_cycle, replaced, largest, entry_errors);
      repeat (3) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS: csir_gram_schmidt LANES=%0d, %0d vectors, %0d checks", LANES, count, checks);
    end else begin
      $fatal(1, "FAIL: csir_gram_schmidt LANES=%0d, %0d errors in %0d checks", LANES, errors, checks);
    end
    $finish;
  end

endmodule
