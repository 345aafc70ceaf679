# Menard-CMP

Menard-CMP is the lossless frame compressor of a 128 x 128 pixel counting-detector
readout chip, built on IHP SG13G2 at 117.6 MHz. Four copies of one hardened lane
partition (`menard_lane`) each code a 32-column group of 4,096 pixels with a
context-adaptive binary arithmetic coder. The top level (`menard_top`) holds the
AHB-Lite register file, the frame sequencer and a merger that packs the four code
streams into CRC-protected packets in a 1,024-word buffer, which drains to the
serializer. The design has 14 SRAMs. Run T24 (commit e6ecb90) signed off both levels with flat timing met, and the ECO'd lane and the top reassembled on it passed their release runs. Run S6 (`make signoff` from an empty build at commit df54771) rebuilt both levels: both lanes gave SIGNOFF PASS with their recorded figures, and the top's repair rounds, now with a buffered sizing round, brought it to setup +0.130 ns and hold +0.050 ns at sign-off. That run's own top sign-off failed only on two pending rows that nothing failed under any more; with the list emptied (commit 146571a), `signoff run signoff/menard_top.toml --record` on the same build gave SIGNOFF PASS (29 checks). Release 1.0 is not declared until a `make signoff` from empty passes at such a commit (see Closed and open).

![Routed top](runs/top_routed.png)

*The routed top `menard_top` (run T24 in `runs/top_routing.rst`), 6.68 x 0.85 mm:
the four lanes in a row along the north edge, each with its previous-frame SRAM
at the top and its two context tables at the bottom, and the strip along the
south edge with the two buffer banks at the centre and the bus logic at the west
end.*

## Targets and results

