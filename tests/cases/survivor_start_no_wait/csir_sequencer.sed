# the sequencer leaves its fit phase without waiting for fit_done
/PHASE_FIT: begin/{n;s/if (fit_done) begin/if (1'b1) begin/;}
