tests/unit/csir_mac_lane_tb.sv
rtl/csir_mac_lane.v
rtl/csir_adder_tree.v
