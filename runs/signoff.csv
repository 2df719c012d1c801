name,figure,value
fmtrx,bench_slip_fast_symbols_per_64_cycles,16
fmtrx,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx,bench_symbols_per_64_cycles,16
fmtrx,cell_area_um2,806372
fmtrx,core_area_um2,8.10255e+06
fmtrx,die_area_um2,8.23012e+06
fmtrx,excepted_endpoints,3358
fmtrx,exceptions,43
fmtrx,hold_slack_ns,0.064066
fmtrx,max_delays_ns,7.5
fmtrx,period_ns,7.5
fmtrx,power_mw,158.605
fmtrx,setup_slack_ns,0.410904
fmtrx,synth_cells,31586
fmtrx,timed_endpoints,44907
fmtrx,wire_length_um,3.88076e+06
fmtrx_eq,bench_slip_fast_symbols_per_64_cycles,16
fmtrx_eq,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx_eq,bench_symbols_per_64_cycles,16
fmtrx_eq,cell_area_um2,468748
fmtrx_eq,core_area_um2,1.25939e+06
fmtrx_eq,die_area_um2,1.31059e+06
fmtrx_eq,excepted_endpoints,0
fmtrx_eq,exceptions,6
fmtrx_eq,hold_slack_ns,0.102956
fmtrx_eq,period_ns,7.5
fmtrx_eq,power_mw,24.4171
fmtrx_eq,setup_slack_ns,0.460157
fmtrx_eq,synth_cells,21150
fmtrx_eq,timed_endpoints,24630
fmtrx_eq,wire_length_um,1.46119e+06
