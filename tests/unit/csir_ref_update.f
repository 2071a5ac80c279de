tests/unit/csir_ref_update_tb.sv
rtl/csir_ref_update.v
rtl/csir_mac_lane.v
