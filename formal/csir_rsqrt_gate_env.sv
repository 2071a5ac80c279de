// Environment of the reciprocal square root's clock gate proof
module csir_rsqrt_gate_env (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        in_valid,
  input wire [39:0] x
);

  // reset at power-up
  reg init = 1'b1;

  always @(posedge clk) begin
    init <= 1'b0;
  end

  always @(*) begin
    if (init) begin
      assume (!rst_n);
    end
  end

  // functional mode
  always @(*) begin
    assume (!scan_en);
  end

  // The input is zero without a request once the first reset edge has
  // passed. The fit, align and Gram-Schmidt engines register rsq_x as their
  // request or zero, with rsq_valid beside it and the same reset; the other
  // sources tie both to zero, and the router ORs them.
  always @(*) begin
    if (!init && !in_valid) begin
      assume (x == 40'd0);
    end
  end

  wire        out_valid;
  wire [15:0] m;
  wire [5:0]  k;
  wire        zero;

  csir_rsqrt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .x         (x),
    .out_valid (out_valid),
    .m         (m),
    .k         (k),
    .zero      (zero)
  );

endmodule
