Clean make signoff runs
=======================

These runs are ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone
with an empty build folder, at the Makefile's pinned thread counts (lane flow
4, lane ECO 3, top flow 5 and 9 for routing and repair, top ECO 4; sign-off
jobs 2, 4, 7 and 4 side by side, release runs 4 and 5). The target builds the
lane, then runs the lane's sign-off and the lane ECO with its sign-off beside
the top's flow, then the top's sign-off, the base scripts and the top ECO
with its sign-off side by side, and last the flat timing of both assemblies,
the release runs of the post-ECO pair and the hand-off. Each step writes a
line with its time to ``build/signoff_run.txt``.

Run S1: the lane ECO from an empty folder
-----------------------------------------

At commit 83a89d6 the lane was built in 30 minutes, and then the lane ECO
stopped at its first step::

   /bin/sh: 1: cannot create build/menard_lane_eco/reports/base_spef.log: Directory nonexistent

From an empty folder, make reaches the extraction of the base lane before
synthesis, which was the only step that created the reports folder. Runs E1
and R1 had started where that folder already existed. The extraction now
creates it (commit 63621b2). The run was stopped, and ``make lane-eco`` on
its lane then ran from an empty ECO folder in 9 minutes to the figures of
run E1 (6 of 517 cells changed, setup +0.432 ns, hold +0.055 ns).

Run S2: the top after its second repair round
---------------------------------------------

At commit 63621b2 the run went through the lane, the lane ECO and both of
their sign-offs, and through the top's flow:

.. code-block:: text

   2026-12-26T15:34:28Z start at commit 63621b2 --record
   2026-12-26T16:04:27Z lane built
   2026-12-26T16:14:44Z lane ECO built
   2026-12-26T16:25:42Z menard_lane: SIGNOFF PASS menard_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   2026-12-26T16:26:32Z menard_lane_eco: SIGNOFF PASS menard_lane_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   2026-12-26T17:30:49Z top built
   2026-12-26T17:33:16Z scripts: so-scripts: PASS
   2026-12-26T17:35:27Z top ECO built

Both lanes repeated the figures recorded in ``runs/signoff.csv`` exactly,
and the record file was written back unchanged. The top repeated run T24
through global routing (placement -0.23 ns, the same reports line for line),
but its detailed route differed: 44 minutes, 24,648 violations in the first
round down to 0, and 75 antenna nets against 62 in run T24. The first repair
round read -0.222 ns and hold -0.322 ns, and put in 82 diodes and changed 144
cells. The second round read -0.035 ns and hold +0.024 ns, changed 9 cells
and laid 20 nets anew. The flow then finished the top without timing it
again.

The top's sign-off failed on its timing:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 189 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10499/X 351.6 fF (at most 300)
   FAIL  slack        38 of 39 items passed, 190 s
           fail setup/func/slow_1p08V_125C: -2.3461 ns (at least 0), u_merger/g_fifo[1].u_fifo/second_pointer[2]$_DFFE_PN0P_/Q to u_merger/word1_q[21]$_DFF_P_/D; 8 of 9233 endpoints miss, by 10.05 ns in all

The second round had put in ``fanout10499``, a ``sg13g2_buf_1`` at x =
2,736 µm, for eight sinks of FIFO 1 between x = 2,736 and 3,117 µm. Its net
was estimated from placement, but the incremental global route took it down
to y = 58 µm and back (122 guides, 2,894 µm), and the detailed route laid
1,989 µm of wire, 352 fF at a slew of 2.2 ns. The buffer's own input net came
back at 1,301 µm for pins 386 µm apart. The band above the banks is where
the routing is fullest, and the round had no extraction after it to show the
detour.

The run was stopped during the top's sign-off, since the top ECO on this top
would only have carried the miss over.

Fix
~~~

After the second round the top is extracted again and checked
(``flow/top/check.tcl``): setup and hold below zero, or any pin over its slew
or capacitance limit, calls for a further round, and at most two such rounds
run. A clean check copies the database on unchanged. The finishing stage and
the reassembled top now start from the last round's database,
``5_9_repair.odb`` (commit 41d27b5).

Runs S3 and S4: the third round
-------------------------------

Run S3 resumed run S2 in its build folder at that commit. Only the top's new
stages ran: the check of the second round's database read -2.346 ns and one
pin over its capacitance limit, and the third round crashed in its setup
repair::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
    4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*) in /usr/local/bin/openroad.bin

Its slew and load repair had brought the worst slack to -0.004 ns before the
crash. Pin swapping was then left out of every repair round (commit 520b846),
which changed the repair script and so reran the top from its first round in
run S4. Both lanes gave SIGNOFF PASS again with their recorded figures.

============================  ==================  ==================
Top repair                    Run S2              Run S4
============================  ==================  ==================
first round reads             -0.222 ns,          -0.222 ns,
                              hold -0.322 ns      hold -0.322 ns
first round changes           82 diodes, 144      82 diodes, 148
                              cells, 297 nets     cells, 289 nets
second round reads            -0.035 ns,          -0.777 ns,
                              hold +0.024 ns      hold +0.025 ns
second round changes          9 cells, 20 nets    12 cells, 24 nets
check after the second round  (not run)           -1.888 ns, 2 pins
                                                  over 300 fF
third round                   (not run)           crashed
============================  ==================  ==================

In run S4 the second round again put a ``sg13g2_buf_1`` (``fanout10503``) on
the same FIFO 1 net, and it again came back detoured (304 fF). The third
round crashed in sizing this time::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

Because the make target of run S4 predates commit 9f138e9, it went on to the
top's sign-off on the stale top and was stopped. ``make signoff`` now stops
after the lane sign-offs when the top's flow fails.

