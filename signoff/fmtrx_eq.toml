include = ["signoff/fmtrx_eq.limits.toml", "signoff/fmtrx_eq.power.toml"]
design = "designs/fmtrx_eq.json"

[files]
synth = "build/fmtrx_eq/synth/netlist.v"
def = "build/fmtrx_eq/final.def"
gds = "build/fmtrx_eq/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func_plc"
sdc = ["constraints/fmtrx_eq.func_plc.sdc"]

[[mode]]
name = "func_tp"
sdc = ["constraints/fmtrx_eq.func_tp.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fmtrx_eq.scan_shift.sdc"]

# the top's memory, which the bench's surrounding RTL instantiates
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# PORT BUDGETS
# Every partition port is registered on both sides, so each side of the strip
# takes half the period.
[[timing.port]]
name = "*"
modes = ["func_plc"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func_tp"]
input_ns = [0.0, 7.0765]
output_ns = [0.0, 7.0765]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL declares the scan ports and ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset bypass or clock mux, so scan_mode has no load inside it; the port keeps the partition's pins equal to the top's test signals"

# HAND-OFF VIEWS
# The committed copies under views/ are the hand-off folder's files, which make handoff writes.
[[rebuilt]]
committed = "views/fmtrx_eq/*.lib"
built = "build/handoff/melonite_fmtrx/fmtrx_eq/*.lib"

[[rebuilt]]
committed = "views/fmtrx_eq/*.lef"
built = "build/handoff/melonite_fmtrx/fmtrx_eq/*.lef"

[[rebuilt]]
committed = "views/fmtrx_eq/*.sdc"
built = "build/handoff/melonite_fmtrx/fmtrx_eq/*.sdc"
