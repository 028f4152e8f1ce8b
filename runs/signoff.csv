name,figure,value
pearlite_dtu,bench_cycles,5382
pearlite_dtu,bench_ingress_beats_per_kcycle,1000
pearlite_dtu,bench_unaligned_write_ps_per_packet,4245
pearlite_dtu,bench_write_beats_per_kcycle,1000
pearlite_dtu,cell_area_um2,12994.8
pearlite_dtu,core_area_um2,43722.5
pearlite_dtu,die_area_um2,45533.4
pearlite_dtu,excepted_endpoints,348
pearlite_dtu,exceptions,11
pearlite_dtu,hold_slack_ns,0.008199
pearlite_dtu,max_delays_ns,0.9
pearlite_dtu,period_ns,0.943
pearlite_dtu,power_mw,135.43
pearlite_dtu,setup_slack_ns,0.01037
pearlite_dtu,synth_cells,78939
pearlite_dtu,timed_endpoints,66461
pearlite_dtu,wire_length_um,810667
pearlite_dtu_b0,bench_cycles,5382
pearlite_dtu_b0,bench_ingress_beats_per_kcycle,1000
pearlite_dtu_b0,bench_unaligned_write_ps_per_packet,4245
pearlite_dtu_b0,bench_write_beats_per_kcycle,1000
pearlite_dtu_b0,cell_area_um2,13048.6
pearlite_dtu_b0,core_area_um2,43722.5
pearlite_dtu_b0,die_area_um2,45533.4
pearlite_dtu_b0,excepted_endpoints,348
pearlite_dtu_b0,exceptions,11
pearlite_dtu_b0,hold_slack_ns,0.008622
pearlite_dtu_b0,max_delays_ns,0.9
pearlite_dtu_b0,period_ns,0.943
pearlite_dtu_b0,power_mw,135.505
pearlite_dtu_b0,setup_slack_ns,0.015541
pearlite_dtu_b0,synth_cells,78939
pearlite_dtu_b0,timed_endpoints,66461
pearlite_dtu_b0,wire_length_um,824313
