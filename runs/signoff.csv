name,figure,value
kabru_mac,bench_cycles,2737
kabru_mac,bench_mac_full_line_cycles,11
kabru_mac,bench_mac_line_cycles,11
kabru_mac,bench_mac_partial_line_cycles,11
kabru_mac,bench_mac_read_line_cycles,11
kabru_mac,bench_mixed_mac_line_cycles,13.14
kabru_mac,bench_mixed_tag_line_cycles,13.11
kabru_mac,bench_tag_line_cycles,2
kabru_mac,bench_workload_end_ns,5309.8
kabru_mac,bench_workload_line_cycles,11
kabru_mac,bench_workload_start_ns,2262.9
kabru_mac,cell_area_um2,5756.11
kabru_mac,core_area_um2,9914.92
kabru_mac,die_area_um2,10353
kabru_mac,excepted_endpoints,0
kabru_mac,exceptions,2
kabru_mac,hold_slack_ns,0.009941
kabru_mac,period_ns,1.111
kabru_mac,power_mw,24.9143
kabru_mac,setup_slack_ns,0.119015
kabru_mac,synth_cells,37213
kabru_mac,timed_endpoints,22462
kabru_mac,wire_length_um,232406
kabru_mte,bench_cycles,2737
kabru_mte,bench_mac_full_line_cycles,11
kabru_mte,bench_mac_line_cycles,11
kabru_mte,bench_mac_partial_line_cycles,11
kabru_mte,bench_mac_read_line_cycles,11
kabru_mte,bench_mixed_mac_line_cycles,13.14
kabru_mte,bench_mixed_tag_line_cycles,13.11
kabru_mte,bench_tag_line_cycles,2
kabru_mte,bench_workload_end_ns,5309.8
kabru_mte,bench_workload_line_cycles,11
kabru_mte,bench_workload_start_ns,2262.9
kabru_mte,cell_area_um2,10762.6
kabru_mte,core_area_um2,56118.4
kabru_mte,die_area_um2,57155.2
kabru_mte,excepted_endpoints,72
kabru_mte,exceptions,22
kabru_mte,hold_slack_ns,0.010072
kabru_mte,max_delays_ns,13.333
kabru_mte,period_ns,1.111
kabru_mte,power_mw,104.644
kabru_mte,setup_slack_ns,-0.058491
kabru_mte,synth_cells,72474
kabru_mte,timed_endpoints,70122
kabru_mte,wire_length_um,1.07553e+06
