name,figure,value
csir_slice,bench_gs_gap_cycles,255
csir_slice,bench_hop_cycles,20731
csir_slice,bench_mac_lanes,4
csir_slice,cell_area_um2,21510.6
csir_slice,core_area_um2,48058
csir_slice,die_area_um2,48058
csir_slice,excepted_endpoints,0
csir_slice,exceptions,4
csir_slice,hold_slack_ns,0.004455
csir_slice,period_ns,0.952
csir_slice,power_mw,121.344
csir_slice,setup_slack_ns,0.024671
csir_slice,synth_cells,114644
csir_slice,timed_endpoints,115032
csir_slice,wire_length_um,1.38133e+06
