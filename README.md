# Menard-CMP

Menard-CMP is the lossless frame compressor of a 128 x 128 pixel counting-detector
readout chip, built on IHP SG13G2 at 117.6 MHz. Four copies of one hardened lane
partition (`menard_lane`) each code a 32-column group of 4,096 pixels with a
context-adaptive binary arithmetic coder. The top level (`menard_top`) holds the
AHB-Lite register file, the frame sequencer and a merger that packs the four code
streams into CRC-protected packets in a 1,024-word buffer, which drains to the
serializer. The design has 14 SRAMs.

Release 1.0 is the post-ECO assembly (the lane with a fourth previous-frame
class and the top reassembled on it) of run S8, one uninterrupted `make
signoff` from an empty build folder at commit 2185b9f, which took 3 h 29 min.
Every configuration gave SIGNOFF PASS, the post-ECO pair also in its release
run, flat timing is met across both levels on both assemblies, and every
project script passes.

Release 1.1 mended two faults of the top's RTL in both assemblies (design
review, findings 29 and 30): the bus bridge served a write that it had
taken during a short core reset, and lit-band frames coded as key frames
took up to 5,224 cycles at `FIFO_DEPTH` 12, so `FIFO_DEPTH` is 14
(`runs/fifo_depth.rst`). The lane ECO routes only the nets whose pins
change, with every other net's wires held, so no clock net's wiring
changes. The hand-off carries plain SDC, timed against sign-off in plain
OpenSTA, and GDS and SPEF with a fixed date.

Release 1.2 puts the antenna diodes into the pre-ECO flows as well
(finding 31) and times the top again after each stage that changes its
layout after the last repair round (finding 32). The lane gets a diode at
each input pin, beside each gate that an input net drives and at each
driven SRAM input, and the routed top a diode at each driven buffer bank
input and beside each gate over 98% of the limit without its diodes.
`make so-antenna`, a stricter antenna reading that counts a diode only from
the layer that joins it, runs in `make signoff` on both assemblies. The top
flow follows its clock leaf and diode stages with two check rounds and a
last check that stops the flow where the database still misses, and so
does the top ECO after its repair and diode stages.

Release 1.2 also buffers, in every repair round of the top, each driver
whose net the top's check counts near a slew or load limit, since
`repair_design` passes on nets whose routed wire is about twice its
estimate (finding 33). In run S15 (`make signoff SIGNOFF_RECORD=--record`
from an empty build folder at commit 532eaba, `runs/clean_signoff.rst`)
`menard_lane`, `menard_lane_eco`, `menard_top` and `menard_top_eco` give
SIGNOFF PASS, the top with setup +0.044 ns and hold +0.052 ns, and the
stricter antenna reading finds no marker in the lane or top of either
assembly. Flat timing is met across both levels on both assemblies, the
post-ECO pair also passes its release runs, every project script passes,
and the hand-off (`runs/handoff_manifest.rst`) comes from that run. The
run took 6 h 49 min, over the six hours of the plan, with a test build
sharing the machine for its first four hours.

![Routed top](runs/top_routed.png)

*The routed top `menard_top` of run S15, 6.68 x 0.85 mm: the four lanes in a row along the north edge, each with its
previous-frame SRAM at the top and its two context tables at the bottom, and
the strip along the south edge with the two buffer banks at the centre and
the bus logic at the west end.*

## Targets and results

Run S8 is `make signoff SIGNOFF_RECORD=--record` in a fresh clone with an
empty build folder (`runs/clean_signoff.rst`). Its figures come from its
sign-off and from the project's scripts in that run, and
`runs/signoff.csv` now holds those of run S15. The function figures come
from the testbench runs inside each sign-off.

