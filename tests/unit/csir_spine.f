+incdir+tests/unit
tests/unit/csir_spine_tb.sv
tests/unit/csir_slice_double.sv
rtl/csir_top.v
rtl/csir_ingest.v
rtl/csir_station.v
rtl/csir_pair_merge.v
rtl/csir_link_receiver.v
rtl/csir_egress.v
rtl/csir_regs.v
rtl/csir_crossing.v
rtl/csir_fifo.v
rtl/csir_pipe.v
rtl/csir_delay.v
rtl/csir_reset_sync.v
rtl/csir_sync.v
rtl/csir_clock_mux.v
rtl/csir_clock_gate.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
