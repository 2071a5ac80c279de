tests/unit/csir_align_tb.sv
rtl/csir_align.v
rtl/csir_mac_lane.v
rtl/csir_adder_tree.v
rtl/csir_rsqrt.v
rtl/csir_rsqrt_seed.v
rtl/csir_clock_gate.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
