name,figure,value
compositor,bench_cycles,35070
compositor,bench_drift_plane_cycles,0
compositor,bench_plane_cycles,2082
compositor,bench_sparse_plane_cycles,0
compositor,bench_virus_end_ns,99888
compositor,bench_virus_start_ns,37525
compositor,bench_volume_gap_cycles,11085
compositor,cell_area_um2,434944
compositor,core_area_um2,1.79381e+06
compositor,die_area_um2,1.82624e+06
compositor,excepted_endpoints,0
compositor,exceptions,2
compositor,hold_slack_ns,0.083409
compositor,period_ns,10
compositor,power_mw,47.2528
compositor,setup_slack_ns,0.463348
compositor,synth_cells,18608
compositor,timed_endpoints,25150
compositor,wire_length_um,1.30231e+06
lourmarin_vr,bench_cycles,35070
lourmarin_vr,bench_plane_cycles,2082
lourmarin_vr,bench_virus_end_ns,99888
lourmarin_vr,bench_virus_start_ns,37525
lourmarin_vr,bench_volume_gap_cycles,11085
lourmarin_vr,cell_area_um2,446903
lourmarin_vr,core_area_um2,1.37038e+07
lourmarin_vr,die_area_um2,1.3868e+07
lourmarin_vr,excepted_endpoints,904
lourmarin_vr,exceptions,9
lourmarin_vr,hold_slack_ns,0.051261
lourmarin_vr,max_delays_ns,10
lourmarin_vr,period_ns,10
lourmarin_vr,power_mw,216.444
lourmarin_vr,setup_slack_ns,0.736088
lourmarin_vr,synth_cells,12700
lourmarin_vr,timed_endpoints,33057
lourmarin_vr,wire_length_um,4.19881e+06
