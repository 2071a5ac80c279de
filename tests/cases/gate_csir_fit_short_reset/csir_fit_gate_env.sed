# resets of three cycles
s/localparam \[2:0\] RESET_CYCLES = 3'd7;/localparam [2:0] RESET_CYCLES = 3'd3;/
