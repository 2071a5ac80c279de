tests/unit/csir_cov_tb.sv
rtl/csir_cov.v
rtl/csir_mac_lane.v
