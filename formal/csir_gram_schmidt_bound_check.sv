// The Gram-Schmidt bound passes every value that its registers reach
module csir_gram_schmidt_bound_check (
  input wire       clk,
  input wire       rst_n,
  input wire [2:0] issue_select,
  input wire [2:0] tag_slot_7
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

  wire [2:0] select_bound;
  wire [2:0] tag_bound;

  csir_gram_schmidt_bound u_bound (
    .issue_select       (issue_select),
    .tag_slot_7         (tag_slot_7),
    .issue_select_bound (select_bound),
    .tag_slot_7_bound   (tag_bound)
  );

  always @(*) begin
    if (ticks == 3'd7) begin
      select_kept: assert (select_bound == issue_select);
      tag_kept: assert (tag_bound == tag_slot_7);
    end
  end

endmodule

bind csir_gram_schmidt csir_gram_schmidt_bound_check u_bound_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .issue_select (issue_select),
  .tag_slot_7   (tag_slot[7])
);
