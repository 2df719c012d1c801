name,figure,value
fmtrx,bench_slip_fast_symbols_per_64_cycles,16
fmtrx,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx,bench_symbols_per_64_cycles,16
fmtrx,cell_area_um2,796581
fmtrx,core_area_um2,8.10255e+06
fmtrx,die_area_um2,8.23012e+06
fmtrx,excepted_endpoints,3358
fmtrx,exceptions,43
fmtrx,hold_slack_ns,0.054541
fmtrx,max_delays_ns,7.5
fmtrx,period_ns,7.5
fmtrx,power_mw,158.79
fmtrx,setup_slack_ns,0.659489
fmtrx,synth_cells,31562
fmtrx,timed_endpoints,44907
fmtrx,wire_length_um,3.76687e+06
fmtrx_eq,bench_slip_fast_symbols_per_64_cycles,16
fmtrx_eq,bench_slip_slow_symbols_per_64_cycles,15.9947
fmtrx_eq,bench_symbols_per_64_cycles,16
fmtrx_eq,cell_area_um2,469434
fmtrx_eq,core_area_um2,1.25939e+06
fmtrx_eq,die_area_um2,1.31059e+06
fmtrx_eq,excepted_endpoints,0
fmtrx_eq,exceptions,6
fmtrx_eq,hold_slack_ns,0.108004
fmtrx_eq,period_ns,7.5
fmtrx_eq,power_mw,24.4131
fmtrx_eq,setup_slack_ns,0.531861
fmtrx_eq,synth_cells,21150
fmtrx_eq,timed_endpoints,24630
fmtrx_eq,wire_length_um,1.4591e+06
