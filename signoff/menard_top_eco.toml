# Menard-CMP top level sign-off after the ECO
include = "signoff/menard_top.limits.toml"
design = "design_eco.json"

# Build folders of this top, of the lane it is assembled on and of the
# signed-off top it starts from (signoff run ... -D lane=FOLDER)
[vars]
top = "build/menard_top_eco"
lane = "build/menard_lane_eco"
base_top = "build/menard_top"

# Layout of the top reassembled on the ECO'd lane by make top-eco
# The netlist from synthesis holds the lanes as black boxes, so the base
# top's copy stands for this top as well.
[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# What the reassembly keeps of the signed-off top
# The start is the signed-off top before fill, which make top-eco copies.
# Without a repair round the filled database equals the signed-off one byte
# for byte, and frozen refuses a start that is the final layout itself. The
# signed-off DEF is no start either: a DEF has no core area, and the top's
# rows end 2.94 um below the core of the database, so outline would differ.
# A repair round on the new views would add, move or remove cells of its
# own. Those it moves or removes are then listed under except, with the
# round's reason. The diode stage can move a diode of the base top to a
# bank pin. The placement item leaves antenna diodes out, as it does the
# lane's new ones (run TE1 failed with such a diode under except, as a name
# that matches no change), so a move is recorded in the stage's report
# instead.
[frozen]
start = "$base_top/5_16_repair.odb"
keep = ["outline", "pins", "placement"]
reason = "the top is reassembled on the ECO'd lane, so die, core, pins and every placed cell, the four lanes and both buffer banks among them, stay where the signed-off top has them"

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

# Hardened lane partition, after the ECO
[[macro]]
name = "menard_lane"
lef = "$lane/views/menard_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/views/menard_lane_slow.lib", typical = "$lane/views/menard_lane_typ.lib", fast = "$lane/views/menard_lane_fast.lib" }

# Resets and asynchronous inputs
# Each lane synchronizes the raw core reset at its own pin, and the lane's
# own sign-off checks that chain.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane0.core_rst_n", "u_lane1.core_rst_n", "u_lane2.core_rst_n", "u_lane3.core_rst_n"]
reason = "reset pin of a hardened lane, synchronized inside the lane"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized at each level's own pin"

# Scan data into the lanes
# Each scan_in port feeds the first flop of a lane chain, inside u_lane0.
# In func the scan enable is held low, so that flop ignores it, and the shift
# constraints time these pins at 40 ns.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane0.scan_in"]
modes = ["func"]
reason = "scan data, read by the lane's first scan flop only while scan_en is high; held out of use in func"

# Bus bridge between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge", "u_bridge_host.request", "u_regfile.irq"]
reason = "four-phase request and acknowledge of the bridge, and the interrupt, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_host_reset_sync.stage2"]
reason = "either domain's reset clears the other side of the bridge through that domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_host.request_write", "u_bridge_host.request_wdata", "u_bridge_host.request_addr", "u_bridge_core.response_error", "u_bridge_core.response_rdata"]
reason = "request and response words are held while the handshake is up and captured on the synchronized request or acknowledge"

# Unused bus inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] is decoded"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
