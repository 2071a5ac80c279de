// Release pulses of the hop writer: the pending count never wraps
module csir_hop_writer_pending_check (
  input wire       clk,
  input wire       rst_n,
  input wire       hop_end,
  input wire       release_en,
  input wire       discard,
  input wire [1:0] pending,
  input wire [1:0] pending_sum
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

  // A hop_end follows the last beat of its hop and never comes with a beat,
  // and the next hop starts with a beat, so two hop_end strobes are never
  // adjacent. The edge registers in front of the unit only delay or clear
  // them.
  reg end_last = 1'b0;

  always @(posedge clk) begin
    end_last <= hop_end;
  end

  always @(*) begin
    if (hop_end) begin
      end_apart: assume (!end_last);
    end
  end

  // release_en is the align engine's samples_done, which
  // csir_align_release.sby proves is never high in two cycles in a row
  reg release_last = 1'b0;

  always @(posedge clk) begin
    release_last <= release_en;
  end

  always @(*) begin
    if (release_en) begin
      release_apart: assume (!release_last);
    end
  end

  // the true sum, which the two-bit pending_sum would wrap
  wire [2:0] sum_wide = {1'b0, pending} + {2'b00, discard} + {2'b00, release_en};
  wire [1:0] pending_next = pending_sum - 2'd1;

  always @(*) begin
    if (started && rst_n) begin
      sum_kept: assert (sum_wide <= 3'd2);
      if (pending_sum != 2'd0) begin
        next_below_two: assert (!pending_next[1]);
      end
    end
  end

endmodule

bind csir_hop_writer csir_hop_writer_pending_check u_pending_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .hop_end     (hop_end),
  .release_en  (release_en),
  .discard     (discard),
  .pending     (pending),
  .pending_sum (pending_sum)
);