Run T24 is `make signoff SIGNOFF_RECORD=--record` in a fresh clone with an empty
build folder, resumed twice in that folder after two fixes to the top's flow
(final commit e6ecb90, `runs/top_routing.rst`). Runs E1 and R1 are the ECO and the
reassembled top on its databases (`runs/lane_eco.rst`, `runs/top_eco.rst`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Frame time at 25% occupancy | at most 5,200 cycles | 5,124 cycles | `menard_top_tb` workload |
| Lit-band frames (review finding 8) | at most 5,200 cycles | 5,141 cycles | `menard_top_tb` litband, FIFO_DEPTH 12 |
| Centred disk (a figure, not a limit) | about 6,070 cycles | 6,051 cycles | `menard_top_tb` disk |
| Lossless on every test frame | exact | every case decodes, both class functions | `make model`, `make eco-src` |
| Lane size | about 15,000 cells | 13,278 after synthesis, 17,253 placed and routed | T24 |
| Top size (FIFO_DEPTH 12) | about 12,000 cells | 19,154 after synthesis | T24 |
| All cells | about 72,000 | 72,266 (4 x 13,278 + 19,154) after synthesis | T24 |
| Lane utilization at the floorplan | 52% | 51.8% | `runs/lane_placement.rst` run 3 |
| Die area, lane and top (goals) | at most 857,100 and 5,657,500 um2 | 857,075 and 5,657,444 um2 | T24 sign-off `goals` |
| Lane placed setup, slow corner | WNS no worse than -0.43 ns | +0.84 ns worst slack | `runs/lane_placement.rst` run 3 |
| Top placed setup, slow corner | WNS no worse than -0.43 ns | -0.23 ns (TNS -1.45 ns); +0.052 ns after global route | T24, `runs/top_placement.rst` |
| Line and branch coverage | 90% | lane 100% / 99.6%, top 99.4% / 99.0% | T24 sign-off `coverage`, CI |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 18 of 20 at each level; the four-class design passes too | T24 sign-off `mutants`, CI |
| Lane sign-off, setup and hold | 0 or better | +0.435 ns, +0.055 ns, every corner and mode | T24 |
| Top sign-off, setup and hold | 0 or better | +0.092 ns (func, slow), +0.048 ns (shift, fast) in run T24; -2.346 ns (func, slow) and one pin at 352 fF against 300 fF in run S2; +0.130 ns and +0.050 ns in run S6 | T24, S2, S6 |
| Flat timing across both levels | 0 or better | setup +0.092 ns, hold +0.048 ns, both modes at slow and fast | T24, `make so-flat` |
| Coder loops, slow corner | one cycle each | probability +4.324 ns, range +2.020 ns | T24, `make so-loops` |
| Static IR drop, lane and top | 1.5% each, 3% together | 0.03% in the lane, 0.12% in the top, 0.15% together | T24, `make so-figures` |
| Routing, DRC and LVS of both levels | no marker, no mismatch | 0 router violations and 0 antenna nets at both levels; lane drc and lvs pass; top routing, drc and lvs pass | T24 |
| Sign-off at every corner and mode | SIGNOFF PASS | lane SIGNOFF PASS; top SIGNOFF PASS (29 checks); flat timing and every project script pass in run T24. Run S2: both lanes SIGNOFF PASS, top FAIL on setup and load, pending | T24, S2, `runs/signoff.csv` |
| ECO changed cells | at most 3% of 17,253 (517) | 4 added, 2 removed, 0 resized, 0 moved | E1 |
| ECO'd lane sign-off | SIGNOFF PASS, loops one cycle | SIGNOFF PASS, also with `--release`; setup +0.432 ns, hold +0.055 ns; loops +4.323 and +2.020 ns | E1 |
| Top on the ECO'd lane | SIGNOFF PASS, flat timing met | no repair round needed; SIGNOFF PASS (31 checks, drc and LVS on the merged GDS, frozen outline, pins and placement), also with `--release`; setup +0.092 ns, hold +0.048 ns; flat timing met at slow and fast in both modes | R1, `runs/top_eco.rst` |
| Clean `make signoff` | within about six hours | not yet passed in one piece. Run S6 from empty: lane 36 min, both lane sign-offs PASS at 64 min, top flow done at 3 h 55 min (three repair rounds), base scripts PASS; its top and reassembled-top sign-offs passed 27 and 28 checks (drc, LVS and goals among them) and failed only on two stale pending rows each; flat timing, the release runs and the hand-off had not ended when recorded | S6, `runs/clean_signoff.rst` |

Every figure above comes from the runs recorded in `runs/`. Timing at placement
uses ideal clocks and placement parasitics. Sign-off figures use parasitics
extracted from the routed layouts and the kit's SRAM Liberty, with the SRAMs'
`fast_1p32V_m55C` view at the fast corner.

## Closed and open

Closed: the specification (`doc/`), the reference model and its cases, the RTL of
both levels, both testbenches with every run passing, mutants and coverage, the
constraints of both modes, and both levels to GDS. Run T24
(`runs/top_routing.rst`) gave SIGNOFF PASS for `menard_lane` and `menard_top`
with both die-area goals met, flat timing met across both levels, and every
project script passing. The lane rebuilds to the same figures in every run
since (runs S2, S4, S5 and S6).

The RTL is frozen. The one change after the freeze answers a `FRAME_COUNT`
write above 32,768 with ERROR (design review, finding 16). The top places
without the arbiter box that the placement trials had used, since the box
stalled the detailed route (`runs/top_placement.rst`).

The ECO (a fourth previous-frame class, 192 contexts) is a patch in `eco/`
applied to a copy, so `make` still rebuilds the signed-off design. The ECO'd
lane (run E1, `runs/lane_eco.rst`) changes 6 of its 17,253 placed cells, keeps
both coder loops in one cycle and gives SIGNOFF PASS, also with `--release`.
The top reassembled on it (run R1, `runs/top_eco.rst`) needed no repair round,
its lane cell is the ECO'd one, it gives SIGNOFF PASS, also with `--release`,
and flat timing across the post-ECO assembly is met. `make handoff` wrote the
hand-off views and `runs/handoff_manifest.rst` after both release runs.

Open:

* The top's repair rounds. Each round's new and rerouted nets are estimated
  from placement in its session, and the incremental global route detours
  nets laid anew round the crowded rows above the banks, so a round's
  extraction can read far below its session (run S6: -0.099 ns after the
  first round, -1.337 ns after the second). The later rounds size up weak
  drivers and buffer slow drivers that have no stronger variant instead of
  calling OpenROAD's setup repair, which crashed there (signal 11 in
  `GlobalRouter::addDirtyNet`); in run S6 the third such round brought the
  top to +0.130 ns with no router violation (design review, finding 22).
  In trials, rounds on other inputs left 3 to 7 router violations, all on
  bank 0's north edge, and their cause was not found.
* One uninterrupted `make signoff` from an empty build folder through all four
  configurations, with its duration. Release 1.0 is declared on that run.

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
| `make lane-final`, `make lane-abstract`, `make top-final` | each level to GDS, and the lane's views (LEF, Liberty per corner, SPEF); the routed top is extracted and repaired in two ECO rounds (diodes, slew, load, setup, hold), then checked on a fresh extraction and repaired again, at most twice, where it misses |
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
