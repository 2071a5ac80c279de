// Reciprocal square root of a 40-bit unsigned integer, 1/sqrt(x) ~= m * 2^-(15 + k).
// The input is normalized by an even shift to xq in [2^14, 2^16), a table gives
// the seed and its square, and two Newton steps refine it. Every multiply and
// every subtraction has a stage of its own, twelve in all, one input a cycle.
module csir_rsqrt (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [39:0] x,
  output wire        out_valid,
  output wire [15:0] m,
  output wire [5:0]  k,
  output wire        zero
);

  localparam [16:0] THREE_HALVES = 17'd98304;

  function [4:0] half_msb;
    input [39:0] value;
    integer bit_index;
    begin
      half_msb = 5'd0;
      for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin
        if (value[bit_index]) begin
          half_msb = bit_index[5:1];
        end
      end
    end
  endfunction

  // valid and the per-input side values travel together
  reg [12:1] valid;
  reg [4:0]  half [1:12];
  reg        is_zero [1:12];

  // Clock gate, open while a request is in the pipeline. The stages have no
  // reset, so the clock also runs for twelve cycles after every reset until
  // they hold the results of the zero input that the engines drive while idle.
  reg [3:0] settle;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 4'd12;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  wire pipe_clk;
  wire pipe_enable = in_valid || (valid != 12'd0) || (settle != 4'd0) || !rst_n;

  csir_clock_gate u_gate (
    .CLK  (clk),
    .ENA  (pipe_enable),
    .SE   (scan_en),
    .GCLK (pipe_clk)
  );

  always @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid <= 12'd0;
    end else begin
      valid <= {valid[11:1], in_valid};
    end
  end

  integer stage;

  always @(posedge pipe_clk) begin
    half[1] <= half_msb(x);
    is_zero[1] <= (x == 40'd0);
    for (stage = 2; stage <= 12; stage = stage + 1) begin
      half[stage] <= half[stage-1];
      is_zero[stage] <= is_zero[stage-1];
    end
  end

  // 1: input register
  reg [39:0] x1;

  always @(posedge pipe_clk) begin
    x1 <= x;
  end

  // 2: normalize, xq = x * 2^(14 - 2k)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [53:0] scaled = {x1, 14'd0} >> {half[1], 1'b0};
  /* verilator lint_on UNUSEDSIGNAL */

  reg [15:0] xq [2:10];

  always @(posedge pipe_clk) begin
    xq[2] <= scaled[15:0];
    for (stage = 3; stage <= 10; stage = stage + 1) begin
      xq[stage] <= xq[stage-1];
    end
  end

  // 3: seed and its square
  wire [14:0] seed;
  wire [14:0] seed_square;

  csir_rsqrt_seed u_seed (
    .index  (xq[2][15:10]),
    .seed   (seed),
    .square (seed_square)
  );

  reg [14:0] y0 [3:6];
  reg [14:0] y0_square;

  always @(posedge pipe_clk) begin
    y0[3] <= seed;
    y0_square <= seed_square;
    for (stage = 4; stage <= 6; stage = stage + 1) begin
      y0[stage] <= y0[stage-1];
    end
  end

  // first Newton step
  // Only the kept bits of the full product are used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [30:0] t0_full = xq[3] * y0_square;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [16:0] t0;

  always @(posedge pipe_clk) begin
    t0 <= t0_full[30:14];
  end

  reg [16:0] h0;

  always @(posedge pipe_clk) begin
    h0 <= THREE_HALVES - t0;
  end

  // Only the kept bits of the full product are used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] p0_full = y0[5] * h0;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [15:0] p0;

  always @(posedge pipe_clk) begin
    p0 <= p0_full[31:16];
  end

  reg [14:0] y1 [7:10];

  always @(posedge pipe_clk) begin
    y1[7] <= p0[15] ? 15'h7fff : p0[14:0];
    for (stage = 8; stage <= 10; stage = stage + 1) begin
      y1[stage] <= y1[stage-1];
    end
  end

  // second Newton step
  // Only the kept bits of the full product are used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [29:0] y1_full = y1[7] * y1[7];
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [14:0] y1_square;

  always @(posedge pipe_clk) begin
    y1_square <= y1_full[29:15];
  end

  // Only the kept bits of the full product are used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [30:0] t1_full = xq[8] * y1_square;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [16:0] t1;

  always @(posedge pipe_clk) begin
    t1 <= t1_full[30:14];
  end

  reg [16:0] h1;

  always @(posedge pipe_clk) begin
    h1 <= THREE_HALVES - t1;
  end

  // Only the kept bits of the full product are used.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] p1_full = y1[10] * h1;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [15:0] p1;

  always @(posedge pipe_clk) begin
    p1 <= p1_full[31:16];
  end

  // 12: limit, and the defined result for zero
  reg [14:0] y2;

  always @(posedge pipe_clk) begin
    if (is_zero[11]) begin
      y2 <= 15'd0;
    end else if (p1[15]) begin
      y2 <= 15'h7fff;
    end else begin
      y2 <= p1[14:0];
    end
  end

  assign out_valid = valid[12];
  assign m = {1'b0, y2};
  assign k = is_zero[12] ? 6'd0 : {1'b0, half[12]};
  assign zero = is_zero[12];

endmodule