| Target | Specification | Result | Run |
|---|---|---|---|
| Frame time at 25% occupancy | at most 5,200 cycles | 5,124 cycles | S8, `menard_top_tb` workload |
| Lit-band frames (review findings 8 and 30) | at most 5,200 cycles | 5,130 cycles at FIFO_DEPTH 14, with the adjoining pair at KEY_INTERVAL 0, 1 and 2; release 1.0 (FIFO_DEPTH 12) takes 5,141 without key frames and misses with them (5,224) | `menard_top_tb` litband at commit dbee2e5; S8 for release 1.0 |
| Centred disk (a figure, not a limit) | about 6,070 cycles | 6,051 cycles | S8, `menard_top_tb` disk |
| Lossless on every test frame | exact | every case decodes, both class functions | `make model`, `make eco-src` |
| Lane size | about 15,000 cells | 13,278 after synthesis, 17,253 placed and routed | S8 |
| Top size | about 12,000 cells | 20,347 after synthesis at FIFO_DEPTH 14 (19,154 at 12 in release 1.0) | S9 synthesis report (S8) |
| All cells | about 72,000 | 73,459 (4 x 13,278 + 20,347) after synthesis (72,266 in release 1.0) | S9 (S8) |
| Lane utilization at the floorplan | 52% | 51.8% | S8, `make so-figures` |
| Die area, lane and top (goals) | at most 857,100 and 5,657,500 um2 | 857,075 and 5,657,444 um2 | S8 sign-off `goals` |
| Lane placed setup, slow corner | WNS no worse than -0.43 ns | +0.84 ns worst slack | `runs/lane_placement.rst` run 3 |
| Top placed setup, slow corner | WNS no worse than -0.43 ns | -0.23 ns (TNS -1.45 ns); +0.052 ns after global route | S8 |
| Line and branch coverage | 90% | lane 100% / 99.6%, top 99.4% / 99.0% | S8 sign-off `coverage`, CI |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 at each level, on both class functions | S8 sign-off `mutants` |
| Lane sign-off, setup and hold | 0 or better | +0.435 ns, +0.055 ns, every corner and mode | S8 |
| Top sign-off, setup and hold | 0 or better | +0.101 ns (func, slow), +0.052 ns (fast) | S8 |
| Flat timing across both levels | 0 or better | setup +0.101 ns, hold +0.052 ns, both modes at slow and fast, on both assemblies | S8, `make so-flat` |
| Coder loops, slow corner | one cycle each | probability +4.324 ns, range +2.020 ns | S8, `make so-loops` |
| Static IR drop, lane and top | 1.5% each, 3% together | 0.03% in the lane, 0.12% in the top, 0.15% together | S8, `make so-figures` |
| Routing, DRC and LVS of both levels | no marker, no mismatch | 0 router violations and 0 antenna nets; routing, drc and lvs pass at every configuration | S8 |
| Sign-off at every corner and mode | SIGNOFF PASS | `menard_lane` (28 checks), `menard_top` (29), `menard_lane_eco` (29), `menard_top_eco` (30): SIGNOFF PASS; every project script passes on both assemblies | S8, `runs/signoff.csv` |
| ECO changed cells | at most 3% of 17,253 (517) | 4 added, 2 removed, 0 resized, 0 moved | S8 (as E1) |
| ECO'd lane | SIGNOFF PASS, loops one cycle | SIGNOFF PASS, also with `--release`; setup +0.432 ns, hold +0.055 ns; loops +4.323 and +2.020 ns | S8 |
| Top on the ECO'd lane | SIGNOFF PASS, flat timing met | no repair round needed, lane cell XOR clean; SIGNOFF PASS, also with `--release`; setup +0.101 ns, hold +0.052 ns | S8 |
| Clean `make signoff` | within about six hours | 3 h 29 min from an empty folder to the hand-off, uninterrupted | S8, `runs/clean_signoff.rst` |

