# csir_slice: the hardened slice, four instances at the top
kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram_256x64 = 0.9
macro_mw.fakeregfile_128x64 = 0.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# outline at RTL freeze: 63% utilization of the core less the memories
[[goal]]
figure = "die_area_um2"
max = 50376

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
