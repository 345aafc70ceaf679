# Menard-CMP

Menard-CMP is the lossless frame compressor of a 128 x 128 pixel counting-detector
readout chip, built on IHP SG13G2 at 117.6 MHz. Four copies of one hardened lane
partition (`menard_lane`) each code a 32-column group of 4,096 pixels with a
context-adaptive binary arithmetic coder. The top level (`menard_top`) holds the
AHB-Lite register file, the frame sequencer and a merger that packs the four code
streams into CRC-protected packets in a 1,024-word buffer, which drains to the
serializer. The design has 14 SRAMs. The lane is signed off. The top is routed to GDS but not signed off (see below).

![Routed top](runs/top_routed.png)

*The routed top `menard_top` (run T22 in `runs/top_routing.rst`), 6.68 x 0.85 mm:
the four lanes in a row along the north edge, each with its previous-frame SRAM
at the top and its two context tables at the bottom, and the strip along the
south edge with the two buffer banks at the centre and the bus logic at the west
end.*

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Frame time at 25% occupancy | at most 5,200 cycles | 5,124 cycles | `menard_top_tb` workload |
| Lit-band frames (review finding 8) | at most 5,200 cycles | 5,141 cycles | `menard_top_tb` litband, FIFO_DEPTH 12 |
| Centred disk (a figure, not a limit) | about 6,070 cycles | 6,051 cycles | `menard_top_tb` disk |
| Lossless on every test frame | exact | every case decodes | `make model` |
| Lane size | about 15,000 cells | 13,281 after synthesis, 16,135 placed | `runs/lane_placement.rst` run 3 |
| Top size (FIFO_DEPTH 12) | about 12,000 cells | 19,171 after synthesis (17,649 without buffers), frozen RTL | `runs/top_routing.rst` |
| All cells | about 72,000 | 72,295 after synthesis (4 x 13,281 + 19,171) | both records |
| Lane utilization at the floorplan | 52% | 51.8% | `runs/lane_placement.rst` run 3 |
| Lane placed setup, slow corner | WNS no worse than -0.43 ns | +0.84 ns worst slack | `runs/lane_placement.rst` run 3 |
| Top placed setup, slow corner | WNS no worse than -0.43 ns | -1.36 ns (run T22, missed; +0.05 ns in the placement record's run); +0.055 ns after global route | `runs/top_routing.rst` run T22, commit dec447d |
| Line and branch coverage | 90% | lane 100% / 99.6%, top 99.4% / 99.0% | `make coverage`, run in CI |
| Mutants caught | 26 of 30, 14 of 20 | passed at both levels; top `--seed 2` draw 27 of 30, 17 of 20 | `make mutants`, `tb/README.rst` |
| Lane routed, DRC and LVS | no marker, no mismatch | 0 router violations, DRC 0, LVS clean | `runs/lane_routing.rst` run 7 |
| Lane sign-off, setup | 0 or better | +0.435 ns | `runs/lane_routing.rst` run 7 |
| Lane sign-off, hold | 0 or better | +0.055 ns | `runs/lane_routing.rst` run 7 |
| Lane static IR drop | at most 1.5% | ir passes (run 7), 0.031% in run 5 | `runs/lane_routing.rst` |
| Top routed, LVS | no marker, no mismatch | 0 router violations, 0 antenna nets; sign-off's routing, lvs and drc pass | `runs/top_routing.rst` run T22, commit dec447d |
| Top sign-off, setup and hold | 0 or better | setup +0.044 ns, hold +0.038 ns, every corner and mode | `runs/top_routing.rst` run T22, commit dec447d |
| Flat timing across both levels | 0 or better | setup +0.044 ns; hold -0.024 ns (func, fast) and -0.026 ns (shift, fast), 8 paths into lane 1's control registers | `make so-flat`, run T22, commit dec447d |
| Sign-off at every corner and mode | SIGNOFF PASS | lane: SIGNOFF PASS (run 7, again under `make signoff` with run T22); top: 30 checks passed, record failed on its stale pending row (run T22); not yet SIGNOFF PASS | `runs/signoff.csv`, `signoff/pending` |

Every figure above comes from the runs recorded in `runs/`. Timing at placement
uses ideal clocks and placement parasitics; the lane's sign-off figures use
parasitics extracted from its routed layout and the kit's SRAM Liberty.

## Closed and open

Closed: the specification (`doc/`), the reference model and its cases, the RTL of
both levels, both testbenches with every run passing, mutants and coverage, the
constraints of both modes, and both levels placed on their floorplans with setup
met at the slow corner.

The RTL is frozen at commit 79df7f9, the last change being a registered copy of
the lanes' frame counts in the sequencer that the top's global route called for
(`runs/top_routing.rst`). From then on an RTL change needs a reason from a
report, a review or a failing test. The outline from the frozen synthesis is in
the specification's floorplan section: lane 1,643.04 x 521.64 um at 51.8%
utilization, die 6,681.60 x 846.72 um.

The lane `menard_lane` is signed off: `signoff run signoff/menard_lane.toml`
gives SIGNOFF PASS on its final database, with its figures in
`runs/signoff.csv` (`runs/lane_routing.rst`, run 7).

The top `menard_top` reaches GDS under `make` (run T22 in
`runs/top_routing.rst`). Each pixel port has a buffer in two rows between the
lanes and the north edge. The top is routed once and then repaired in two
ECO rounds, each on parasitics extracted from its routed wires and scaled for
the slow and fast corners as sign-off scales them, with a placement estimate
for the nets that the round changes: slew, load, setup and hold repair,
diodes at the gate pins over the antenna ratio, and an incremental reroute
(`flow/top/repair.tcl`). A last stage clears the lane edge under the band
(`flow/top/band.tcl`). The routed top has no router violation and no antenna
net.

The top is not signed off yet. The whole sign-off of run T22's final layout
passed 30 checks, LVS and drc among them, with setup slack +0.044 ns and
hold slack +0.038 ns. It failed only `record`: the run wrote the top's
figures to `runs/signoff.csv`, and the pending row that said the file had no
top row was then stale. That row is gone, and the next whole run is the one
that can give SIGNOFF PASS. Flat timing across both levels (`make so-flat`)
misses hold by 0.026 ns on 8 paths from the top's link registers into lane
1, which the top's sign-off on the lane's timing views passes. Every open
item is listed with its figure in `signoff/pending`. The ECO'd lane gives
SIGNOFF PASS with 4 cells added and 2 removed (run E1 in `runs/lane_eco.rst`).

The top's scan chains run from each `scan_in` port through the four lanes
and then through the top's own scan flops to `scan_out`, so the lanes' scan
pins stay as the RTL wires them and `equiv` and `rtl` compare them
unchanged. Until run T22 the top's flops came first, and those two checks
reported the 4 rewired lane pins; that was the chain order, not a fault of
the command.

## Using the repository

You need the tools installed on the build machine: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, lock, design, bench, mutants and coverage of both levels, the lane flow through placement with its floorplan and scan check and early sign-off, and the top through placement with its early sign-off (about 23 minutes alone, 30 beside two sign-off runs) |
| `make model` | reference model self-check, then its failure demonstration on corrupted streams |
| `make bench`, `make coverage`, `make mutants` | the sign-off function checks of both levels |
| `make lane-place`, `make top-place` | each level from synthesis through placement, stage by stage |
| `make lane-check`, `make top-check` | the placed level against its floorplan and scan targets |
| `make lane-final`, `make lane-abstract`, `make top-final` | each level to GDS, and the lane's views (LEF, Liberty per corner, SPEF); the routed top is extracted and repaired in one ECO round (diodes, slew, load, setup, hold, clock slew) |
| `make lane-eco` | the ECO'd lane: the patched RTL synthesized, the changed registers' cones copied into a copy of the signed-off lane's routed database, only new cells legalized and only changed nets rerouted, then its GDS, views, edit list and timing before and after |
| `make top-eco` | the top reassembled on the ECO'd lane: a copy of the signed-off top's routed database with the new lane views, re-timed, one repair round only where the new views call for it, GDS with the ECO'd lane merged and an XOR of the lane cell in it |
| `make signoff` | both levels and both ECO stages to GDS, the whole `signoff` run of all four configurations, the project's own scripts on both assemblies, the release runs of the post-ECO pair, then `make handoff` (hours) |
| `make handoff` | the hand-off views of the post-ECO assembly in `build/handoff/` and their manifest `runs/handoff_manifest.rst` |
| `make so-scripts`, `make so-faults` | the project's own sign-off scripts, and each one failing on its bad input |

A stage reruns only when the content of its inputs or its settings (thread count,
lane views, kit paths) change, so new file dates from a fresh checkout over a kept
`build/` rerun nothing. `make ci` fails when coverage falls below 90% of lines or
branches at either level.

`.ci/run` installs what is missing and calls `make ci`. Build results go to
`build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the lane and top testbenches and the test plan |
| `model/` | the bit-exact reference model, decoder and case generator |
| `tests/cases/` | test inputs and expected code words written by the model |
| `constraints/` | SDC of both levels by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the floorplan, scan, power grid and placement stages of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and run records |
