tests/unit/csir_subspace_tb.sv
rtl/csir_subspace.v
rtl/csir_mac_lane.v
rtl/csir_clock_gate.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