The changes since release 1.0 give these figures. Rows E6, A5 and H1 are
stage runs on a copy of run S8's build folder, and row TE1 reassembled
release 1.0's top, which the new top layout replaces. Rows S9 and S10 come
from the release runs of release 1.1 before it passed, rows S11 and A6
from the runs in which every configuration first passed, and row S12 from
its sign-off in one run from an empty folder. Rows S13 to S15 are release
1.2, and S15 is its sign-off in one run from an empty folder.

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane sign-off, setup and hold | 0 or better | SIGNOFF PASS (28 checks); +0.435 ns, +0.055 ns, as in S8 | S9 |
| Top placed setup, slow corner | WNS no worse than -0.43 ns | missed: -1.099 ns (TNS -5.49 ns); -0.143 ns after global route, +0.101 ns and hold +0.035 ns after three repair rounds | S9 and S10 |
| Top sign-off, release 1.1 | SIGNOFF PASS | SIGNOFF PASS (29 checks); setup +0.101 ns, hold +0.034 ns, worst clock pin 135.96 ps at typ (S10: 155.92 ps, FAIL) | S11 |
| Top on the ECO'd lane, release 1.1 | SIGNOFF PASS, flat timing met | SIGNOFF PASS (30 checks, 31 in its release run), no repair round needed, 10 diodes beside gates near the antenna limit; flat setup +0.098 ns, hold +0.031 ns, both modes at slow and fast | A6 and S12 |
| Clean `make signoff`, release 1.1 | within about six hours | 4 h 53 min from an empty folder to the hand-off, uninterrupted, every configuration and script passing | S12, `runs/clean_signoff.rst` |
| Top size, release 1.1 | about 12,000 cells | 20,347 after synthesis, 31,417 placed and routed, 31,531 reassembled on the ECO'd lane | S11 and A6, `make so-figures` |
| Stricter antenna reading, release 1.1 | no gate above 200 | no marker in the post-ECO lane or top (S10 and S11: two fanout buffer gates of the post-ECO top at 200.6 and 200.5) | A6, `make so-antenna` |
| ECO changed cells | at most 3% of 17,253 (517) | 4 added and 2 removed (the function), 165 diodes: 171 | E6 and S9, `reports/eco_edits.txt` |
| Clock wiring kept by the lane ECO | no clock net rewired | 0 of 735 clock nets changed; 174 nets with changed pins and 35 released nets laid anew | E6 |
| ECO'd lane | SIGNOFF PASS, loops one cycle | SIGNOFF PASS (29 checks in S9); setup +0.359 ns, hold +0.033 ns; loops +4.333 and +2.016 ns | E6 and S9 |
| Top on the ECO'd lane | SIGNOFF PASS, flat timing met | one repair round, 103 diodes at the bank pins; every check passed, split over three runs (drc and frozen each on its own), not one whole run; setup +0.091 ns, hold +0.048 ns | TE1 |
| Flat timing, post-ECO assembly | 0 or better | setup +0.091 ns, hold +0.033 ns, both modes at slow and fast | TE1, `make so-flat` |
| Stricter antenna reading | no gate above 200 | no marker in the post-ECO lane or top (four SRAM gates at 204 to 234 in release 1.0) | A5, `make so-antenna` |
| Lane sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF PASS (28 checks); +0.545 ns, +0.055 ns; after the ECO (29 checks, 30 in its release run) +0.655 ns, +0.053 ns | S13 to S15 |
| Top sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF PASS (29 checks); setup +0.044 ns, hold +0.052 ns, every slew, load and fanout limit met (S14: the flow stopped at its last check; S13: hold -0.297 ns at fast) | S15, `runs/signoff.csv` |
| Top on the ECO'd lane, release 1.2 | SIGNOFF PASS, flat timing met | SIGNOFF PASS (30 checks, 31 in its release run), no repair round needed; setup +0.044 ns, hold +0.052 ns | S15 |
| Flat timing, release 1.2 | 0 or better | setup +0.044 ns, hold +0.052 ns, both modes at slow and fast, on both assemblies | S15, `make so-flat` |
| Stricter antenna reading, release 1.2 | no gate above 200 | no marker in the lane or top of either assembly (release 1.1 pre-ECO: five SRAM address gates at 222 to 260, as reported) | S15, `make so-antenna` |
| Top repair round on the loads that stopped commit f6f1970 | both flop outputs out of the check's 5% margin | both cleared; with that commit's own round both stay (297.5 and 291.0 of 300 fF) and the target fails | `make top-round-loads` |
| Clean `make signoff`, release 1.2 | within about six hours | missed: 6 h 49 min from an empty folder to the hand-off, uninterrupted, every configuration and script passing, with `make top-round-loads` on the same machine until 14:45 (release 1.1: 4 h 53 min in S12) | S15, `runs/clean_signoff.rst` |
| Hand-off SDC in plain OpenSTA | within 2 ps of sign-off | within 0.001 ps at every level, mode and corner | H1 |
| Mutants caught | 26 of 30, 14 of 20 | lane 29 and 30 of 30 (draws of the test plan; lane RTL and bench unchanged since); top 29 and 27 of 30, control 20 and 18 of 20 (default and `--seed 2`), both class functions, at commit 0aeb7a4 | `tb/README.rst` |
| Top line and branch coverage | 90% | 99.4% and 99.2%, both class functions | commit 0aeb7a4, `tb/README.rst` |

Timing at placement uses ideal clocks and placement parasitics. Sign-off
figures use parasitics extracted from the routed layouts and the kit's SRAM
Liberty, with the SRAMs' `fast_1p32V_m55C` view at the fast corner, since the
kit has none at `fast_1p32V_m40C`.

## Closed and open

