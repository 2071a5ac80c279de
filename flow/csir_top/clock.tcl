# csir_top clock trees

# Clock wires are estimated on M5, where the trunks run, in place of the
# kit's mean over all layers, which is over twice as resistive.
set_wire_rc -clock -layer M5

# clk runs down the spine column to the stations and the slices' clk pins,
# and clk_reg gets a tree of its own at the north end.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels
