Runs
====

Each row is a run that decided something. Timing is at the slow corner with
0.25 ns setup uncertainty and 5% derates; before the clock tree the clocks are
ideal and the parasitics are placement estimates, and hold is only recorded.
The record named in the last column has the report lines, cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - A
     - lane
     - placement (packer before its carry rework)
     - -1.03
     - -138.7
     - not recorded
     - not run
     - not run
     - not recorded
     - lane_placement.rst
   * - 1
     - lane
     - placement, plan outline 1,660.32 x 529.20 um
     - 0 (+0.92 worst slack)
     - 0
     - not recorded
     - not run
     - not run
     - 878,650 die
     - lane_placement.rst
   * - 2
     - lane
     - placement, derived outline 1,643.04 x 521.64 um
     - 0 (+0.84)
     - 0
     - -0.63 (before the tree)
     - 0 (global-route trial)
     - not run
     - 857,076 die, 255,348 cells
     - lane_placement.rst
   * - 3
     - lane
     - placement, halos recorded after the grid
     - 0 (+0.84)
     - 0
     - -0.63 (before the tree)
     - 0 (global-route trial)
     - not run
     - 857,076 die, 255,348 cells
     - lane_placement.rst
   * - FIFO
     - top
     - RTL bench, FIFO_DEPTH 8 to 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fifo_depth.rst
   * - FIFO K
     - top
     - RTL bench, lit-band frames as key frames (K = 1 and 2), FIFO_DEPTH 12 to 16, and 120 random ring programmings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fifo_depth.rst
   * - T1
     - top
     - first placement
     - -3.41
     - -251.10
     - not recorded
     - not run
     - not run
     - n/a
     - top_placement.rst
   * - T2
     - top
     - placement, density 0.70
     - -0.34
     - -12.85
     - not recorded
     - not run
     - not run
     - n/a
     - top_placement.rst
   * - T5
     - top
     - placement, no pixel port buffers, FIFO_DEPTH 12
     - +0.007
     - 0
     - not recorded
     - not run
     - not run
     - 21,748 cells
     - top_placement.rst
   * - T7
     - top
     - placement, lane views, drain region
     - +0.050
     - 0
     - not recorded
     - not run
     - not run
     - 21,649 cells
     - top_placement.rst
   * - T8
     - top
     - placement, tie cells at constant inputs
     - +0.049
     - 0
     - -0.66 (before the tree)
     - not run
     - not run
     - 25,336 cells, 474,525
     - top_placement.rst
   * - L4
     - lane
     - lane, routed, first whole sign-off
     - 0 (+0.81)
     - 0
     - -0.03 (flow)
     - 0
     - 0 (drc), 0 router
     - 624,855 die area incl. SRAMs
     - lane_routing.rst
   * - L5
     - lane
     - lane, final database, timing and decks again
     - 0 (+0.366 sign-off)
     - 0
     - -0.0107 (sign-off, fast)
     - 0
     - 0 (drc), 0 router
     - 282,219 cells
     - lane_routing.rst
   * - T12a
     - top
     - top, clock tree
     - +0.020
     - 0
     - -0.382
     - n/a
     - not run
     - not recorded
     - top_routing.rst
   * - T12b
     - top
     - top, global route after repair
     - -1.147
     - -17.83
     - -0.306
     - 0
     - not run
     - not recorded
     - top_routing.rst
   * - L6
     - lane
     - final database, hold and load repair with margin
     - 0 (+0.442 sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0 router; drc not run again
     - 627,242 die area incl. SRAMs
     - lane_routing.rst
   * - L7
     - lane
     - final database with the pixel hold margin, whole sign-off
     - 0 (+0.435 sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (drc), 0 router, LVS clean
     - 857,080 die, 284,930 cells
     - lane_routing.rst
   * - T13
     - top
     - global route, sequencer copy, bank stripes every 12 um
     - not judged
     - not judged
     - not judged
     - 18
     - not run
     - not recorded
     - top_routing.rst
   * - T14
     - top
     - global route after repair, bank stripes every 36 um
     - -0.201
     - -0.94
     - -0.168
     - 0
     - not run
     - 19,171 cells after synthesis
     - top_routing.rst
   * - T15a
     - top
     - global route after repair, placement density 0.55, full layers
     - -0.246
     - -0.72
     - -0.056
     - 0
     - not run
     - 19,171 cells after synthesis
     - top_routing.rst
   * - T15b
     - top
     - global route after repair, placement density 0.45, full layers
     - -0.202
     - -0.79
     - -0.017
     - 0
     - not run
     - 19,171 cells after synthesis
     - top_routing.rst
   * - T15c
     - top
     - detailed route, placement density 0.55, half of Metal2 held back in the global route (timing at global route)
     - -0.012
     - -0.03
     - -0.123
     - 0
     - 0 router violations after round 11, 57 antenna nets then repaired
     - 19,171 cells after synthesis
     - top_routing.rst
   * - T16
     - top
     - GDS and whole sign-off, detailed route of T15c's global route at 9 threads, no repair after routing
     - -1.597 (sign-off)
     - -126.6 (sign-off)
     - -0.147 (sign-off)
     - 0
     - 0 router violations, 57 antenna nets, LVS clean, drc stopped unfinished after 60 min for run T18
     - 5.657 mm2 die
     - top_routing.rst
   * - T18
     - top
     - GDS, T16's routed top repaired on its extracted parasitics and rerouted incrementally; sign-off stopped at the parasitics check
     - not kept
     - not kept
     - not kept
     - 0
     - 0 router violations, but 297 new nets left without wires
     - 5.657 mm2 die
     - top_routing.rst
   * - T20
     - top
     - global route after a second repair; wire capacitance fitted to T16's extraction, port registers on a tree of their own, clock buffers sized
     - +0.045
     - 0
     - +0.052
     - 0
     - first detailed route 0 router violations, 63 antenna nets
     - 4.28 mm2 design area (lanes and banks included)
     - top_routing.rst
   * - T20a
     - top
     - GDS and whole sign-off of T20's first detailed route (no diodes from the second route)
     - -0.109 (sign-off)
     - -0.386 (sign-off)
     - -0.233 (sign-off)
     - 0
     - 0 router violations, 63 antenna nets
     - 5.657 mm2 die
     - top_routing.rst
   * - T20 (second route)
     - top
     - GDS; second detailed route with 67 diodes at the first route's antenna pins; sign-off of antenna, parasitics, slack, electrical, clocks and routing
     - -0.179 (sign-off)
     - -0.593 (sign-off)
     - -0.243 (sign-off)
     - 0
     - 0 router violations, 48 antenna nets
     - 5.657 mm2 die
     - top_routing.rst
   * - T20 (repair trial)
     - top
     - GDS; one repair round on the second route's nominal extraction (diodes, slew, load, setup, hold), incremental reroute; sign-off of antenna, parasitics, slack, electrical, clocks and routing
     - -0.216 (sign-off)
     - not kept
     - 0 (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - 5.657 mm2 die
     - top_routing.rst
   * - T21
     - top
     - GDS and whole sign-off (SIGNOFF OPEN, 26 checks passed, LVS clean, drc passed); 15 um clear above the banks, padded global placement, one detailed route, one repair round on the scaled extraction
     - -0.146 (sign-off)
     - -0.339 (sign-off)
     - -0.047 (sign-off, fast)
     - 0
     - 0 router violations, 0 antenna nets
     - 5.657 mm2 die
     - top_routing.rst
   * - T21b
     - top
     - GDS and whole sign-off (26 checks passed, LVS clean, drc passed; only the pending items failed); T21 with a second repair round on a fresh extraction (the flow's two rounds)
     - -0.131 (sign-off)
     - -0.252 (sign-off)
     - +0.020 (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - 5.657 mm2 die
     - top_routing.rst
   * - T22
     - top
     - GDS under make from the floorplan (pixel port buffers in two rows above the lanes, lane-first chains, both repair rounds over a placement estimate, band clearance stage); whole sign-off: 30 checks passed, LVS and drc among them, record failed on its stale pending row after writing the top's figures; flat hold -0.026 ns
     - +0.044 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - 0 router violations, 0 antenna nets
     - 5.657 mm2 die
     - top_routing.rst
   * - E1
     - lane (ECO)
     - ECO on the routed lane of run T24 (commit 6413583): 4 cells added, 2 removed, 141 nets rerouted; whole sign-off SIGNOFF PASS, written with --record
     - 0 (+0.432 sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (drc), 0 router, LVS clean
     - 857,075 die, 284,950 cells
     - lane_eco.rst
   * - T24
     - both
     - clean rebuild under ``make signoff --record`` (resumed twice: global-route repair fix, arbiter box dropped); lane SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks, drc and LVS among them), flat timing met, every script passes
     - +0.092 (top sign-off), +0.435 (lane)
     - 0
     - +0.048 (top), +0.055 (lane)
     - 0
     - 0 router violations, 0 antenna nets, drc passed
     - 5.657 mm2 die
     - top_routing.rst
   * - R1
     - top (ECO)
     - run T24's routed top with the ECO'd lane of run E1: no repair round, lane cell XOR clean; whole sign-off SIGNOFF PASS (31 checks, drc and LVS on the merged GDS, frozen), written with --record; flat timing met on the post-ECO assembly
     - +0.092 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 router violations, drc passed
     - 5.657 mm2 die
     - top_eco.rst
   * - S1
     - both
     - ``make signoff --record`` from an empty build at commit 83a89d6: lane built, then the lane ECO stopped at its first step (no reports folder); stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - clean_signoff.rst
   * - S2
     - both
     - ``make signoff --record`` from an empty build at commit 63621b2: lane and lane ECO SIGNOFF PASS with their recorded figures; top flow built, but its second repair round left a buffer driving 352 fF of detoured wire; top sign-off failed on setup and capacitance; stopped
     - -2.346 (top sign-off)
     - -10.05
     - +0.027 (top flow)
     - 0
     - 0 router violations, 0 antenna nets
     - 5.657 mm2 die
     - clean_signoff.rst
   * - S3
     - top
     - run S2 resumed at commit 41d27b5: the check after the second round read -2.346 ns and one pin over 300 fF; the third round crashed in OpenROAD's setup repair (pin swap)
     - -2.346 (check)
     - -10.05
     - +0.027
     - 0
     - not reached
     - 5.657 mm2 die
     - clean_signoff.rst
   * - S4
     - both
     - run S2 resumed at commit 520b846 (no pin swapping): lane and lane ECO SIGNOFF PASS again; top rerun from its first repair round, second round read -0.777 ns, check after it -1.888 ns with 2 pins over 300 fF; the third round crashed in sizing; stopped
     - -1.888 (check)
     - -7.75
     - +0.029
     - 0
     - 0 router violations, 0 antenna nets (second round)
     - 5.657 mm2 die
     - clean_signoff.rst
   * - S5
     - both
     - run S2 resumed at commit 0fc22db (sizing in the later rounds): lanes SIGNOFF PASS again; top rounds 1 and 2 as in S4; third round sized up 44 drivers (+0.084 ns in the session), laid 119 nets anew (overflow 19), ended with 10 router violations and 0 antenna nets; the check after it read -0.292 ns, and the fourth round was running when recorded
     - -0.292 (check after the third round)
     - not recorded
     - +0.051
     - 19
     - 10 router violations
     - 5.657 mm2 die
     - clean_signoff.rst
   * - S6
     - both
     - ``make signoff --record`` from an empty build at commit df54771 (buffered sizing rounds): lanes SIGNOFF PASS with their recorded figures; top rounds: -0.099 ns after the first, -1.337 ns after the second, +0.130 ns after the third (65 drivers sized or buffered, 0 router violations); the run's own top sign-off failed only on two stale pending rows; the same build signed off again with the list emptied (commit 146571a)
     - +0.130 (top sign-off), +0.435 (lane)
     - 0
     - +0.050 (top sign-off)
     - 3 (third round)
     - 0 router violations, 0 antenna nets
     - 5.657 mm2 die
     - clean_signoff.rst
   * - S7
     - both
     - ``make signoff --record`` from an empty build at commit c9b405b: lanes SIGNOFF PASS with their recorded figures; top -0.091 ns after the first round and +0.101 ns after the second; top sign-off failed its routing check on 3 TopMetal1 spacing markers that the router had not counted; resumed at commit 7f1b377 (full routing check in the check rounds): a third round laid the 2 nets anew, and all four configurations gave SIGNOFF PASS, flat timing met on both assemblies
     - +0.101 (top sign-off), +0.435 (lane)
     - 0
     - +0.052 (top sign-off)
     - 0
     - 0 router violations, 0 routing-check markers, 0 antenna nets
     - 5.657 mm2 die
     - clean_signoff.rst
   * - S8
     - both
     - ``make signoff --record`` from an empty build at commit 2185b9f, uninterrupted, 3 h 29 min: the first check found run S7's 3 TopMetal1 markers and a third round laid the 2 nets anew; all four configurations SIGNOFF PASS, the post-ECO pair also in its release runs, flat timing met on both assemblies; layouts equal to run S7's byte for byte (DEF)
     - +0.101 (top sign-off), +0.435 (lane)
     - 0
     - +0.052 (top sign-off)
     - 0
     - 0 router violations, 0 routing-check markers, 0 antenna nets
     - 5.657 mm2 die
     - clean_signoff.rst
   * - E2
     - lane (ECO)
     - ECO stage on a copy of run S8's build with a diode beside each driven SRAM input (164) and held wiring: 0 of 735 clock nets rewired, but a released input buffer net of ``cfg_data[17]`` lowered the lane view's input hold margin at the top to 0.023 ns, so the top ECO asked for a repair round
     - +0.349 (flow extraction)
     - 0
     - +0.053 (fast)
     - 0
     - 0 router
     - 857,075 die
     - lane_eco.rst
   * - E3
     - lane (ECO)
     - as E2 with the port-path nets held: the router reported 0 violations, but sign-off's routing and lvs checks found 25 markers, 2 of them Metal3 shorts into a held clock net's patch, since the held nets had lost their rectangle patches
     - +0.357 (flow extraction)
     - 0
     - +0.053 (fast)
     - 0
     - 25 routing-check markers, 2 LVS shorts
     - 857,075 die
     - lane_eco.rst
   * - E4
     - lane (ECO)
     - as E3 with the patches held: 165 diodes, 171 of 517 cells changed, 0 of 735 clock nets rewired, 25 nets released by the router; whole sign-off of ``menard_lane_eco`` SIGNOFF PASS (31)
     - +0.357 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0 (drc), 0 router, LVS clean
     - 857,075 die
     - lane_eco.rst
   * - E5
     - lane (ECO)
     - as E4, with the diode nets first kept and joined to their diodes, and later passes laying anew only the nets in violations: 7 nets were joined in two pieces, which sign-off's routing and lvs checks found (SIGNOFF FAIL); joining was dropped
     - +0.356 (flow extraction)
     - 0
     - +0.055 (fast)
     - 0
     - 7 opens
     - 857,075 die
     - lane_eco.rst
   * - E6
     - lane (ECO)
     - as E4, with later passes laying anew only the nets in violations and the nets they release (four passes, one antenna round): 165 diodes, 171 of 517 cells changed, 0 of 735 clock nets rewired, 35 nets with unchanged pins laid anew; hold at an SRAM data input fell to +0.033 ns
     - +0.359 (flow extraction)
     - 0
     - +0.033 (fast)
     - 0
     - 0 router
     - 857,075 die
     - lane_eco.rst
   * - TE1
     - top (ECO)
     - ``make top-eco`` on run E6's lane in a copy of run S8's build: one repair round (the new views left 0.029 ns of lane input hold), 103 diodes at the bank pins inside the clearance, bank 0's ``B_ADDR[5]`` repair diode moved to its pin, incremental route with one antenna round
     - +0.091 (flow extraction)
     - 0
     - +0.049 (flow extraction)
     - 0
     - 0 router, 0 antenna nets
     - 5.657 mm2 die
     - top_eco.rst
   * - H1
     - both
     - ``make handoff`` on a copy of run S8's build with plain SDC per level, mode and corner: every worst setup and hold slack of plain OpenSTA within 0.001 ps of sign-off's; GDS and SPEF copies with a fixed date give equal hashes on two runs
     - +0.101 (top, as sign-off)
     - 0
     - +0.052 (top, as sign-off)
     - not run
     - not run
     - not run
     - handoff_check.rst
   * - A4
     - lane
     - ``so_antenna.py`` on run E4's lane GDS: no marker (run A1 had two SRAM gates over 200 in the lane)
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - 0 antenna markers (stricter reading)
     - not recorded
     - antenna_reading.rst
   * - A5
     - both
     - ``make so-antenna SO_ASSEMBLY=eco`` on runs E6 and TE1: no marker in the post-ECO lane or top (run A1 had four SRAM gates over 200)
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - 0 antenna markers (stricter reading)
     - not recorded
     - antenna_reading.rst
   * - S9
     - both
     - ``make signoff`` from empty at commit dbee2e5 (release 1.1 run): lane, lane ECO and both lane sign-offs pass; the new top (``FIFO_DEPTH`` 14) misses setup through its repair rounds, FIFO 1's read side to the word registers across both banks
     - -0.381 after round 3, -1.585 after round 4 (top; the sizing rounds read the slew 1e9 too high)
     - -0.83, -1.58
     - +0.050, +0.044
     - 0 (global route)
     - 2 router violations after round 3, 36 after round 4
     - not recorded
     - clean_signoff.rst
   * - S10
     - both
     - ``make signoff`` at commit ffbef3b from empty, resumed at e94513d from the top's repair rounds (release 1.1 run): lane, lane ECO and both lane sign-offs pass; the top closes in its third repair round
     - +0.101 (top, after round 3)
     - 0
     - +0.035
     - 0 (global route)
     - 0 router violations in every round
     - not recorded
     - clean_signoff.rst
   * - C1
     - top
     - clock leaf stage on a copy of S10's last round
     - +0.101
     - 0
     - +0.035
     - 0 (incremental)
     - 0 router violations
     - not recorded
     - clean_signoff.rst
   * - S11
     - top
     - ``make signoff`` at commit 5f29a75 in S10's build folder (release 1.1 run): every configuration SIGNOFF PASS, worst clock pin 135.96 ps at typ; so-antenna fails on the post-ECO top
     - +0.101 (top), +0.099 (flat, post-ECO)
     - 0
     - +0.034 (top), +0.032 (flat, post-ECO)
     - 0 (incremental)
     - 0 router violations
     - not recorded
     - clean_signoff.rst
   * - A6
     - top
     - top ECO diode stage on S11's folder with a diode beside each of the 10 gates over 98% of the antenna limit without diodes; ``menard_top_eco`` SIGNOFF PASS (30 checks, 31 in its release run), so-antenna and the post-ECO scripts pass, hand-off written
     - +0.0985 (top), +0.098 (flat, post-ECO)
     - 0
     - +0.0314 (top), +0.031 (flat, post-ECO)
     - 0 (incremental)
     - 0 router violations, 0 antenna markers (stricter reading)
     - 604,284 cells
     - antenna_reading.rst
   * - S12
     - both
     - ``make signoff SIGNOFF_RECORD=--record`` at commit 7b44167 from an empty build folder (release 1.1 in one run, 4 h 53 min): every configuration SIGNOFF PASS, also both release runs, every project script PASS, hand-off written; layouts and record equal to S11 and A6
     - +0.101 (top), +0.098 (flat, post-ECO)
     - 0
     - +0.034 (top), +0.031 (flat, post-ECO)
     - 0 (global route)
     - 0 router violations, 0 antenna markers (stricter reading)
     - 604,284 cells (post-ECO top)
     - clean_signoff.rst
   * - S13
     - both
     - ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder at commit 5a44db4 (diodes in the pre-ECO flows), stopped by GRT-0228 in the top's global route, resumed at d123f46: both lanes SIGNOFF PASS, the stricter antenna reading finds no gate over 200 in the pre-ECO lane and top; the top fails hold after its clock leaf stage and one capacitance limit, the check round of run S13b was taken out again
     - +0.545 (lane), +0.045 (top)
     - 0
     - +0.055 (lane), -0.297 (top, fast)
     - 0 (global route)
     - 0 router violations, 0 antenna markers (stricter reading, pre-ECO)
     - 603,070 cells (post-ECO top)
     - clean_signoff.rst
   * - S13b
     - top
     - run S13 resumed at commit 3bedd1f with a check and repair round after the clock leaf and diode stages: hold met, both lanes SIGNOFF PASS again, no stricter antenna marker; setup missed after the round's incremental reroute, and the round was taken out again
     - -2.097 (top)
     - -19.52
     - met (top)
     - 0 (incremental)
     - 0 router violations; 9 slew and 2 capacitance misses at sign-off
     - not recorded
     - clean_signoff.rst
   * - S14
     - both
     - ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder at commit bcb5495 (top check of 3929647 from before its first round), with check rounds and a last check after the top's clock leaf and diode stages: both lanes SIGNOFF PASS; the top flow stopped at its last check, so nothing that needs the top ran (a first start at fc0f877 stopped on a crash in the lane ECO's timing)
     - +0.545 (lane), -0.743 (top, last check)
     - not recorded
     - +0.055 (lane), +0.046 (top, last check)
     - 0 (global route)
     - 0 router violations; ``B_DOUT[19]`` 64.54 fF of 64 at the last check
     - not recorded
     - clean_signoff.rst
   * - G1 to G4
     - top
     - the late check rounds from the diode-stage database of commit de175e3 (run S13's flow) on run S14's first lane: G1 at 3929647 and G2 at f535ee4 stopped at the last check; G3 with diode-only fanout nets held met setup and hold; G4 (c70d0e2) also buffers SRAM outputs within 5% of their limit and passed the last check after one round
     - -1.048 (G1), +0.049 (G4)
     - not recorded
     - +0.053 (G4)
     - 0 (incremental)
     - 0 router violations
     - not recorded
     - clean_signoff.rst
   * - L1
     - top
     - ``make top-round-loads`` at commit 9be7dbd: commit f6f1970 built from an empty folder to its second repair round, whose check counts both flop outputs near their load limit (297.4 and 291.0 fF), then one round: the present round clears both and passes; the round of f6f1970 leaves both and fails
     - -1.117 (present round), -1.486 (round of f6f1970)
     - not recorded
     - -0.007 (present round)
     - 0 (incremental)
     - 0 router violations; ``fanout6544/X`` 420.8 fF after the sizing pass
     - not recorded
     - clean_signoff.rst
   * - S15
     - both
     - ``make signoff SIGNOFF_RECORD=--record`` from an empty build folder at commit 532eaba (every driver near a limit buffered in each repair round): every configuration SIGNOFF PASS, the post-ECO pair also in its release runs, flat timing met on both assemblies, no stricter antenna marker, every project script passing, hand-off written
     - +0.545 (lane), +0.044 (top)
     - 0
     - +0.055 (lane), +0.052 (top)
     - 0 (global route)
     - 0 router violations, 0 antenna markers (stricter reading, both assemblies)
     - 603,070 cells (top)
     - clean_signoff.rst
