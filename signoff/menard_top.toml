# Menard-CMP top level sign-off
include = "signoff/menard_top.limits.toml"
design = "design.json"

[files]
synth = "build/menard_top/1_synth.v"
odb = "build/menard_top/6_final.odb"
gds = "build/menard_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/menard_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/menard_top_shift.sdc"]

# Memories, at both levels
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened lane partition
[[macro]]
name = "menard_lane"
lef = "build/menard_lane/views/menard_lane.lef"
gds = "build/menard_lane/6_final.gds"
lib = { slow = "build/menard_lane/views/menard_lane_slow.lib", typical = "build/menard_lane/views/menard_lane_typ.lib", fast = "build/menard_lane/views/menard_lane_fast.lib" }

# Resets and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized at each level's own pin"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
