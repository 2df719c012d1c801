name,figure,value
fmtrx_eq,bench_slip_fast_symbols_per_64_cycles,16
fmtrx_eq,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx_eq,bench_symbols_per_64_cycles,16
fmtrx_eq,cell_area_um2,480330
fmtrx_eq,core_area_um2,1.30781e+06
fmtrx_eq,die_area_um2,1.36001e+06
fmtrx_eq,excepted_endpoints,0
fmtrx_eq,exceptions,6
fmtrx_eq,hold_slack_ns,0.050323
fmtrx_eq,period_ns,7.5
fmtrx_eq,power_mw,34.676
fmtrx_eq,setup_slack_ns,0.467439
fmtrx_eq,synth_cells,23071
fmtrx_eq,timed_endpoints,24582
fmtrx_eq,wire_length_um,1.49929e+06