Two trials on run S4's second-round database, outside the flow, narrowed the
crash down. With the setup repair left out, the round (slew, load and hold
only) ran through and resized one cell, but the check after it still read
-1.885 ns and one pin over its capacitance limit. The worst path runs
through three weak drivers (``_2174_``, ``fanout4914`` and ``fanout10503``,
0.24 to 0.30 pF each at slews of 0.9 to 1.9 ns), and no pin on it is over its
slew limit. A session that only reads the database and its extraction and
calls ``repair_timing -setup`` crashes in the same place, on the second
round's database and on the first round's alike, also after
``check_antennas`` or ``repair_design``. The full second round on the first
round's database did not crash in runs S2 and S4, so some step of the round
or the cells that the repair picks first decide it. That was not found.

Sizing in place of the setup repair
-----------------------------------

The later rounds now repair setup by sizing up the weak drivers on every path
with less than 0.05 ns of slack (``_1`` and ``_2`` cells to the ``_4`` or
``_2`` of their family, flops, latches and clock gates excepted, at most four
passes), and keep ``repair_timing`` for hold (commit 0fc22db). A trial of
this round on run S4's second-round database, outside the flow, sized up 44
drivers in one pass and read +0.084 ns in the session. The wider cells moved
their neighbours in legalization, so the round laid 119 nets anew with an
incremental global route overflow of 19, and the detailed route ended at 6
violations after 20 iterations (10.5 minutes). Its diode step then stopped::

   Error: repair_trial.tcl, 298 repair: no instance u_merger/g_fifo\[1\].u_fifo/_2632_ in the routed database

The trial was not extracted, so its timing after routing is unknown.

Run S5 resumed run S2's folder at commit 0fc22db. Both lanes gave SIGNOFF
PASS again with their recorded figures. The top's first two rounds repeated
run S4 (second round read -0.777 ns, check after it -1.888 ns), and its third
round repeated the trial up to the detailed route: 44 drivers sized up,
+0.084 ns in the session, 119 nets laid anew, overflow 19, 6 router
violations after 20 iterations. Its diode step then found every pin, unlike
the trial, and the round ended with 10 router violations and no antenna
net. The check on its extraction read -0.292 ns (from -1.888 ns), hold
+0.051 ns, and no pin over its slew or capacitance limit, so the fourth round
started. It was running when this record was written, and the top's
sign-off had not run. The router violations stand open.

The fourth round of run S5, replayed
------------------------------------

Run S5's folder was resumed with ``make top-final`` at commit 6896cd1 (records
only since commit 0fc22db). The check on the third round's extraction read
-0.292 ns again, with only two endpoints below zero (``u_merger/word1_q[15]``
at -0.292 ns and ``word1_q[20]`` at -0.089 ns, TNS -0.38 ns). The worst path
runs from FIFO 1's read pointer through ``sg13g2_a21oi_1`` and
``sg13g2_o21ai_1`` gates that drive 116 and 128 fF at slews of 1.5 and
1.9 ns, gates that have no stronger variant in the kit or were not on the
third round's paths. The fourth round sized up 11 drivers (+0.083 ns in its
session), laid 24 nets anew (overflow 13) and ended with one router
violation, a Metal5 short between ``buffer_level[10]`` and
``u_merger/net5645``. The finishing stage's own extraction (nominal
capacitance at both corners) read -0.310 ns at ``u_merger/word1_q[22]``. The
top of commit 6896cd1 therefore fails its sign-off twice over, on setup and
on the short. A ``make signoff`` from empty started at that commit was
stopped during the lane's flow once this was known.

Where the rounds lose their slack
---------------------------------

Each round reads timing in its session on the extraction of its input, with
the nets that it changes estimated from placement, and each round's
extraction came out far below that reading:

==================================  ==========  ===========
Round (input, run)                  session     extracted
==================================  ==========  ===========
first, resizer (routed top, S5)     not kept    -0.777 ns
second, resizer (S5)                not kept    -1.888 ns
third, sizing (S5)                  +0.084 ns   -0.292 ns
fourth, sizing (S5, replayed)       +0.083 ns   -0.310 ns
first, sizing (routed top, trial)   +0.091 ns   -1.157 ns
==================================  ==========  ===========

The routed top itself read -0.222 ns extracted (hold -0.322 ns), against
+0.020 ns at global route. The last row is a trial of a sizing-only first
round on run S5's routed top, outside the flow (4 threads): 45 drivers sized
up, 82 diodes, 359 nets laid anew, overflow 1. Comparing the extracted
capacitance of each net before and after it (SPEF total capacitance, nets
present in both):

==================================================  =========  =========
Net                                                 before     after
==================================================  =========  =========
``u_merger/g_fifo[1].u_fifo/net4908``               111 fF     313 fF
``u_merger/g_fifo[1].u_fifo/net6208``               132 fF     329 fF
``u_buffer/read_row[4]``                            186 fF     352 fF
``u_buffer/g_bank[0].u_sram/net7014``               55 fF      158 fF
==================================================  =========  =========

None of these nets changed its pins. Each was laid anew because a cell on it
had been resized or moved by legalization, and the incremental global route,
which sees every other net's wires, took it round the crowded rows above the
banks. The worst path of the trial then ran through ``fanout4914``
(``sg13g2_buf_1``) at 374 fF and a slew of 2.4 ns, to -1.157 ns.

