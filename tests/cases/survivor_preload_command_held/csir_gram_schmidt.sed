# the lane commands held through reset, so a LOAD can leave on the first
# cycle after it together with the reset's preload
/^ *lane_valid <= {LANES{1'b0}};$/d
/^ *lane_op <= {2\*LANES{1'b0}};$/d
