Lane ECO: fourth previous-frame class
=====================================

Run E1 took the routed lane of the clean rebuild (run T24) at commit 6413583 (its
``6_final.odb``, from ``make signoff`` in a clean checkout) through the ECO
stage::

   make lane-eco LANE_ECO_THREADS=3 LANE_ECO_BASE=<clean rebuild>/menard_lane

The stage synthesizes the patched RTL with the lane's own settings
(``flow/lane/config.mk``), proves every register input of the new netlist
against the base netlist, copies the fan-in cones of the inputs that changed
into a copy of the routed database, removes the gates left without a load,
legalizes only the new and changed cells, reroutes only the changed nets, and
then fills, extracts, streams the GDS and writes the four views with
``flow/lane/abstract.tcl``. At three threads it took about 15 minutes:
synthesis 86 s, the register proof 158 s, the patch with its routing 532 s,
and the rest about 2 minutes.

The change
----------

Both netlists hold the same 2,248 registers by name. Synthesis mapped three
modules differently (``u_context``, ``u_packer`` and ``u_ring``), but every
register input but one was proved equal::

   inputs compared  7700 (register, clock gate and macro inputs and output ports)
   proven equal     7699
   changed          1
   changed register u_context/px_ctx[2]$_SDFF_PP0_ D u_context/px_ctx[2]$_SDFF_PP0_

``px_ctx[2]`` is the low bit of the previous-frame class in the context
index. The high bit is the same function of the previous count under both
class functions, so it needs no change. The new cone is four gates
(``sg13g2_or4_1``, ``sg13g2_nor3_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``)
from ``u_prev_store/out_previous[7:0]`` and ``out_key``. It was copied into
``u_context`` as ``eco_187`` to ``eco_190``, and the old cone then left
``u_context/_208_`` (``sg13g2_nor4_1``) and ``u_context/_204_``
(``sg13g2_inv_1``) without a load, so both were removed.

Timing in the session, on the base extraction scaled to each corner, read
setup +0.435 ns and hold +0.055 ns before and after the repairs. The repairs
changed no cell. The 14 nets whose pins changed were laid anew: the eight
``store_previous`` nets and ``store_key``, which gain a load,
``u_context/_064_``, which lost one, and the four new nets. The detailed
router reported 258 violations after its first pass and none after its
guide iteration. No gate pin was over the antenna ratio, so no diode was
added.

The router also rewrote the wires of 127 nets that the ECO did not touch,
96 of them clock-tree nets near its work. Of these, 61 have new segments in
the DEF, and the other 35 have the same segments. The
``[frozen]`` clock tree item keeps the tree's cells, places and sinks, not its
wires. The clock checks of sign-off pass on the result (port skew 0.050 ns at
the slow corner, clock slew 103 ps at the typical corner).

Edits
-----

The edit list is ``build/menard_lane_eco/reports/eco_edits.txt``, written by
``flow/lane_eco/edits.tcl``. Sign-off's ``frozen`` check gives the same
counts.

==========================================  ==============================
Figure                                      Run E1
==========================================  ==============================
placed cells, base and ECO'd lane           17,253 and 17,255
cells added                                 4
cells removed                               2
cells resized                               0
cells moved                                 0
added, removed or resized (frozen figures)  6, limit 517 (3% of 17,253)
nets rerouted                               141, of them 14 with new pins
fill cells added, removed or moved          25
==========================================  ==============================

The 14 nets whose pins changed run from the previous-frame registers under
the north SRAM to the new cone in the middle band.

Timing
------

Each mode and corner was timed in a session of its own, on the flow's
extraction with the capacitance scaled by 1.12 at slow and 0.88 at fast, as
sign-off scales it. The table is ``reports/eco_timing.txt``.

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup before  Setup after  Hold before  Hold after
======  ======  ============  ===========  ===========  ==========
func    slow    +0.435        +0.432       +0.185       +0.187
func    fast    +3.052        +3.052       +0.055       +0.055
shift   slow    +5.769        +5.767       +0.185       +0.187
shift   fast    +7.368        +7.368       +0.055       +0.055
======  ======  ============  ===========  ===========  ==========

Worst slack in ns. At ``u_context/px_ctx[2]`` itself, setup at slow went from
+5.862 to +5.776 ns and hold at fast from +0.177 to +0.271 ns.

Both coder loops stay one cycle. ``make so-loops`` on the ECO'd database with
sign-off's slow parasitics gives::

   so_loops: probability loop, 66 registers, worst slack 4.323 ns, u_coder/u_prob/update_ctx[2]$_DFFE_PP_/Q to u_coder/u_prob/update_fast[5]$_DFFE_PP_/D
   so_loops: range loop, 18 registers, worst slack 2.020 ns, u_coder/u_range/range_q[8]$_DFFE_PP_/Q to u_coder/u_range/range_q[5]$_DFFE_PP_/D
   so_loops: PASS

Before the ECO the same loops read +4.324 and +2.020 ns in the stage's own
timing.

Sign-off
--------

