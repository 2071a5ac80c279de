// Shift through every scan chain of a layout netlist at once
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = `CHAINS;
  localparam integer MAX_CYCLES = 20000;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Shift mode: scan_en and test_mode high, every other input left open, so
  // that nothing but the chains can carry a known value to scan_out.
  `DUT u_dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer early [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer cycles;
  integer cycle;
  integer chain;
  integer failed;
  reg expected;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAIL chain 0: no usable +cycles");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("FAIL chain %0d: no +length or +invert", chain);
        $finish;
      end
      mismatches[chain] = 0;
      early[chain] = 0;
      checked[chain] = 0;
      first_bad[chain] = -1;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Pattern: 0011 for the first eight bits, then a different LFSR stream
    // per chain. Data go in on the falling edge and scan_out is sampled just
    // before the next rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < 8) begin
          scan_in[chain] = cycle[1];
        end else begin
          lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          scan_in[chain] = lfsr[chain][0];
        end
      end
      sent[cycle] = scan_in;
      #5 clk = 1'b1;
      #4;

      // Before a chain has filled, its output must still be unknown; after,
      // it is the bit sent length - 1 cycles earlier, inverted as traced.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle < length[chain] - 1) begin
          if (scan_out[chain] !== 1'bx) begin
            early[chain] = early[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end else begin
          expected = sent[cycle - length[chain] + 1][chain] ^ invert[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      #1 clk = 1'b0;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && early[chain] == 0 && checked[chain] > 0) begin
        $display("pass chain %0d: %0d flops, %0d bits out as sent", chain, length[chain], checked[chain]);
      end else begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, %0d known before the chain filled, first at cycle %0d",
                 chain, length[chain], mismatches[chain], checked[chain], early[chain], first_bad[chain]);
      end
    end
    $display("scan shift bench: done, %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