Closed: the specification (`doc/`), the reference model and its cases, the RTL
of both levels, both testbenches with every run passing, mutants and coverage,
the constraints of both modes, both levels to GDS with the ECO, the
reassembled top, flat timing on both assemblies and the hand-off views with
their manifest (`runs/handoff_manifest.rst`), all of release 1.2 in run
S15. The RTL is frozen. It carries three
changes since the freeze, all in the top: a `FRAME_COUNT` write above
32,768 is answered ERROR (design review, finding 16), the bus bridge
refuses every transfer while it sees the core reset (finding 29), and
`FIFO_DEPTH` is 14 (finding 30).

The ECO (a fourth previous-frame class, 192 contexts) is a patch in `eco/`
applied to a copy, so `make` builds the design without it as well as with
it. `make` builds release 1.2, signed off in run S15. In
release 1.0 the ECO'd lane changes 6 of its 17,253 placed cells and keeps
both coder loops in one cycle (`runs/lane_eco.rst`), and the top
reassembled on it needs no repair round (`runs/top_eco.rst`). With the
changes since, the lane ECO changes 171 cells (the 6 and 165 diodes) and no
clock net's wiring (run E6, `menard_lane_eco` SIGNOFF PASS on it), and the
top ECO runs one repair round and puts 103 diodes at the bank pins (run
TE1). On the new top (run A6) the top ECO needs no repair round and puts
103 diodes at the bank pins and 10 beside gates near the antenna limit.

Open:

* The top closes only through repair rounds. The resizer rounds can lose
  slack to detours of the nets that they lay anew (run S6: -0.099 ns to
  -1.337 ns in its second round), and the sizing rounds that follow
  mended that in every run up to S13 (design review, finding 22), but not
  in run S14's rounds after the clock leaf and diode stages (finding 32). The second
  round's incremental route leaves 3 TopMetal1 spacing markers over bank 0's
  north edge, which the router's own count misses. The whole-top routing
  check in the check rounds finds them and a third round clears them (runs
  S7 and S8, finding 23), but their cause in the router is not found. Runs
  S7 and S8 built equal layouts from the same flow files. Run S6, whose flow
  files differed only in the check stage, had routed differently before
  that stage, for a reason not found.
* The top at
  `FIFO_DEPTH` 14 still places at -1.099 ns against the specification's bar
  of -0.43 ns, because the placer splits the merger between the register
  file's end and the CRC, so lane 1's FIFO read side drives nets across
  both banks to the word registers. The repair rounds, not the placement,
  close it. A region for the merger's logic placed at -0.510 ns but stopped
  the global router (run S9).
* Release 1.0 carries the two top faults of findings 29 and 30: a write
  taken during a short core reset is served after it, and lit-band key
  frames take up to 5,224 cycles.
* The clock leaf stage moves the leaf driver of FIFO 1's entry 18 by
  558 um, which misses hold by 0.353 ns until the check round after it
  repairs it (run S15, finding 32). The check rounds, not the stage, close
  this.
* A round that repairs setup by sizing can lay nets anew that the
  incremental route detours above the banks. On commit f6f1970's second
  repair round (`make top-round-loads`) the sizing pass left FIFO 1's
  `fanout6544/X` at 420.8 fF and setup at -1.117 ns, for a further round
  to mend; in run S15 that stage needed no setup repair.
* `make signoff` took 6 h 49 min in run S15, over the plan's six hours,
  with a test build beside it for its first four hours; how long it takes
  alone was not measured (`signoff/pending`).
* Release 1.1 carries the antenna faults of its pre-ECO layouts that
  finding 31 lists.
* The lane ECO lays SRAM input nets anew and repairs hold only before
  routing. In run E6 hold at the greater-than-one table's `A_DIN[1]` fell
  to +0.033 ns at fast, against +0.053 and +0.055 ns in runs E4 and E5.
  Rerouted lane nets also moved the lane view's input hold at the top by up
  to 36 ps through coupling, which the top ECO's repair round mends.
* The top ECO's diode stage routes incrementally, not with held wires as the
  lane ECO does, since holding diverged above the banks (`runs/top_eco.rst`).
* The flow and sign-off read the platform's standard-cell Liberty revision
  0.1.3. With the kit's revision 0.1.4 the top misses setup by 0.137 ns
  (finding 28, `runs/handoff_check.rst`).
