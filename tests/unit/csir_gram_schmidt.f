tests/unit/csir_gram_schmidt_tb.sv
rtl/csir_gram_schmidt.v
rtl/csir_clock_gate.v
rtl/csir_dft_rom.v
rtl/csir_mac_lane.v
rtl/csir_adder_tree.v
rtl/csir_rsqrt.v
rtl/csir_rsqrt_seed.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
