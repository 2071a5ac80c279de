tests/unit/csir_rsqrt_tb.sv
rtl/csir_rsqrt.v
rtl/csir_rsqrt_seed.v
rtl/csir_clock_gate.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
