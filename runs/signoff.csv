name,figure,value
fmtrx,bench_slip_fast_symbols_per_64_cycles,16
fmtrx,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx,bench_symbols_per_64_cycles,16
fmtrx,cell_area_um2,781086
fmtrx,core_area_um2,8.35004e+06
fmtrx,die_area_um2,8.47954e+06
fmtrx,excepted_endpoints,3156
fmtrx,exceptions,43
fmtrx,hold_slack_ns,0.060504
fmtrx,max_delays_ns,7.5
fmtrx,period_ns,7.5
fmtrx,power_mw,208.176
fmtrx,setup_slack_ns,0.154799
fmtrx,synth_cells,33598
fmtrx,timed_endpoints,44217
fmtrx,wire_length_um,3.93068e+06
fmtrx_eq,bench_slip_fast_symbols_per_64_cycles,16
fmtrx_eq,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx_eq,bench_symbols_per_64_cycles,16
fmtrx_eq,cell_area_um2,484445
fmtrx_eq,core_area_um2,1.30781e+06
fmtrx_eq,die_area_um2,1.36001e+06
fmtrx_eq,excepted_endpoints,0
fmtrx_eq,exceptions,6
fmtrx_eq,hold_slack_ns,0.098813
fmtrx_eq,period_ns,7.5
fmtrx_eq,power_mw,34.7282
fmtrx_eq,setup_slack_ns,0.59369
fmtrx_eq,synth_cells,23071
fmtrx_eq,timed_endpoints,24582
fmtrx_eq,wire_length_um,1.51227e+06
