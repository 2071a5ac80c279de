name,figure,value
csir_slice,bench_gs_gap_cycles,40
csir_slice,bench_hop_cycles,20018
csir_slice,bench_mac_lanes,4
csir_slice,bench_tracked_from_ns,158155
csir_slice,cell_area_um2,23285.3
csir_slice,core_area_um2,50375.9
csir_slice,die_area_um2,50375.9
csir_slice,excepted_endpoints,0
csir_slice,exceptions,4
csir_slice,hold_slack_ns,0.003799
csir_slice,hop_lane_cycles,80072
csir_slice,period_ns,0.952
csir_slice,power_mw,56.8891
csir_slice,setup_slack_ns,0.02854
csir_slice,synth_cells,128549
csir_slice,timed_endpoints,131090
csir_slice,wire_length_um,1.47209e+06
csir_top,bench_gs_gap_cycles,40
csir_top,bench_hop_cycles,20018
csir_top,bench_mac_lanes,4
csir_top,bench_tracked_from_ns,158155
csir_top,cell_area_um2,5054.4
csir_top,core_area_um2,231057
csir_top,die_area_um2,231244
csir_top,excepted_endpoints,20
csir_top,exceptions,12
csir_top,hold_slack_ns,0.010627
csir_top,hop_lane_cycles,80072
csir_top,max_delays_ns,4.856
csir_top,period_ns,0.952
csir_top,power_mw,232.821
csir_top,setup_slack_ns,0.032332
csir_top,synth_cells,17831
csir_top,timed_endpoints,34400
csir_top,wire_length_um,453864
