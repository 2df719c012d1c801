name,figure,value
fmtrx,bench_slip_fast_symbols_per_64_cycles,16
fmtrx,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx,bench_symbols_per_64_cycles,16
fmtrx,cell_area_um2,797975
fmtrx,core_area_um2,8.322e+06
fmtrx,die_area_um2,8.45127e+06
fmtrx,excepted_endpoints,3288
fmtrx,exceptions,43
fmtrx,hold_slack_ns,0.062518
fmtrx,max_delays_ns,7.5
fmtrx,period_ns,7.5
fmtrx,power_mw,159.562
fmtrx,setup_slack_ns,0.572587
fmtrx,synth_cells,31638
fmtrx,timed_endpoints,44943
fmtrx,wire_length_um,3.78623e+06
fmtrx_eq,bench_slip_fast_symbols_per_64_cycles,16
fmtrx_eq,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx_eq,bench_symbols_per_64_cycles,16
fmtrx_eq,cell_area_um2,493230
fmtrx_eq,core_area_um2,1.30499e+06
fmtrx_eq,die_area_um2,1.35713e+06
fmtrx_eq,excepted_endpoints,0
fmtrx_eq,exceptions,6
fmtrx_eq,hold_slack_ns,0.107432
fmtrx_eq,period_ns,7.5
fmtrx_eq,power_mw,24.5348
fmtrx_eq,setup_slack_ns,0.783805
fmtrx_eq,synth_cells,22788
fmtrx_eq,timed_endpoints,25185
fmtrx_eq,wire_length_um,1.4973e+06
