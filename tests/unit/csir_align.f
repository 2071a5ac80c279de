tests/unit/csir_align_tb.sv
rtl/csir_align.v
rtl/csir_mac_lane.v
rtl/csir_adder_tree.v
rtl/csir_basis_regs.v
rtl/csir_rsqrt.v
rtl/csir_rsqrt_seed.v
