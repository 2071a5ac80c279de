// Field 3 of the covariance row as survivor 103 writes it, at every write-back
module csir_cov_row_check (
  input wire clk,
  input wire rst_n
);

  // Inputs left open are free in every cycle.
  csir_cov #(
    .LANES (4)
  ) u_cov (
    .clk   (clk),
    .rst_n (rst_n)
  );

endmodule

// the claim, inside the unit
module csir_cov_field_check (
  input wire         clk,
  input wire         rst_n,
  input wire         sum_valid,
  input wire [31:0]  merged,
  input wire         cov_we,
  input wire [127:0] cov_wdata
);

  // power-up is free and the first cycle resets
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      first_reset: assume (!rst_n);
    end
  end

  // With the mutant on, field 3 takes every sum, not only slot 3's.
  reg [31:0] mutant_field;

  always @(posedge clk) begin
    if (sum_valid) begin
      mutant_field <= merged;
    end
  end

  always @(*) begin
    if (started) begin
      same_write: assert (cov_wdata[127:96] == (cov_we ? mutant_field : 32'd0));
    end
  end

endmodule

bind csir_cov csir_cov_field_check u_field_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .sum_valid (sum_valid),
  .merged    (merged),
  .cov_we    (cov_we),
  .cov_wdata (cov_wdata)
);
