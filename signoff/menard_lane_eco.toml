# Menard-CMP lane partition sign-off after the ECO
include = "signoff/menard_lane.limits.toml"
design = "designs/menard_lane_eco.json"

# Layout of the ECO'd lane, written by its ECO stage (make lane-eco)
# The synthesized netlist is the patched RTL's, which equiv compares with.
[files]
synth = "build/menard_lane_eco/1_synth.v"
odb = "build/menard_lane_eco/6_final.odb"
gds = "build/menard_lane_eco/6_final.gds"

# What the ECO keeps of the signed-off lane
# The ECO adds gates and reroutes nets, so the logic, the netlist and the
# signal layers change. The lane's supply straps on TopMetal1 and their vias
# do not. The excepted cells are the gates of the three-class function of
# u_context/px_ctx[2] that the new cone left without a load. The list is the
# section "Removed and moved cells as the frozen check names them" of
# build/menard_lane_eco/reports/eco_edits.txt, which flow/lane_eco/edits.tcl
# writes.
[frozen]
start = "build/menard_lane/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_context._204_", "u_context._208_"]
reason = "u_context._204_ and u_context._208_ formed the three-class previous-frame class bit of px_ctx[2]; the ECO's four-class cone replaces them and the ECO stage removes them once they drive no pin"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/menard_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/menard_lane_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets of the lane, derived in the specification (Lane port budgets)
[[timing.port]]
name = ["pix_data*", "pix_valid"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["pix_ready"]
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["code_ready", "cfg_*", "ctl_*", "lane_id*"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["code_data*", "code_valid", "code_last", "sts_*"]
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["core_clk", "core_rst_n"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Resets and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset pin, synchronized inside the lane"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
