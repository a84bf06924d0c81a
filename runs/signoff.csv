name,figure,value
compositor,bench_cycles,35468
compositor,bench_plane_cycles,2114
compositor,bench_virus_end_ns,101168
compositor,bench_virus_start_ns,37845
compositor,bench_volume_gap_cycles,11193
compositor,cell_area_um2,418161
compositor,core_area_um2,1.79381e+06
compositor,die_area_um2,1.82624e+06
compositor,excepted_endpoints,0
compositor,exceptions,2
compositor,hold_slack_ns,0.062447
compositor,period_ns,10
compositor,power_mw,46.0508
compositor,setup_slack_ns,0.556012
compositor,synth_cells,18250
compositor,timed_endpoints,24850
compositor,wire_length_um,1.2504e+06
lourmarin_vr,bench_cycles,35468
lourmarin_vr,bench_plane_cycles,2114
lourmarin_vr,bench_virus_end_ns,101168
lourmarin_vr,bench_virus_start_ns,37845
lourmarin_vr,bench_volume_gap_cycles,11193
lourmarin_vr,cell_area_um2,429173
lourmarin_vr,core_area_um2,1.37038e+07
lourmarin_vr,die_area_um2,1.3868e+07
lourmarin_vr,excepted_endpoints,906
lourmarin_vr,exceptions,9
lourmarin_vr,hold_slack_ns,0.05452
lourmarin_vr,max_delays_ns,10
lourmarin_vr,period_ns,10
lourmarin_vr,power_mw,210.899
lourmarin_vr,setup_slack_ns,1.15574
lourmarin_vr,synth_cells,12701
lourmarin_vr,timed_endpoints,33002
lourmarin_vr,wire_length_um,4.20232e+06
