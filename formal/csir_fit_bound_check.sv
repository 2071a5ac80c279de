// The fit engine's bound passes every value that its registers reach
module csir_fit_bound_check (
  input wire       clk,
  input wire       rst_n,
  input wire [9:0]  op1_a,
  input wire [12:0] op1_b,
  input wire        op1_valid,
  input wire [2:0]  op1_row,
  input wire [2:0]  op1_col,
  input wire        jmode,
  input wire [4:0]  op1_aslot,
  input wire [4:0]  op1_bslot
);

  // Power-up is free and the first cycle resets. The claim holds from the
  // seventh clock on, which the equivalence jobs' eight cycles of reset
  // cover with the slice's one cycle of reset delay.
  reg [2:0] ticks = 3'd0;

  always @(posedge clk) begin
    if (ticks != 3'd7) begin
      ticks <= ticks + 3'd1;
    end
  end

  always @(*) begin
    if (ticks == 3'd0) begin
      first_reset: assume (!rst_n);
    end
  end

  wire [4:0] aslot_bound;
  wire [4:0] bslot_bound;

  csir_fit_bound u_bound (
    .op1_a           (op1_a),
    .op1_b           (op1_b),
    .op1_valid       (op1_valid),
    .op1_row         (op1_row),
    .op1_col         (op1_col),
    .jmode           (jmode),
    .op1_aslot       (op1_aslot),
    .op1_bslot       (op1_bslot),
    .op1_aslot_bound (aslot_bound),
    .op1_bslot_bound (bslot_bound)
  );

  always @(*) begin
    if (ticks == 3'd7) begin
      aslot_kept: assert (aslot_bound == op1_aslot);
      bslot_kept: assert (bslot_bound == op1_bslot);
    end
  end

endmodule

bind csir_fit csir_fit_bound_check u_bound_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .op1_a     (op1_a),
  .op1_b     (op1_b),
  .op1_valid (op1_valid),
  .op1_row   (op1_row),
  .op1_col   (op1_col),
  .jmode     (jmode),
  .op1_aslot (op1_aslot),
  .op1_bslot (op1_bslot)
);
