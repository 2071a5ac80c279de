// Hop buffer release of the align engine: never two pulses in a row
module csir_align_release_check (
  input wire clk,
  input wire rst_n,
  input wire samples_done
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

  reg done_last = 1'b0;

  always @(posedge clk) begin
    done_last <= samples_done;
  end

  always @(*) begin
    if (started && samples_done) begin
      done_apart: assert (!done_last);
    end
  end

endmodule

bind csir_align csir_align_release_check u_release_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .samples_done (samples_done)
);
