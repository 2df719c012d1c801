# Melonite-FMTRX receive port, block level (top)
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_ring"
modes = ["func_plc", "func_tp"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_tp"
modes = ["func_plc", "func_tp"]
period_ns = 14.153
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "clk_plc"
modes = ["func_plc", "func_tp"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["func_tp"]
period_ns = 14.153
uncertainty_ns = [0.05, 0.45]
optional = true

[[timing.clock]]
name = "clk_core"
modes = ["func_plc"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_*"
modes = ["func_plc"]
input_ns = [0.5, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["func_tp"]
input_ns = [0.5, 5.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["func_plc"]
input_ns = [0.5, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
modes = ["func_tp"]
input_ns = [0.5, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func_plc", "func_tp"]
input_ns = [0.5, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.5, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_symbols_per_64_cycles"
min = 15.99

# Outline at RTL freeze: partitions, west column, channels and strips at 1.6:1, 3,683.52 x 2,302.02 um
[[goal]]
figure = "die_area_um2"
max = 8480000
