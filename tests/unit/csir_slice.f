+incdir+tests/unit
tests/unit/csir_slice_tb.sv
rtl/csir_slice.v
rtl/csir_hop_writer.v
rtl/csir_user_state.v
rtl/csir_sequencer.v
rtl/csir_dft_rom.v
rtl/csir_operand_router.v
rtl/csir_clock_gate.v
rtl/csir_mac_lane.v
rtl/csir_adder_tree.v
rtl/csir_rsqrt.v
rtl/csir_rsqrt_seed.v
rtl/csir_mem_hop.v
rtl/csir_mem_est.v
rtl/csir_mem_cov.v
rtl/csir_mem_basis.v
rtl/csir_egress_reader.v
rtl/csir_fit.v
rtl/csir_align.v
rtl/csir_cov.v
rtl/csir_subspace.v
rtl/csir_gram_schmidt.v
rtl/csir_ref_update.v
models/fakeregfile_128x64.v
models/fakeram_256x128.v
models/fakeram_256x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