* Mutants that survive are listed in the test plan (`tb/README.rst`): the
  `frames` bit 10 mutant (not reached), and equivalent or timing-only ones.
  The draws catch 29 and 30 of 30 in the lane and 29 and 27 of 30 at the
  top, against a bar of 26.

## Using the repository

You need the tools installed on the build machine: OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off and is required.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, lock, design, bench, mutants and coverage of both levels, the lane flow through placement with its floorplan and scan check and early sign-off, the top through placement with its early sign-off, and the ECO'd design's lock, design, bench, mutants and coverage at both levels (17 minutes on a clean clone beside a sign-off run) |
| `make model` | reference model self-check, then its failure demonstration on corrupted streams |
| `make bench`, `make coverage`, `make mutants` | the sign-off function checks of both levels |
| `make lane-place`, `make top-place` | each level from synthesis through placement, stage by stage |
| `make lane-check`, `make top-check` | the placed level against its floorplan and scan targets |
| `make lane-final`, `make lane-abstract`, `make top-final` | each level to GDS, and the lane's views (LEF, Liberty per corner, SPEF); the lane gets a diode at each input pin, beside each gate of an input net and at each driven SRAM input before routing; the routed top is extracted and repaired in two ECO rounds (diodes, slew, load, setup, hold), then checked on a fresh extraction and with the router's DRC check over the whole top, and repaired again, at most twice, where either misses; then the clock leaf stage moves the driver of each leaf whose clock pins are over the slew target at the typical corner, and a diode goes at each driven buffer bank input and beside each gate over 98% of the antenna limit without its diodes; two check rounds follow (a fresh extraction, a check against the libraries' limits at every pin, slews within 1% and loads within 5% of a limit counting as misses, a repair where it misses), and a last check stops the flow where the database still misses; every repair round buffers each driver whose net the check would count after `repair_design` and again after the timing repairs, an SRAM output at its pin and any other driver halfway to its far loads |
| `make lane-eco` | the ECO'd lane: the patched RTL synthesized, the changed registers' cones copied into a copy of the signed-off lane's routed database, a diode at each driven SRAM input that has none, only new cells legalized, only the nets whose pins change routed while every other net's wires are held, antenna rounds, then its GDS, views, edit list (cells and nets by kind, clock wiring before and after) and timing before and after, which fails on negative slack or any slew, capacitance or fanout miss after the ECO, before the views are written |
| `make top-eco` | the top reassembled on the ECO'd lane: a copy of the signed-off top's routed database with the new lane views, re-timed, one repair round only where the new views call for it, a diode at each driven buffer bank input inside the banks' clearance and beside each gate that stands over 98% of the antenna limit without its diodes, routed incrementally, two check rounds and a last check as in the top flow, GDS with the ECO'd lane merged and an XOR of the lane cell in it |
| `make signoff` | both levels and both ECO stages to GDS, the whole `signoff` run of all four configurations, the project's own scripts on both assemblies, the release runs of the post-ECO pair, then `make handoff` (hours) |
| `make handoff` | the hand-off views of the post-ECO assembly in `build/handoff/` (GDS and SPEF with a fixed date, plain SDC for each level, mode and corner), timed in plain OpenSTA against sign-off within 2 ps, and their manifest `runs/handoff_manifest.rst` |
| `make handoff-fault` | the hand-off timing check on an SDC with 10 ps more setup uncertainty, which it must fail |
| `make top-gate-fault` | the top flow's last check on a copy of its checked database whose FIFO 1 entry 18 gets its clock through four delay cells, which must report the hold miss |
| `make top-gate-s13` | the top of run S13 (commit de175e3) built to its diode stage in `build/s13` on this build's lane, and the top flow's check on a fresh extraction of it, which must report its hold miss |
| `make top-round-loads` | the top of commit f6f1970 built to its second repair round in `build/loads`, whose check must count two flop outputs near their load limit, then this flow's round on it, after which the check must count neither; with `TOP_LOADS_SCRIPT` set to that commit's `flow/top/repair.tcl` and `TOP_LOADS_LABEL=before` it must fail |
| `make lane-eco-summary-fault` | the lane ECO's timing table on a copy of its figures with one capacitance miss, which it must fail |
| `make so-scripts`, `make so-faults` | the project's own sign-off scripts, and each one failing on its bad input |
| `make so-antenna`, `make so-antenna SO_ASSEMBLY=eco` | the stricter antenna reading (a diffusion counts only where it is joined at the layer being etched) of the pre-ECO or post-ECO lane and top GDS, failing above a ratio of 200 |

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
