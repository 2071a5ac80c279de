# csir_top: spine logic and four csir_slice instances
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_srs_*"
modes = ["func"]
input_ns = [0.05, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "m_axis_csi_*"
modes = ["func"]
input_ns = [0.05, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.05, 0.950]
output_ns = [0.0, 0.950]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: one port-hop per 12,288 x 8 / LANES cycles per slice
[[goal]]
figure = "hop_lane_cycles"
value = "bench_hop_cycles * bench_mac_lanes"
max = 98304

[[goal]]
figure = "bench_mac_lanes"
min = 4
max = 8

# Gram-Schmidt: last normalized entry of one column to the first of the next
[[goal]]
figure = "bench_gs_gap_cycles"
max = 40

# outline at RTL freeze: four slice outlines, the spine column, the channel
# between the rows and the north and south strips
[[goal]]
figure = "die_area_um2"
max = 231245
