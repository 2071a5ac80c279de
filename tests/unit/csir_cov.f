tests/unit/csir_cov_tb.sv
rtl/csir_cov.v
rtl/csir_clock_gate.v
rtl/csir_mac_lane.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