``signoff run signoff/menard_lane_eco.toml -j 4`` took 729 s. All 30 checks
that ran passed, drc, lvs, equiv, rtl, frozen and slack among them. It
failed only ``record``, because ``runs/signoff.csv`` had no row for this
configuration. The run with ``--record`` that followed gave::

   SIGNOFF PASS menard_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=13369 cell_area_um2=2.8495e+05 power_mw=19.932 period_ns=8.5
            setup_slack_ns=0.43205 hold_slack_ns=0.055294

and wrote its figures to ``runs/signoff.csv``. Its notes: ``rtl`` rests 4 of
7,533 compare points (in ``u_ring``) on 20,000 random cycles, ``drc`` did not
check density, and ``mutants`` passed with three survivors in
``u_prev_store`` and ``u_control``. The frozen table
starts at ``build/menard_lane/6_final.odb``. For this run that path was a
link to the clean rebuild's lane, which is not kept.

Stage fixes before the run
--------------------------

The stage was first run on the clean rebuild's routed lane before its
finishing stage (``5_route.odb``), as a trial. It ran to the end in 9.6
minutes, with 9 cells added (the cone and 5 repair cells, since that
database had not been through the finishing repairs), 2 removed and 218 nets
rerouted. The
trial and the review before it led to these changes:

* The coder loop slack was read as a method of the path object, and in the
  wrong unit. It now comes from ``get_property``.
* Both the base and the ECO'd lane are extracted in a session of their own
  and scaled to the slow and fast corners, so the stage's timing equals
  sign-off's (+0.432 ns setup and +0.055 ns hold in both).
* The repairs run before the incremental global route starts, as in the
  top's repair round, with no slew or load margin and 0.05 ns of setup and
  0.03 ns of hold margin, so that they touch only what the patch breaks.
* A cone leaf on an input port skips the port's antenna diode when it looks
  for the port buffer.
* The edit list names the nets whose pins changed and lists the removed
  cells as the frozen check prints them, for ``frozen.except``.
* The edit list, the timing and the picture rerun on the content of their
  inputs, like the flow's other stages.

Each check of the stage was seen to fail once. The edit list stopped on a
pair of databases from before and after global-route repair (121 cells moved
outside the edit list). The timing table stopped on a hold slack of -0.012 ns
put into one report, and on a missing report. The frozen check failed with
the removed cells taken out of ``except``::

   FAIL  frozen       7 of 8 items passed, 24 s
           fail placement: 2 changes: u_context._204_ (removed), u_context._208_ (removed)

Not run
-------

The scan chains of the ECO'd lane were not flushed (``so-scan``), since the
ECO leaves the flops and their scan connections as they are. The top built
on the ECO'd lane and the flat timing across both levels are not part of
this run. The base lane passed its own whole sign-off (SIGNOFF PASS, 28
checks) in the same clean rebuild.

Release run
-----------

``signoff run signoff/menard_lane_eco.toml --release -j 4`` on the same
ECO'd lane, with its frozen start at run T24's lane database, passed every
bar, the record among them::

   PASS  frozen       9 of 9 items passed, 59 s
   PASS  drc          3 of 3 items passed, 309 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS menard_lane_eco: 31 passed; not applicable: rebuilt, levels, faults

Runs E2 to E5: SRAM diodes and held wiring
------------------------------------------

Release 1.0 left two faults in this stage. The stricter antenna reading of
run A1 found each lane's greater-than-one table ``B_ADDR[7]`` and
``B_ADDR[5]`` over the ratio (``runs/antenna_reading.rst``), and the router
rewrote the wires of 127 nets that the ECO did not touch, 96 of them clock
nets (design review, findings 24 and 25). Runs E2 to E5 took run S8's
routed lane (a copy of its build folder) through the changed stage, at
three threads.

