tests/unit/csir_gram_schmidt_tb.sv
rtl/csir_gram_schmidt.v
rtl/csir_dft_rom.v
rtl/csir_mac_lane.v
rtl/csir_adder_tree.v
rtl/csir_rsqrt.v
rtl/csir_rsqrt_seed.v
