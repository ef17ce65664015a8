name,figure,value
d2d_bridge,bench_in_beats_per_kcycle,1000
d2d_bridge,bench_out_beats_per_kcycle,1000
d2d_bridge,bench_read_in_beats_per_kcycle,1000
d2d_bridge,bench_read_out_beats_per_kcycle,1000
d2d_bridge,cell_area_um2,16154.3
d2d_bridge,core_area_um2,41667
d2d_bridge,die_area_um2,42608.4
d2d_bridge,excepted_endpoints,3180
d2d_bridge,exceptions,27
d2d_bridge,hold_slack_ns,0.007879
d2d_bridge,max_delays_ns,0.6666
d2d_bridge,period_ns,0.6666
d2d_bridge,power_mw,236.276
d2d_bridge,setup_slack_ns,0.022645
d2d_bridge,synth_cells,74828
d2d_bridge,timed_endpoints,104420
d2d_bridge,wire_length_um,955259
d2d_bridge_1600,bench_in_beats_per_kcycle,1000
d2d_bridge_1600,bench_out_beats_per_kcycle,1000
d2d_bridge_1600,bench_read_in_beats_per_kcycle,1000
d2d_bridge_1600,bench_read_out_beats_per_kcycle,1000
d2d_bridge_1600,cell_area_um2,16219.5
d2d_bridge_1600,core_area_um2,41667
d2d_bridge_1600,die_area_um2,42608.4
d2d_bridge_1600,excepted_endpoints,3184
d2d_bridge_1600,exceptions,27
d2d_bridge_1600,hold_slack_ns,0.006395
d2d_bridge_1600,max_delays_ns,0.625
d2d_bridge_1600,period_ns,0.625
d2d_bridge_1600,power_mw,251.232
d2d_bridge_1600,setup_slack_ns,0.022458
d2d_bridge_1600,synth_cells,74559
d2d_bridge_1600,timed_endpoints,104444
d2d_bridge_1600,wire_length_um,958484
d2d_bridge_feco,bench_in_beats_per_kcycle,1000
d2d_bridge_feco,bench_out_beats_per_kcycle,1000
d2d_bridge_feco,bench_read_in_beats_per_kcycle,1000
d2d_bridge_feco,bench_read_out_beats_per_kcycle,1000
d2d_bridge_feco,cell_area_um2,16163
d2d_bridge_feco,core_area_um2,41667
d2d_bridge_feco,die_area_um2,42608.4
d2d_bridge_feco,excepted_endpoints,3184
d2d_bridge_feco,exceptions,27
d2d_bridge_feco,hold_slack_ns,0.003092
d2d_bridge_feco,max_delays_ns,0.6666
d2d_bridge_feco,period_ns,0.6666
d2d_bridge_feco,power_mw,236.295
d2d_bridge_feco,setup_slack_ns,0.011116
d2d_bridge_feco,synth_cells,75057
d2d_bridge_feco,timed_endpoints,104444
d2d_bridge_feco,wire_length_um,958116
d2d_bridge_lp,bench_in_beats_per_kcycle,1000
d2d_bridge_lp,bench_out_beats_per_kcycle,1000
d2d_bridge_lp,bench_read_in_beats_per_kcycle,1000
d2d_bridge_lp,bench_read_out_beats_per_kcycle,1000
d2d_bridge_lp,cell_area_um2,16177.2
d2d_bridge_lp,core_area_um2,41667
d2d_bridge_lp,die_area_um2,42608.4
d2d_bridge_lp,excepted_endpoints,3184
d2d_bridge_lp,exceptions,27
d2d_bridge_lp,hold_slack_ns,0.007153
d2d_bridge_lp,max_delays_ns,0.6666
d2d_bridge_lp,period_ns,0.6666
d2d_bridge_lp,power_mw,206.245
d2d_bridge_lp,setup_slack_ns,0.020796
d2d_bridge_lp,synth_cells,74376
d2d_bridge_lp,timed_endpoints,104520
d2d_bridge_lp,wire_length_um,967426