The patch now puts an ``sg13g2_antennanp`` beside each driven SRAM input
that is neither a clock nor tied, 164 diodes on 160 nets, and legalizes
only them (the farthest ended 54.6 µm from its pin, since no row lies in
the SRAMs' 10 µm halo). The nets to route are then those whose pins
changed, with their reasons. Routing runs in sessions of its own
(``flow/eco/route.tcl``). Each pass makes every other routed net special,
with its own shapes as special wires, so the router cannot move it, routes
the listed nets from scratch, and gives the held nets their wires back. A
held net that the router names in a violation that it could not clear, or
that runs within 1.5 µm of one, is routed too in the next pass, with more
router iterations. A clock net is never released. Antenna rounds follow
the same way. Two router faults had to be worked round: with held nets the
router crashed while writing its access points over those stored in the
database (signal 11 in ``dbITerm::setAccessPoint``), so each pass clears
them, and a second global route in one session left guides that the
detailed router refused (DRT-0218), so each pass is a session of its own.

In run E2 one released net, the output of the input buffer of
``cfg_data[17]``, was laid shorter, and the lane view's input hold margin at
the top fell from 0.065 ns to 0.023 ns. That is under the top ECO's 0.05 ns
margin, so the top would have needed a repair round. From run E3 on, the
nets of the port paths (port nets and the nets beyond port buffers) are
held like the clock nets.

In run E3 the router reported no violation, but sign-off's routing and
lvs checks found 25 markers, among them two shorts on Metal3
(``delaynet_5_core_clk`` against ``u_prev_store/u_sram/net7099``). The
path iterator that turned a held net into special wires had left out the
router's rectangle patches (DEF ``RECT``), so the router could not see the
clock net's Metal3 patch at its via stack and laid ``net7099`` into it.
From run E4 on, each patch is read from the wire's own code and held too
(``wire_rects`` in ``flow/eco/procs.tcl``). Run E4 then routed clean, and
``signoff run signoff/menard_lane_eco.toml -j 4`` on it gave SIGNOFF PASS
(31 checks), with routing, lvs and the frozen clock tree passing.

Run E5 kept, in the first pass, the wires of each net that only gained a
diode and asked the router to join the diode to them. The router joined
only 21 of the 164, and 7 of those in two pieces, which the stage's own
check (that a net's wires reach each of its diodes) did not see, since each
piece does reach. Sign-off's routing and lvs checks found the 7 opens, and
joining was dropped.

Run E6 is the stage as it stands. Every listed net is laid from scratch.
From the second pass on, a pass lays anew only the routed nets named in
violations or missing a diode and the held nets that those violations
release, and holds everything else::

   route: round 0 pass 1, 174 nets routed, 22 violations, 32 held nets released, 19 to route again
   route: round 0 pass 2, 51 nets routed, 4 violations, 10 held nets released, 4 to route again
   route: round 0 pass 3, 14 nets routed, 1 violations, 1 held nets released, 1 to route again
   route: round 0 pass 4, 2 nets routed, 0 violations, 0 held nets released, 0 to route again
   route: antenna round 1, 1 nets with new diodes
   route: round 1 pass 1, 1 nets routed, 0 violations, 0 held nets released, 0 to route again
   route: antenna round 2, 0 nets with new diodes
   route: 216 nets routed, wrote build/menard_lane_eco/eco_routed.odb

In run E4, 21 of the 34 released nets tie off SRAM pins beside the diode
nets' pins (BIST inputs and ``B_WEN``), and the rest are probability-stage
nets near two SRAM read-address nets. Run E6 released 43 nets of the same
kinds. Its routing took about 15 minutes. The edit list
(``reports/eco_edits.txt``):

==========================================  ==========  ==========
Figure                                      Run E1      Run E6
==========================================  ==========  ==========
functional change (added, removed)          4, 2        4, 2
antenna diodes added                        0           165
added, removed or resized (limit 517)       6           171
cells moved                                 0           0
nets rerouted                               141         209
of them with changed pins                   14          174
of them with unchanged pins                 127         35
clock nets with changed wiring (of 735)     96          0
fill cells added, removed or moved          25          558
==========================================  ==========  ==========

The edit list gives each rerouted net with unchanged pins with its reason
(the violation that released it), and every clock net's segments and vias
before and after, and it fails when a clock net's wiring changed. Of the 43
released nets, 8 came out of the router with their old wires.

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup before  Setup after  Hold before  Hold after
======  ======  ============  ===========  ===========  ==========
func    slow    +0.435        +0.359       +0.185       +0.120
func    fast    +3.052        +3.071       +0.055       +0.033
shift   slow    +5.769        +5.766       +0.185       +0.120
shift   fast    +7.368        +7.367       +0.055       +0.033
======  ======  ============  ===========  ===========  ==========

The worst setup path after the ECO runs from ``u_coder/u_fetch/slot_ctx[3]``
through the read-address buffers of the tables to ``read_entry_valid``.
Two of its nets, ``net6448`` and ``net6446``, carry SRAM diodes and were
laid anew around held wires, and the path lost 76 ps against the base lane. The coder
loops read +4.333 and +2.016 ns at slow (+4.324 and +2.020 before).

Hold fell to +0.033 ns at fast on ``A_DIN[1]`` of the greater-than-one
table, whose net (``u_coder/net6327``) carries a diode and was laid anew
shorter than before, against the SRAM's 0.33 ns hold time. Runs E4 and E5
ended at +0.053 and +0.055 ns with the same stage, so the SRAM inputs'
hold margin depends on how the router lays their nets. The stage repairs
hold before routing only, and nothing repairs it after the route. This is
listed as open.

``signoff run signoff/menard_lane_eco.toml -j 4`` on run E6 passed every
check that applies, frozen (9 of 9, the clock tree among them), routing,
lvs, drc and antenna among them::

   PASS  frozen       9 of 9 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS menard_lane_eco: 31 passed; not applicable: rebuilt, levels, faults

It read setup +0.359 ns and hold +0.033 ns. Its ``frozen`` figures count 4
cells added and 2 removed, since they leave the diodes out. The edit list
counts them. Run E4 had passed the same way. This run is not a release
run, and the whole ``make signoff`` of release 1.1 has not been run.

.. image:: lane_eco.png
   :width: 100%

*The ECO'd lane of run E6, drawn by* ``make lane-eco-picture`` *from the
edit list. Green wires are the 174 nets whose pins changed: the cone in the
middle band and the SRAM input nets along the three SRAMs' pin edges.
Magenta wires are the 35 nets that the router released and laid anew.*
