include = "signoff/fmtrx.limits.toml"
design = "design.json"

[files]
synth = "build/fmtrx/synth/netlist.v"
def = "build/fmtrx/final.def"
gds = "build/fmtrx/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fmtrx_eq"
lef = "build/fmtrx_eq/views/fmtrx_eq.lef"
gds = "build/fmtrx_eq/final.gds"
lib = { slow = "build/fmtrx_eq/views/fmtrx_eq_slow.lib", typical = "build/fmtrx_eq/views/fmtrx_eq_typ.lib", fast = "build/fmtrx_eq/views/fmtrx_eq_fast.lib" }

[[mode]]
name = "func_plc"
sdc = ["constraints/fmtrx.func_plc.sdc"]

[[mode]]
name = "func_tp"
sdc = ["constraints/fmtrx.func_tp.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fmtrx.scan_shift.sdc"]

# PORT BUDGETS BEYOND THE LOCKED ONES
[[timing.port]]
name = "scan_in*"
modes = ["func_plc"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func_plc"]
output_ns = [0.0, 1.0]
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func_tp"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func_tp"]
output_ns = [0.0, 1.0]
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["scan_shift"]
input_ns = [0.5, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "sym_*"
modes = ["scan_shift"]
input_ns = [0.5, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["scan_shift"]
input_ns = [0.5, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL declares the scan ports and ties scan_out low"
