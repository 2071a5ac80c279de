tests/unit/csir_subspace_tb.sv
rtl/csir_subspace.v
rtl/csir_mac_lane.v
