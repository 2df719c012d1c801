# Melonite-FMTRX equalizer partition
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
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func_plc"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["func_tp"]
period_ns = 14.153
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: core sized for 52% utilization, 1,356.00 x 1,002.96 um
[[goal]]
figure = "die_area_um2"
max = 1360100
