// Reciprocal square root against the model's vectors, then every normalized input against the formula
`timescale 1ns/1ps
module csir_rsqrt_tb;

  parameter LANES = 4;
  localparam LATENCY = 12;
  localparam MAX_VECTORS = 8192;

  // The unit's formula, written out apart from the RTL: {zero, k[5:0], m[15:0]}
  function automatic [22:0] rsqrt_reference(input [39:0] value);
    int msb;
    int shift;
    longint xq;
    longint y;
    if (value == 40'd0) begin
      return {1'b1, 6'd0, 16'd0};
    end
    msb = 39;
    while (!value[msb]) begin
      msb--;
    end
    shift = 2 * (msb / 2) - 14;
    xq = (shift >= 0) ? (longint'(value) >> shift) : (longint'(value) << (-shift));
    y = longint'($floor(32768.0 / $sqrt(((xq >> 10) + 0.5) / 16.0) + 0.5));
    if (y > 32767) begin
      y = 32767;
    end
    for (int step = 0; step < 2; step++) begin
      y = (y * (98304 - ((xq * ((y * y) >> 15)) >> 14))) >> 16;
      if (y > 32767) begin
        y = 32767;
      end
    end
    return {1'b0, 6'(msb / 2), y[15:0]};
  endfunction

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.476 clk = ~clk;

  reg         in_valid = 1'b0;
  reg  [39:0] x = 40'd0;
  wire        out_valid;
  wire [15:0] m;
  wire [5:0]  k;
  wire        zero;

  csir_rsqrt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .x         (x),
    .out_valid (out_valid),
    .m         (m),
    .k         (k),
    .zero      (zero)
  );

  reg [63:0] vectors [0:MAX_VECTORS];

  // expected result of each input, carried beside the pipeline
  reg [22:0] expect_pipe [1:LATENCY];
  reg        valid_pipe [1:LATENCY];
  reg [39:0] x_pipe [1:LATENCY];
  reg [22:0] expected = 23'd0;

  always @(posedge clk) begin
    valid_pipe[1] <= in_valid && rst_n;
    expect_pipe[1] <= expected;
    x_pipe[1] <= x;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      valid_pipe[stage] <= valid_pipe[stage-1];
      expect_pipe[stage] <= expect_pipe[stage-1];
      x_pipe[stage] <= x_pipe[stage-1];
    end
  end

  int errors = 0;
  int checks = 0;

  initial begin
    for (int stage = 1; stage <= LATENCY; stage++) begin
      valid_pipe[stage] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid !== valid_pipe[LATENCY]) begin
        errors++;
        $display("FAIL: out_valid %b, expected %b at %0t", out_valid, valid_pipe[LATENCY], $time);
      end else if (out_valid) begin
        checks++;
        if ({zero, k, m} !== expect_pipe[LATENCY]) begin
          errors++;
          if (errors <= 8) begin
            $display("FAIL: x %h gives zero %b k %0d m %0d, expected zero %b k %0d m %0d", x_pipe[LATENCY], zero, k, m,
                     expect_pipe[LATENCY][22], expect_pipe[LATENCY][21:16], expect_pipe[LATENCY][15:0]);
          end
        end
      end
    end
  end

  initial begin
    string folder;
    int count;
    int flip;
    int idle;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_rsqrt";
    end
    $readmemh({folder, "/vectors.hex"}, vectors);
    count = vectors[0][31:0];
    if ((count < 1) || (count > MAX_VECTORS)) begin
      $fatal(1, "FAIL: no vectors read from %s", folder);
    end
    if (!$value$plusargs("corrupt=%d", flip)) begin
      flip = -1;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // the model's vectors, back to back with a few idle cycles between
    for (int index = 1; index <= count; index++) begin
      in_valid <= 1'b1;
      x <= vectors[index][62:23];
      expected <= vectors[index][22:0] ^ ((index == flip + 1) ? 23'd1 : 23'd0);
      @(posedge clk);
      if ((index % 97) == 0) begin
        in_valid <= 1'b0;
        x <= 40'hx;
        idle = index % 5;
        repeat (idle) @(posedge clk);
      end
    end

    // every xq in [2^14, 2^16) at each even shift of a sample of them
    for (int value = 1 << 14; value < (1 << 16); value++) begin
      in_valid <= 1'b1;
      x <= 40'(value) << (2 * (value % 13));
      expected <= rsqrt_reference(40'(value) << (2 * (value % 13)));
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);

    if ((errors == 0) && (checks == count + (3 << 14))) begin
      $display("PASS: csir_rsqrt, %0d results checked", checks);
    end else begin
      $fatal(1, "FAIL: csir_rsqrt, %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
