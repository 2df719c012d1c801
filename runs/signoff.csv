name,figure,value
fmtrx,bench_slip_fast_symbols_per_64_cycles,16
fmtrx,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx,bench_symbols_per_64_cycles,16
fmtrx,cell_area_um2,787069
fmtrx,core_area_um2,8.10255e+06
fmtrx,die_area_um2,8.23012e+06
fmtrx,excepted_endpoints,3226
fmtrx,exceptions,43
fmtrx,hold_slack_ns,0.054052
fmtrx,max_delays_ns,7.5
fmtrx,period_ns,7.5
fmtrx,power_mw,156.259
fmtrx,setup_slack_ns,0.808047
fmtrx,synth_cells,31562
fmtrx,timed_endpoints,44496
fmtrx,wire_length_um,3.81267e+06
fmtrx_eq,bench_slip_fast_symbols_per_64_cycles,16
fmtrx_eq,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx_eq,bench_symbols_per_64_cycles,16
fmtrx_eq,cell_area_um2,465622
fmtrx_eq,core_area_um2,1.25939e+06
fmtrx_eq,die_area_um2,1.31059e+06
fmtrx_eq,excepted_endpoints,0
fmtrx_eq,exceptions,6
fmtrx_eq,hold_slack_ns,0.086731
fmtrx_eq,period_ns,7.5
fmtrx_eq,power_mw,24.0294
fmtrx_eq,setup_slack_ns,0.539244
fmtrx_eq,synth_cells,21150
fmtrx_eq,timed_endpoints,24267
fmtrx_eq,wire_length_um,1.45809e+06
