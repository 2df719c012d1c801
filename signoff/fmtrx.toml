include = ["signoff/fmtrx.limits.toml", "signoff/fmtrx.power.toml"]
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
hold = { scan_en = 0, "u_eq*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and each chain runs through a partition chain and a top segment; the RTL declares the scan ports, ties scan_out low and feeds the partitions' scan_in straight from the scan_in ports. With scan_en at 0 a partition takes nothing from scan_in, as its own equivalence run shows with scan_in free, so the partitions' scan_in pins are held in the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves the ring-domain registers or the mux's own synchronizers for clk_core registers; the scan stitching inserts them, and they sit only on the scan path"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.bridge_req", "u_core_ctrl.u_bridge.bridge_ack", "u_core_ctrl.u_bridge.bridge_idle", "u_ring_node.bridge_open"]
reason = "request and acknowledge of the ring bridge's four-phase handshake, the core side's idle state and the ring node's open link, each into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bridge_addr", "u_ring_node.bridge_wdata", "u_ring_node.bridge_write"]
reason = "loaded by the ring node only on the edge that raises the request, on an open link while its synchronized copy of bridge_idle shows the core side armed and idle with the request seen low, and not reset, so they hold until the next request rises, also through a ring reset; after a reset of either side the link opens only once the core side has answered its closure with bridge_idle low, which a core side with a stopped clock cannot give, so no request from before that reset is still in the core side's synchronizer; clk_core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.u_bridge.bridge_rdata", "u_core_ctrl.u_bridge.bridge_status"]
reason = "loaded by the bridge only as the acknowledge rises and not reset, so they hold while the acknowledge is high and through a core reset; clk_ring takes them only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.u_switch.band_select", "u_clock_mux.tp_enable", "u_clock_mux.plc_enable"]
gated_by = ["u_core_ctrl.u_switch.band_select", "u_clock_mux.tp_enable", "u_clock_mux.plc_enable"]
reason = "glitch-free clock mux: each source's two-stage synchronizer takes the band select gated by the other source's enable, and the active source is synchronized back into clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asserted at once and released through the two-stage reset synchronizers of each domain; rst_core_n also forces the clock mux to clk_plc and clears u_ring_node.core_released, a clk_ring flop that reaches the ring node's logic only through the two-stage synchronizer u_ring_node.u_core_up_sync, reset by the ring reset"

# HAND-OFF VIEWS
# The committed copies under views/ are the hand-off folder's files, which make handoff writes.
[[rebuilt]]
committed = "views/fmtrx/*.lib"
built = "build/handoff/melonite_fmtrx/fmtrx/*.lib"

[[rebuilt]]
committed = "views/fmtrx/*.lef"
built = "build/handoff/melonite_fmtrx/fmtrx/*.lef"

[[rebuilt]]
committed = "views/fmtrx/*.sdc"
built = "build/handoff/melonite_fmtrx/fmtrx/*.sdc"

[[rebuilt]]
committed = "views/fmtrx/*.txt"
built = "build/handoff/melonite_fmtrx/fmtrx/*.txt"
