// Random commands into one MAC lane and the adder tree, checked against integer arithmetic
`timescale 1ns/1ps
module csir_mac_lane_tb;

  parameter LANES = 4;
  localparam COMMANDS = 4000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  reg  [LANES-1:0]    valid;
  reg  [2*LANES-1:0]  op;
  reg  [32*LANES-1:0] a;
  reg  [32*LANES-1:0] b;
  reg  [LANES-1:0]    conj_b;
  reg  [40*LANES-1:0] preload_i;
  reg  [40*LANES-1:0] preload_q;
  wire [40*LANES-1:0] acc_i;
  wire [40*LANES-1:0] acc_q;
  wire [42:0]         sum_i;
  wire [42:0]         sum_q;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      csir_mac_lane dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .valid     (valid[lane]),
        .op        (op[2*lane +: 2]),
        .a         (a[32*lane +: 32]),
        .b         (b[32*lane +: 32]),
        .conj_b    (conj_b[lane]),
        .preload_i (preload_i[40*lane +: 40]),
        .preload_q (preload_q[40*lane +: 40]),
        .acc_i     (acc_i[40*lane +: 40]),
        .acc_q     (acc_q[40*lane +: 40])
      );
    end
  endgenerate

  csir_adder_tree #(.LANES(LANES)) tree (
    .clk   (clk),
    .acc_i (acc_i),
    .acc_q (acc_q),
    .sum_i (sum_i),
    .sum_q (sum_q)
  );

  // expected accumulators, indexed by the cycle in which acc shows them
  longint expect_i [0:LANES-1][0:COMMANDS+8];
  longint expect_q [0:LANES-1][0:COMMANDS+8];
  longint model_i [0:LANES-1];
  longint model_q [0:LANES-1];
  longint total_i [0:COMMANDS+8];
  longint total_q [0:COMMANDS+8];
  int errors = 0;
  int checks = 0;

  function automatic longint wrap40(input longint value);
    longint low;
    low = value & 64'hFF_FFFF_FFFF;
    if (low >= 64'h80_0000_0000) begin
      low = low - 64'h100_0000_0000;
    end
    return low;
  endfunction

  function automatic longint sx40(input logic [39:0] value);
    return {{24{value[39]}}, value};
  endfunction

  function automatic longint sx16(input logic [15:0] value);
    return {{48{value[15]}}, value};
  endfunction

  function automatic logic [15:0] pick16(input int kind);
    case (kind)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  // Commands are driven after each rising edge and acc and the sum are
  // checked at the falling edge.
  reg started = 1'b0;
  reg driving = 1'b0;
  reg finished = 1'b0;
  int issued = 0;
  int now = 0;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      model_i[n] = 0;
      model_q[n] = 0;
    end
    valid = '0;
    op = '0;
    a = '0;
    b = '0;
    conj_b = '0;
    preload_i = '0;
    preload_q = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    started <= 1'b1;
    wait (finished);
    $display("mac lane: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (started && issued < COMMANDS) begin
      for (int n = 0; n < LANES; n++) begin
        logic        cmd_valid;
        logic [1:0]  cmd_op;
        logic [15:0] ai;
        logic [15:0] aq;
        logic [15:0] bi;
        logic [15:0] bq;
        logic        cj;
        longint      pi;
        longint      pq;
        longint      pre_i;
        longint      pre_q;
        cmd_valid = (issued < 4) ? 1'b1 : ($urandom_range(0, 7) != 0);
        cmd_op = (issued < 4) ? 2'd1 : 2'($urandom_range(0, 3));
        ai = pick16($urandom_range(0, 9));
        aq = pick16($urandom_range(0, 9));
        bi = pick16($urandom_range(0, 9));
        bq = pick16($urandom_range(0, 9));
        cj = 1'($urandom);
        pre_i = wrap40({$urandom, $urandom});
        pre_q = wrap40({$urandom, $urandom});
        valid[n] <= cmd_valid;
        op[2*n +: 2] <= cmd_op;
        a[32*n +: 32] <= {aq, ai};
        b[32*n +: 32] <= {bq, bi};
        conj_b[n] <= cj;
        preload_i[40*n +: 40] <= pre_i[39:0];
        preload_q[40*n +: 40] <= pre_q[39:0];
        if (cj) begin
          pi = sx16(ai) * sx16(bi) + sx16(aq) * sx16(bq);
          pq = sx16(aq) * sx16(bi) - sx16(ai) * sx16(bq);
        end else begin
          pi = sx16(ai) * sx16(bi) - sx16(aq) * sx16(bq);
          pq = sx16(aq) * sx16(bi) + sx16(ai) * sx16(bq);
        end
        if (cmd_valid) begin
          case (cmd_op)
            2'd0: begin
              model_i[n] = wrap40(model_i[n] + pi);
              model_q[n] = wrap40(model_q[n] + pq);
            end
            2'd1: begin
              model_i[n] = wrap40(pi);
              model_q[n] = wrap40(pq);
            end
            2'd2: begin
              model_i[n] = wrap40(pre_i + pi);
              model_q[n] = wrap40(pre_q + pq);
            end
            default: begin
            end
          endcase
        end
        expect_i[n][issued + 3] = model_i[n];
        expect_q[n][issued + 3] = model_q[n];
      end
      issued <= issued + 1;
      driving <= 1'b1;
    end else if (started) begin
      valid <= '0;
    end
  end

  // The count starts in the cycle of the first command.
  always @(negedge clk) begin
    if (driving) begin
      if (now >= 3 && now < COMMANDS + 3) begin
        longint ti;
        longint tq;
        ti = 0;
        tq = 0;
        for (int n = 0; n < LANES; n++) begin
          checks++;
          if (sx40(acc_i[40*n +: 40]) != expect_i[n][now] || sx40(acc_q[40*n +: 40]) != expect_q[n][now]) begin
            errors++;
            if (errors < 10) begin
              $display("lane %0d cycle %0d: acc (%0d, %0d) expected (%0d, %0d)", n, now, sx40(acc_i[40*n +: 40]), sx40(acc_q[40*n +: 40]), expect_i[n][now], expect_q[n][now]);
            end
          end
          ti += expect_i[n][now];
          tq += expect_q[n][now];
        end
        total_i[now] = ti;
        total_q[now] = tq;
        if (now >= 5) begin
          checks++;
          if ({{21{sum_i[42]}}, sum_i} != total_i[now - 2] || {{21{sum_q[42]}}, sum_q} != total_q[now - 2]) begin
            errors++;
            if (errors < 10) begin
              $display("tree cycle %0d: sum (%0d, %0d) expected (%0d, %0d)", now, $signed(sum_i), $signed(sum_q), total_i[now - 2], total_q[now - 2]);
            end
          end
        end
      end
      if (now == COMMANDS + 3) begin
        finished <= 1'b1;
      end
      now <= now + 1;
    end
  end

  initial begin
    #100000;
    $error("BENCH FAIL watchdog");
    $finish;
  end

endmodule