Commit c2643da tried to keep those routes: a net whose pins stayed the same
kept its guides and lost only its wires, so that the detailed router laid it
again within its old global route; the incremental global route started
after legalization (started before it, it takes each net of a moved cell as
changed); nets that got a diode were routed again within their guides (in a
trial that kept their wires, 87 gate pins stood over the antenna ratio after
the route, against 16 when the global route had taken the nets again, so the
router had not joined the diodes; not inspected further); and router
violations left by a round had their nets laid anew and routed again, at
most twice. A make signoff from empty started at that commit. A trial of its
first round (resizer, outside the flow, 5 threads, on run S5's routed top)
kept the guides of 65 nets and laid 296 anew (overflow 0), but its detailed
route stalled at 20 violations, mostly shorts to VSS and VDD beside new
nets, and the two further routes took it to 29. Its extraction read
-0.707 ns with one slew and two load misses, against -0.777 ns for the same
round in run S5, and nets such as ``u_merger/g_fifo[1].u_fifo/net6208``
again grew from 132 to 294 fF. A sizing-only first round under the same
commit was stopped in the route of its second antenna round (468 violations at
the iteration then reached). The change was taken back, and the run at commit
c2643da was stopped in the top's flow; it is not recorded as a run.

What stays (commit after c2643da):

* a check round also starts where the previous round left router violations
  (run S5's replayed fourth round ended with a Metal5 short that no later
  step would have mended), and the detailed route's report is removed before
  each route, since a route that ends clean writes none;
* in the sizing rounds, a driver on a failing path that has no stronger
  variant in the kit, and whose output slew at the slow corner is 0.6 ns or
  more, gets an ``sg13g2_buf_4`` beside it. A trial of the fourth round on
  run S5's third-round database put in 20 such buffers and sized 11
  drivers, and laid 60 nets anew (overflow 24).

Trials of the buffered sizing round (commit df54771)
----------------------------------------------------

Run S5's second-round database is what the first two rounds of commit
df54771 produce too, since they did not change. Outside the flow (5 threads,
where the flow uses 9), the third round on it sized up 44 drivers and put
32 buffers beside slow drivers that have no stronger variant (76 in all,
+0.084 ns in the session), laid 171 nets anew (overflow 23), and ended with
3 router violations and no antenna net. Its extraction read setup
+0.083 ns, hold +0.032 ns, and no slew or load miss: for the first time a
round's extraction met its session. The check therefore asked for another
round on the router violations alone. That fourth round, also outside the
flow, sized nothing, put in one hold buffer, laid 4 nets anew (overflow 0)
and ended with 4 router violations, Metal4 shorts to VDD on
``u_merger/g_fifo[1].u_fifo/_0426_`` and ``u_merger/net4327``.

Every router violation that the rounds left, in run S5 and in these trials,
lies within 14 um of bank 0's north edge (y = 217 to 231 um, x = 2,770 to
3,100 um): Metal4 wires that end on the edge, 2.4 um inside the bank, and
Metal5 shapes and Via4 cuts over it. The bank's abstract leaves Metal4 open
between its obstruction strips, where its supply pins run. A trial that
gave the incremental global route no Metal4 or Metal5 capacity over the
banks' top 15 um (``set_global_routing_region_adjustment``) ended its main
route at 47 violations, all in the same place, and was taken back; the
detailed router, not the global route, puts the wires there. A second trial
put a routing obstruction on Metal4 over the top 3 um of each bank for the
third round's routes: the route ended at 7 violations, again Metal4 wires of
nets laid anew that run down to y = 227.5 um through the obstruction and
short to VDD (``u_merger/g_fifo[1].u_fifo/net6775``, ``u_merger/net4053``).
Neither change is in the flow. Why the router takes these nets into the
bank's top edge was not found.

Run S6: make signoff from empty at commit df54771
-------------------------------------------------

Started at 22:46 UTC in a fresh clone with an empty build folder, at the
pinned thread counts. Steps from ``build/signoff_run.txt``:

==========================================  ===========  ===========
Step                                        time (UTC)   after start
==========================================  ===========  ===========
start at commit df54771 --record            22:46        0
lane built                                  23:22        36 min
lane ECO built                              23:36        50 min
menard_lane_eco SIGNOFF PASS (29 checks)    23:49        63 min
menard_lane SIGNOFF PASS (28 checks)        23:50        64 min
top built                                   02:41        3 h 55 min
base scripts PASS                           02:43        3 h 57 min
==========================================  ===========  ===========

The top's stages (``build/menard_top/reports/run_times.txt``): placement
278 s, clock tree 299 s, global route 191 s, detailed route 2,245 s, first
round 4,279 s (three antenna rounds, and trials outside the flow shared the
machine for part of it), second round 1,533 s, third round 2,792 s,
finishing 82 s and GDS 11 s. The detailed route differed from run S5's
again (74 antenna nets against 75, 0 router violations).

================================  ==========  ==========  =========  =========
Stage (extracted unless noted)    setup       TNS         hold       router
================================  ==========  ==========  =========  =========
routed top                        -0.253 ns   -0.99 ns    -0.343 ns  0
after round 1 (resizer)           -0.099 ns   -0.10 ns    +0.048 ns  0
after round 2 (resizer)           -1.337 ns   -4.13 ns    +0.049 ns  0
after round 3 (sizing, buffers)   +0.130 ns   0           +0.050 ns  0
finishing stage (nominal C)       +0.540 ns   0           +0.031 ns  n/a
================================  ==========  ==========  =========  =========

