name,figure,value
compositor,bench_cycles,35468
compositor,bench_plane_cycles,2114
compositor,bench_virus_end_ns,101168
compositor,bench_virus_start_ns,37845
compositor,bench_volume_gap_cycles,11193
compositor,cell_area_um2,428024
compositor,core_area_um2,1.79381e+06
compositor,die_area_um2,1.82624e+06
compositor,excepted_endpoints,0
compositor,exceptions,2
compositor,hold_slack_ns,0.137308
compositor,period_ns,10
compositor,power_mw,45.4664
compositor,setup_slack_ns,0.308547
compositor,synth_cells,18247
compositor,timed_endpoints,24338
compositor,wire_length_um,1.26906e+06