The first round put in 78 diodes and changed 148 cells (291 nets laid anew,
overflow 0). The second changed 10 cells and 20 nets, and its extraction
again fell to -1.337 ns with no slew, load or router miss. The third round
sized up or buffered 65 drivers (25 ``sg13g2_buf_4`` beside drivers with no
stronger variant), laid 129 nets anew (overflow 3) and ended with 0 router
violations and 0 antenna nets; its check found nothing to repair, so no
fourth round ran, and the finishing stage started from it. (The finishing
stage's own report reads the nominal extraction at both corners, so its
figures are not sign-off's.)

The top's sign-off in run S6 read setup +0.130 ns and hold +0.050 ns, and
failed its ``slack`` and ``electrical`` checks only on the pending rows that
run S2 had left (``menard_top:slack:setup/*`` and
``menard_top:electrical:capacitance/*``)::

   FAIL  electrical   19 of 20 items passed, 131 s
           fail pending/capacitance/*: nothing fails under the pending row menard_top:electrical:capacitance/*: remove the row
   FAIL  slack        39 of 40 items passed, 136 s
           fail pending/setup/*: nothing fails under the pending row menard_top:slack:setup/*: remove the row

The top ECO stage needed no repair round on run S6's top ("no repair, the
routed top goes on as it is"). The pending list was emptied (commit
146571a, which changes no flow file), and ``signoff run
signoff/menard_top.toml --record -j 4`` on run S6's build, from a clone at
that commit, passed every check that had ended when this record was
written: design, size, structure, placement, antenna, equiv, crossings,
electrical, grid, parasitics, slack (``setup_slack_ns=0.12994
hold_slack_ns=0.050328``), corners, bench, constrained, clocks, exceptions,
sdc, macros, routing, power, lvs, coverage, ir, gatesim, rtl and mutants.
It then ended with drc (4,654 s) and goals passing as well::

   SIGNOFF PASS menard_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

This is a sign-off of run S6's top at commit 146571a, whose flow files are
those of commit df54771, not a ``make signoff`` from empty at that commit.

Run S6's own sign-offs of the top and of the reassembled top then ended
(``build/signoff_run.txt``)::

   2026-12-27T03:57:10Z menard_top: SIGNOFF FAIL menard_top (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, faults, record
   2026-12-27T04:00:13Z menard_top_eco: SIGNOFF FAIL menard_top_eco (not signed off): 28 passed; failed: slack, electrical; not applicable: lock, rebuilt, faults, record

In both, drc (4,530 s and 4,456 s), LVS, routing, goals and, for the
reassembled top, frozen passed, and slack and electrical failed only on
their stale pending rows. Both wrote their figures to ``runs/signoff.csv``
(setup +0.130 ns, hold +0.050 ns, die 5,657,400 um2, for both), which is
committed from that run. Flat timing on both assemblies, the release runs
and the hand-off of run S6 had not ended when this record was written, so
``runs/handoff_manifest.rst`` is still run R1's.

Run S7: make signoff from empty at commit c9b405b, resumed at 7f1b377
---------------------------------------------------------------------

Started at 04:34 UTC in a fresh clone with an empty build folder, at the
pinned thread counts, with the pending list empty and nothing else running
on the machine. Steps from ``build/signoff_run.txt``:

==========================================  ===========  ===========
Step                                        time (UTC)   after start
==========================================  ===========  ===========
start at commit c9b405b --record            04:34        0
lane built                                  05:06        32 min
lane ECO built                              05:19        44 min
menard_lane_eco SIGNOFF PASS (29 checks)    05:32        58 min
menard_lane SIGNOFF PASS (28 checks)        05:35        61 min
top built                                   06:55        2 h 20 min
base scripts PASS                           06:57        2 h 23 min
top ECO built                               06:59        2 h 24 min
==========================================  ===========  ===========

The top's stages (``build/menard_top/reports/run_times.txt``): placement
258 s, clock tree 274 s, global route 184 s, detailed route 3,848 s (62
antenna nets, 0 violations), first round 1,446 s, second round 234 s,
finishing 64 s and GDS 9 s. Both check rounds found nothing to repair.

================================  ==========  ==========  =========  =========
Stage (extracted unless noted)    setup       TNS         hold       router
================================  ==========  ==========  =========  =========
placed (ideal clocks)             -0.232 ns   -1.45 ns    n/a        n/a
after the clock tree              -0.219 ns   -1.64 ns    +0.029 ns  n/a
global route (estimated)          +0.052 ns   0           +0.051 ns  n/a
routed top                        -0.204 ns   -1.39 ns    -0.368 ns  0
after round 1 (resizer)           -0.091 ns   -0.09 ns    +0.043 ns  0
after round 2 (resizer)           +0.101 ns   0           +0.052 ns  0
================================  ==========  ==========  =========  =========

The first round put in 67 diodes, 35 buffers for slew and load, 6 setup
buffers and 58 hold buffers, and resized 9 cells (182 cells added or
changed, 360 nets laid anew, overflow 0). The second changed 11 cells and
laid 20 nets anew. For the first time in these runs the extraction after
the resizer's second round did not fall below its session.

The top's sign-off then failed its routing check, although the router had
ended every route with no violation::

   FAIL  routing      5 of 6 items passed, 619 s
           fail rules/Metal_Spacing/TopMetal1: 3 in .../menard_top/routing/violations.txt: net5950 and u_merger/net4403 at 2845.540 218.000 um, ...

The reassembled top, a copy of the same database, failed the same way.
Every other check that had ended passed (25 at the top and 23 at the
reassembled top, among them slack, electrical, lvs, antenna, ir and
mutants). The router's check
(``drt::check_drc``) on the databases of the two rounds showed the markers
on the second round's output only: ``net5950`` had been laid anew in that
round (its pins changed from two to three), and its TopMetal1 wire ran
beside ``u_merger/net4403`` over bank 0's north edge (x = 2,845 um,
y = 217 to 239 um). The router's own count after an incremental route
covers only the regions that it worked on. In the DEF of that database,
``net5950`` runs up TopMetal1 on its track at x = 2,842.52 um but jogs to
x = 2,844.00 um from y = 218 to 238 um, clear of ``net10343`` that the same
round laid beside it; ``u_merger/net4403`` runs on the track at
x = 2,847.08 um. With both lines 1.64 um wide, the jog leaves 1.44 um
between them, under the layer's 1.64 um spacing. The run was stopped in its
drc checks.

Fix (commit 7f1b377): each check round runs the router's DRC check over the
whole routed top (74 s at 5 threads on this database) and asks for another
round where it finds a marker; that round lays the nets of every marker
anew. On the second round's database the check found the 3 markers and
asked for a round, which shows the check failing on a bad input.

``make signoff SIGNOFF_RECORD=--record`` was then run again at commit
7f1b377 in the same build folder, at 07:33. Only the top's check rounds and
the stages after them were built again, since no other stage's inputs had
changed. The third round sized nothing, laid the 2 nets anew, put in one
diode (529 s) and ended with 0 router violations, 0 antenna nets and
timing unchanged (setup +0.101 ns, hold +0.052 ns). The check after it
found no marker, so no fourth round ran. The top was built again at 07:47.

Steps of the resumed run:

==========================================  ===========  ===========
Step                                        time (UTC)   after resume
==========================================  ===========  ===========
start at commit 7f1b377 --record            07:33        0
lane and lane ECO (up to date)              07:34        0
menard_lane_eco SIGNOFF PASS (29 checks)    07:45        12 min
top built                                   07:47        13 min
menard_lane SIGNOFF PASS (28 checks)        07:56        22 min
base scripts PASS                           07:58        24 min
top ECO built                               07:59        26 min
menard_top SIGNOFF PASS (29 checks)         08:54        1 h 20 min
menard_top_eco SIGNOFF PASS (30 checks)     08:59        1 h 26 min
==========================================  ===========  ===========

The top's sign-off read setup +0.101 ns and hold +0.052 ns, passed its
routing check, and passed drc in 3,464 s::

   SIGNOFF PASS menard_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS menard_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The top ECO stage timed the copied top on both lanes' views (setup
+0.101 ns and hold +0.052 ns on each, lane input hold +0.065 ns and
+0.064 ns), needed no repair round, and found no XOR difference between the
lane cell in its GDS and the ECO'd lane's GDS. Both lanes wrote the figures
already in ``runs/signoff.csv``; the top and the reassembled top wrote
their new ones (setup +0.101 ns, hold +0.052 ns), which are committed from
this run.

The rest of the resumed run (``build/signoff_run.txt``)::

   2026-12-27T09:02:13Z flat: so-scripts: PASS
   2026-12-27T09:03:43Z scripts_eco: so-scripts: PASS
   2026-12-27T09:04:16Z menard_lane_eco release run: SIGNOFF PASS menard_lane_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   2026-12-27T09:16:04Z menard_top_eco release run: SIGNOFF PASS menard_top_eco: 31 passed; not applicable: lock, rebuilt, faults
   2026-12-27T09:17:53Z hand-off written
   2026-12-27T09:17:53Z done with status 0

The resumed run took 1 h 44 min (``real 104m19s``). From the first start at
04:34 to the hand-off at 09:18 took 4 h 44 min of wall time, of which about
40 min went to the stopped sign-offs and the fix. Without them the run
would have taken about 4 h: 2 h 20 min to the top after its second round,
about 13 min for the check, the third round and the finishing stages, and
1 h 31 min from the top built to the hand-off.

Flat timing (``make so-flat`` on the signed-off pair; the post-ECO assembly
gave the same worst slacks to within 0.001 ns)::

   so_flat: mode   corner  setup WNS  setup TNS  hold WNS  hold TNS unannotated
   so_flat: func   slow        0.101      0.000     0.090     0.000           0
   so_flat: func   fast        3.040      0.000     0.052     0.000           0
   so_flat: shift  slow       25.992      0.000     0.086     0.000           0
   so_flat: shift  fast       28.305      0.000     0.052     0.000           0

Worst paths at sign-off and flat:

=========================  ========  ===============================================  ================================================
Level and check            slack     from                                             to
=========================  ========  ===============================================  ================================================
top, setup, func slow      +0.101    ``u_merger/slot1_header_q``                      ``u_buffer/bank_write_data[49]``
top, hold, fast            +0.052    ``u_merger/g_fifo[0].u_fifo/g_entry[6].data_q``  ``u_merger/g_fifo[0].u_fifo/g_entry[0].data_q``
lane, setup, func slow     +0.435    ``u_coder/u_fetch/slot_ctx[3]``                  ``u_coder/u_fetch/read_entry_valid``
lane, hold, fast           +0.055    ``u_prev_store/memory_addr[0]``                  ``u_prev_store/u_sram/u_sram``
flat, setup, func slow     +0.101    ``u_merger/slot1_header_q``                      ``u_buffer/bank_write_data[49]``
flat, hold, fast           +0.052    ``u_merger/g_fifo[0].u_fifo/g_entry[6].data_q``  ``u_merger/g_fifo[0].u_fifo/g_entry[0].data_q``
=========================  ========  ===============================================  ================================================

The project's scripts passed on both assemblies: scan shift through every
chain, the four-state reset run, clock-tree slew, TopMetal2 spacing, coder
loops (+4.324 ns and +2.020 ns), flat timing and the figures (IR drop 0.03%
in the lane and 0.12% in the top). ``make handoff`` wrote the views of the
post-ECO assembly and ``runs/handoff_manifest.rst``, which is committed from
this run; the manifest notes one tracked file changed in the working tree,
``runs/signoff.csv``, which the recorded runs had written.

What this run does not show: it is not one uninterrupted run from empty at
commit 7f1b377. Its stages up to the second repair round were built at
commit c9b405b, whose flow files differ from 7f1b377 only in the check stage
and its recipe, which no earlier stage reads. The top's detailed route
differed again from run S6's (62 antenna nets against 74, and a 3,848 s
route against 2,245 s), so a run from empty at 7f1b377 can take other
repair rounds.

Run S8: make signoff from empty at commit 2185b9f
-------------------------------------------------

Started at 10:02 UTC in a fresh clone with an empty build folder, at the
pinned thread counts, with the pending list empty. Nothing else ran beside it
but the antenna reading and trial of ``runs/antenna_reading.rst`` (KLayout
and OpenROAD at one and two threads, niced, during the lane and the top's
detailed route). The flow files of commit 2185b9f are those of 7f1b377.
Steps from ``build/signoff_run.txt``:

==========================================  ===========  ===========
Step                                        time (UTC)   after start
==========================================  ===========  ===========
start at commit 2185b9f --record            10:02        0
lane built                                  10:31        29 min
lane ECO built                              10:41        39 min
menard_lane_eco SIGNOFF PASS (29 checks)    10:50        48 min
menard_lane SIGNOFF PASS (28 checks)        10:52        50 min
top built                                   12:14        2 h 12 min
base scripts PASS                           12:15        2 h 13 min
top ECO built                               12:17        2 h 15 min
menard_top SIGNOFF PASS (29 checks)         13:08        3 h 06 min
menard_top_eco SIGNOFF PASS (30 checks)     13:13        3 h 11 min
flat scripts PASS                           13:16        3 h 14 min
post-ECO scripts PASS                       13:18        3 h 16 min
menard_lane_eco release run PASS (30)       13:18        3 h 16 min
menard_top_eco release run PASS (31)        13:29        3 h 27 min
hand-off written, done with status 0        13:31        3 h 29 min
==========================================  ===========  ===========

The whole run took 3 h 29 min (``real 209m6s``, ``user 1029m``). The top's
stages (``build/menard_top/reports/run_times.txt``): synthesis 90 s,
placement 193 s, clock tree 221 s, global route 152 s, detailed route
3,284 s (62 antenna nets, 0 violations), first round 1,424 s, second round
174 s, first check 56 s, third round 390 s, second check 55 s, finishing
49 s and GDS 6 s. The top's drc took 3,279 s in its sign-off and 3,369 s in
the reassembled top's.

================================  ==========  ==========  =========  =========
Stage (extracted unless noted)    setup       TNS         hold       router
================================  ==========  ==========  =========  =========
placed (ideal clocks)             -0.232 ns   -1.45 ns    n/a        n/a
after the clock tree              -0.219 ns   -1.64 ns    +0.029 ns  n/a
global route (estimated)          +0.052 ns   0           +0.051 ns  n/a
routed top                        -0.204 ns   -1.39 ns    -0.368 ns  0
after round 1 (resizer)           -0.091 ns   -0.09 ns    +0.043 ns  0
after round 2 (resizer)           +0.101 ns   0           +0.052 ns  0
after round 3 (routing check)     +0.101 ns   0           +0.052 ns  0
================================  ==========  ==========  =========  =========

The first check found the same 3 TopMetal1 spacing markers as run S7, now
before sign-off, and asked for a third round::

   repair yes
     3 violations in the routing check
   violation type: Metal Spacing
           srcs: net:u_merger/net4403 net:net5950
           bbox = (2844.8200, 217.1800) - (2846.2600, 238.8200) on Layer TopMetal1

That round laid the 2 nets anew with one diode, and the second check found
no marker (``check_violations 0``). Every figure that ``--record`` writes
was equal to run S7's, so ``runs/signoff.csv`` did not change. The routed
DEF of the lane, the ECO'd lane and the top, and the top's netlist, are
equal byte for byte to run S7's (same MD5), and the top picture
(``runs/top_routed.png``) made from this run's GDS is equal to run S7's. At
the same flow files and thread counts the flow repeated itself from
synthesis to GDS. Only the stage times differed (detailed route 3,284 s
against 3,848 s). Run S6, at flow files equal to run S7's, had routed
differently (74 antenna nets), and the cause of that difference is not
known.

Flat timing, base assembly (the post-ECO assembly read the same to within
0.001 ns)::

   so_flat: mode   corner  setup WNS  setup TNS  hold WNS  hold TNS unannotated
   so_flat: func   slow        0.101      0.000     0.090     0.000           0
   so_flat: func   fast        3.040      0.000     0.052     0.000           0
   so_flat: shift  slow       25.992      0.000     0.086     0.000           0
   so_flat: shift  fast       28.305      0.000     0.052     0.000           0

The coder loops read +4.324 ns and +2.020 ns (+4.323 ns and +2.020 ns after
the ECO). The top ECO stage needed no repair round, and the lane cell in the
reassembled top's GDS showed no XOR difference from the ECO'd lane's GDS.
``make handoff`` wrote the views and ``runs/handoff_manifest.rst``, which is
committed from this run (commit 2185b9f, no tracked file changed).

Run S8 is the uninterrupted run from empty that run S7 was not. Its worst
paths are those of run S7 above.

Run S9: make signoff from empty at commit dbee2e5
-------------------------------------------------

The release run of release 1.1, started at 05:51 UTC in a fresh clone with
an empty build folder, at the pinned thread counts. Commit dbee2e5 carries
the two top mends of design review findings 29 and 30 (the bridge refuses
every access while it sees the core in reset, and ``FIFO_DEPTH`` is 14),
and the ECO, antenna and hand-off changes of runs E6, TE1, A5 and H1. The
CI check and the trial placements below ran beside it, niced.

==========================================  ===========  ===========
Step                                        time (UTC)   after start
==========================================  ===========  ===========
start at commit dbee2e5 --record            05:51        0
lane built                                  06:22        31 min
menard_lane SIGNOFF PASS (28 checks)        06:46        55 min
lane ECO built                              06:56        1 h 05 min
menard_lane_eco SIGNOFF PASS (29 checks)    07:07        1 h 16 min
==========================================  ===========  ===========

The lane and the ECO'd lane repeated their earlier figures: the lane at
setup +0.435 ns and hold +0.055 ns as in run S8, and the ECO'd lane at
setup +0.359 ns and hold +0.033 ns, with the edit list of run E6 (171 of
517 cells, 0 of 735 clock nets rewired, 35 released nets).

The new top did not close. Its stages, at the slow corner:

================================  ==========  ==========  =========  =========
Stage (extracted unless noted)    setup       TNS         hold       router
================================  ==========  ==========  =========  =========
placed (ideal clocks)             -1.099 ns   -5.49 ns    n/a        n/a
after the clock tree              -1.092 ns   -7.53 ns    +0.039 ns  n/a
global route (estimated)          -0.143 ns   -0.28 ns    +0.052 ns  n/a
routed top (4,487 s)              -0.449 ns   -3.49 ns    -0.109 ns  0
after round 1 (resizer)           -0.870 ns   -7.08 ns    +0.032 ns  6
after round 2 (resizer)           -0.743 ns   -1.98 ns    +0.043 ns  6
after round 3 (check)             -0.381 ns   -0.83 ns    +0.050 ns  2
after round 4 (check), final      -1.585 ns   -1.58 ns    +0.044 ns  36
================================  ==========  ==========  =========  =========

Run S8, the same flow on the top with ``FIFO_DEPTH`` 12, had read -0.232 ns
placed, +0.052 ns at global route and +0.101 ns after its rounds. The
detailed route took 4,487 s against 3,284 s, most of it in one round of a
single worker on the last 95 markers.

Every worst path after the rounds runs from the read pointers of lane 1's
FIFO to the merger's word registers::

   Startpoint: u_merger/g_fifo[1].u_fifo/second_pointer[3]$_DFFE_PN0P_
   Endpoint: u_merger/word1_q[22]$_DFF_P_
        8    0.321    2.022    1.583    6.294 ^ u_merger/g_fifo[1].u_fifo/fanout6544/X (sg13g2_buf_1)
        1    0.112    1.517    1.567    9.229 ^ u_merger/g_fifo[1].u_fifo/_2700_/Y (sg13g2_nor4_2)

The placement shows why. The merger's word registers, CRC and current
header lie east of bank 1 (x = 4,410 to 4,880 um), its frame numbers, key
phases, frame counts and half of the next header west of bank 0 (x = 465 to
1,270 um), pulled there by the register file and the sequencer, and each
FIFO lies toward its lane. The read multiplexer of FIFO 1 (19 entries now,
17 before) therefore drives nets of 0.1 to 0.3 pF across both banks, and
the rounds' buffers on those nets are laid with detours (a FIFO 1 net ran
into bank 0's VSS pin on Metal4 at x = 3,081 um in round 2, a short). Each
resizer round mended some paths and lengthened others.

A trial placement in a scratch copy of the build (not committed) held the
merger's header, word and frame logic, the CRC and the sequencer in a
region east of bank 1. It placed at -0.510 ns (TNS -3.08 ns) against
-1.099 ns, but read -8.03 ns before repair at global route, and the global
router then stopped::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (502, 28) usage=65535 limit=3100

The region was dropped.

The fourth round ended at 10:38 with one endpoint over, at -1.585 ns, and
every other one above +0.40 ns. Its path shows a fault of the sizing rounds
themselves: each gate without a stronger variant carries up to four
``sg13g2_buf_4`` in a row, one from each of the round's passes::

   1    0.006    0.074    0.086    4.972 ^ u_merger/g_fifo[1].u_fifo/_2441_/Y (sg13g2_nor2_2)
   1    0.010    0.044    0.161    5.133 ^ u_merger/g_fifo[1].u_fifo/sized_buffer_5_9_repair_3111411/X (sg13g2_buf_4)
   1    0.007    0.039    0.138    5.271 ^ u_merger/g_fifo[1].u_fifo/sized_buffer_5_9_repair_1811398/X (sg13g2_buf_4)
   1    0.007    0.040    0.135    5.406 ^ u_merger/g_fifo[1].u_fifo/sized_buffer_5_9_repair_1211392/X (sg13g2_buf_4)
   1    0.009    0.042    0.138    5.544 ^ u_merger/g_fifo[1].u_fifo/sized_buffer_5_9_repair_611386/X (sg13g2_buf_4)

The rounds buffer such a driver only where its output slew is 0.6 ns or
more, and they read the slew with ``get_property ... slew_max`` scaled by
1e9. That property is already in ns (it read 0.078 for the pin above in a
session on the S9 database), so every pin passed as slow. The scale was
removed, and the script now stops where the property is not a number.

The same two rounds were run again with the mended script on copies of the
S9 databases (scratch folder, same threads, same lane views):

==================================  ==========  =========  ==========
Round on the S9 input               setup       hold       router
==================================  ==========  =========  ==========
round 3, as run in S9               -0.381 ns   +0.050 ns  2
round 3, mended script              -0.267 ns   +0.050 ns  11
==================================  ==========  =========  ==========

In the mended round 3 the first pass sized up or buffered 18 drivers (6
buffers) and the second found none to change. Its worst path is again on
FIFO 1's read side, through an ``sg13g2_o21ai_1`` that the round's reroute
left driving 115 fF at a 1.7 ns slew, the kind of net that the fourth round
buffers.

Run S10: make signoff at commits ffbef3b and e94513d
-----------------------------------------------------

The release run of release 1.1 after the two mends of the top's repair
rounds above. It was started at 14:40 UTC at commit ffbef3b (sizing rounds
read the slew in ns) in a fresh clone with an empty build folder, at the
pinned thread counts. The lane, the lane ECO, both lane sign-offs and the
top up to its detailed route repeated run S9 exactly: the placed, clock-tree
and global-route reports of the top are byte for byte those of S9, and the
route ended with 0 router violations as there.

The rerun of S9's fourth round then showed the shorts to bank 0's VSS, so
the Metal4 obstruction over the banks was committed (e94513d), the run was
stopped 2 minutes into the top's first repair round, the clone was moved to
e94513d, and ``make signoff SIGNOFF_RECORD=--record`` was started again at
16:28 in the same build folder. Only the stages whose inputs changed ran
again: every top repair round and what follows. The lane and the ECO'd lane
were not rebuilt, since none of their inputs changed, and both were signed
off again in the second part.

==========================================  ===========
Step                                        time (UTC)
==========================================  ===========
start at commit ffbef3b --record            14:40
lane built                                  15:10
menard_lane SIGNOFF PASS (28 checks)        15:33
lane ECO built                              15:37
menard_lane_eco SIGNOFF PASS (29 checks)    15:45
stopped in the top's first repair round     16:27
start again at commit e94513d --record      16:28
menard_lane_eco SIGNOFF PASS (29 checks)    16:39
menard_lane SIGNOFF PASS (28 checks)        16:51
==========================================  ===========

The top's stages, at the slow corner:

================================  ==========  ==========  =========  =========
Stage (extracted unless noted)    setup       TNS         hold       router
================================  ==========  ==========  =========  =========
placed (ideal clocks)             -1.099 ns   -5.49 ns    n/a        n/a
after the clock tree              -1.092 ns   -7.53 ns    +0.039 ns  n/a
global route (estimated)          -0.143 ns   -0.28 ns    +0.052 ns  n/a
routed top (3,624 s)              -0.449 ns   -3.49 ns    -0.109 ns  0
after round 1 (resizer)           -0.831 ns   -6.83 ns    +0.008 ns  0
after round 2 (resizer)           -2.380 ns   -11.99 ns   +0.011 ns  0
after round 3 (check, sizing)     +0.101 ns   0           +0.035 ns  0
round 4 (check)                   goes on as it is
================================  ==========  ==========  =========  =========

With Metal4 held over the banks, no round left a router violation (S9: 6,
6, 2 and 36). The second resizer round again gave ``fanout6544`` on FIFO 1's
read side a ``sg13g2_buf_1`` driving 518 fF at a 3.3 ns slew (9 slew and 1
capacitance violations), and the sizing round, now changing only slow
drivers, sized up or buffered 44 drivers (12 buffers) in one pass and ended
at +0.101 ns. The placed top still misses the -0.43 ns bar of design review
finding 12 (-1.099 ns), and the rounds, not the placement, close it.

The top's sign-off (``signoff run signoff/menard_top.toml --record``, 18:58)
failed two checks and passed the other 27::

   FAIL  slack        39 of 40 items passed, 166 s
           fail pending/setup/*: nothing fails under the pending row menard_top:slack:setup/*: remove the row
   FAIL  clocks       14 of 16 items passed, 279 s
           fail slew/func/typ_1p20V_25C: 155.92 ps (at most 150), u_merger/g_fifo[1].u_fifo/g_entry[15].data_q[16]$_DFF_P_/CLK; 3 of 4660 pins over

The first is the pending row of run S9's setup miss, which the run's commit
still carried: every setup and hold item of the top passed. The row is
removed. The second is a miss of the layout. The gated clock of FIFO 1's
entry 15 (``clknet_3_5_0`` of its ``entry_clk``) is one ``sg13g2_buf_16``
leaf at x = 2,882 um, y = 268 um, whose five sinks lie from x = 2,326 to
2,882 um and y = 95 to 268 um, on both sides of bank 0's west end. Entry
15's flops are split across the bank's corner, so the leaf's wire runs round
it. The clock tree stage builds this leaf, and no flow stage holds clock pins
to sign-off's 150 ps at the typical corner (the SDC sets no clock-path
slew limit, so ``so-clock-slew`` reports that it has no limit to check).
The miss stands in ``signoff/pending`` with its figure. It needs the
entry's flops kept on one side of the bank at placement, or the leaf split,
and a new run of the top.

The rest of the run:

==========================================  ===========
Step                                        time (UTC)
==========================================  ===========
top built                                   17:54
so-scripts (scan, four-state, clock slew,   17:56
TopMetal2, loops) PASS on the lane and top
top ECO built (no repair round needed)      18:37
menard_top SIGNOFF FAIL (slack, clocks)     18:58
menard_top_eco SIGNOFF FAIL (slack, clocks) 19:41
so-flat and so-figures PASS, pre-ECO        19:45
menard_lane_eco release run SIGNOFF PASS    19:46
==========================================  ===========

The reassembled top fails the same two checks (the clock slew at 155.93
ps on the same three pins) and passes the other 28. Flat timing of the
pre-ECO assembly is met in both modes at slow and fast (func: setup
+0.101 ns, hold +0.105 ns at slow and +0.035 ns at fast; shift: hold
+0.034 ns at fast), and the IR drop is 0.03% in the lane, 0.18% in the top
and 0.22% together. The project scripts of the post-ECO assembly (among
them its flat timing), the release run of the reassembled top and the
hand-off were still running when this record was written, so they are not
recorded. The sign-off record file ``runs/signoff.csv`` was not taken from
this run, since it holds release 1.0's figures.

``runs/top_routed_s10.png`` is run S10's routed top, drawn by ``make
top-png`` from its GDS.
