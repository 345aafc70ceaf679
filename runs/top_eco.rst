Top reassembled on the ECO'd lane
=================================

The first ``make top-eco`` took the routed top of the clean rebuild at
commit e6ecb90 and the ECO'd lane of run E1, whose base lane is the one that
top was built on::

   make top-eco TOP_ECO_BASE=<clean rebuild>/menard_top TOP_ECO_LANE=<build>/menard_lane_eco \
     TOP_ECO_BASE_VIEWS=<clean rebuild>/menard_lane/views TOP_ECO_THREADS=4

The top's whole sign-off on that rebuild had not finished when this ran, so
the start is the routed top, not yet a signed-off one. At four threads the
stage took 3.5 minutes: extraction 15 s, timing on each set of views about
30 s, finishing 68 s, the GDS 6 s and the XOR of the lane cell 15 s.

Views and repair decision
-------------------------

The ECO'd lane's abstract is byte for byte the base lane's, and the check of
its outline, pins and obstructions against the lane master in the routed top
found all 457 lines equal (127 pins, 6 obstructions). Its timing views differ
from the base lane's by at most 9 ps in any arc (a setup check at the slow
corner). The routed top before fill,
on its own extraction scaled to each corner, read::

   figure                         base views    new views
   setup_ns                           0.0915       0.0915
   hold_ns                            0.0513       0.0513
   lane_input_setup_ns                1.1186       1.1187
   lane_input_hold_ns                 0.0619       0.0618
   lane_output_setup_ns               3.5522       3.5520
   lane_output_hold_ns                0.0992       0.0993
   max_slew_violations                     0            0

No check fell below the repair round's margin of 0.05 ns and worse than on
the base views, so no repair round ran. The finished top reads the same
figures on the new views (setup +0.092 ns, hold +0.051 ns).

Result
------

Without a repair round the finishing stage wrote a database, DEF and
netlist that are byte for byte those of the base top. Only the GDS differs,
and the XOR of its ``menard_lane`` cell against the ECO'd lane's GDS found no
difference. For this reason the ``[frozen]`` table of
``signoff/menard_top_eco.toml`` starts from the base top before fill
(``5_5_repair.odb``), since ``frozen`` refuses a start that is the final
layout itself, and the base top's DEF gives a core 2.94 um lower than the
database's. ``signoff run signoff/menard_top_eco.toml --only frozen`` on this
result passed outline, pins and placement, with 0 cells added, removed,
resized or moved and 0 nets rerouted.

``make top-eco-fault`` then gave the abstract check a copy of the new
abstract with the first pin shape of ``cfg_addr[0]`` moved 0.48 um east, which
it failed, and the XOR the base lane's GDS, which differed on 13 layers. Both
checks failed as they must.

The project's scripts on the post-ECO assembly (``SO_ASSEMBLY=eco``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Result
   * - ``so-scan``
     - PASS: the lane's four chains (2,181 flops), and the top's five chains
       (13,122 flops with the lanes) shift intact
   * - ``so-tm2``
     - PASS: no TopMetal2 line wider than 5 um
   * - ``so-loops``
     - PASS on the ECO'd lane with its sign-off SPEF: probability loop
       +4.323 ns, range loop +2.020 ns
   * - ``so-fourstate``
     - PASS on ``design_eco.json``: 719 samples, none unknown
   * - ``so-clock-slew``
     - N/A: no SDC of either level sets a clock-path slew limit
   * - ``so-flat``, ``SO_FLAT_SOURCE=odb``
     - PASS, but on the flow's own nominal extraction read at both corners,
       so not a sign-off figure: setup +0.483 ns, hold +0.035 ns (func and
       shift, slow and fast). The views were optimistic by 0.046 ns at most
       for hold, through ``pix_ready`` in func at slow.

``make handoff-top-views`` wrote the top's abstract and its three timing
views from this database in 110 s. ``make handoff`` itself failed, as it
must, because no sign-off report of ``menard_top_eco`` existed to name the
run.

Whole sign-off and flat timing
------------------------------

``signoff run signoff/menard_top_eco.toml -j 8 --record``, with the frozen
start at run T24's top before fill, passed every check and wrote the
configuration's figures to ``runs/signoff.csv``::

   PASS  slack        39 of 39 items passed, 158 s
   PASS  frozen       3 of 3 items passed, 227 s
   PASS  lvs          11 of 11 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 3850 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS menard_top_eco: 31 passed; not applicable: rebuilt, faults, record

Its setup slack is +0.092 ns and its hold slack +0.048 ns, equal to the base
top's, since the lane's views moved by at most 9 ps. ``make so-flat
so-figures SO_ASSEMBLY=eco`` on the sign-off outputs then passed::

   mode   corner  setup WNS  setup TNS  hold WNS  hold TNS unannotated
   func   slow        0.092      0.000     0.088     0.000           0
   func   fast        3.040      0.000     0.051     0.000           0
   shift  slow       25.992      0.000     0.084     0.000           0
   shift  fast       28.308      0.000     0.048     0.000           0
   views optimistic by 0.023 ns at most for hold, through pix_ready in func at fast

The IR drop is 0.03% in the lane, 0.12% in the top and 0.15% across both
levels.

Release run
-----------

``signoff run signoff/menard_top_eco.toml --release -j 10`` on the same
layout passed every bar, the record among them::

   PASS  frozen       3 of 3 items passed, 190 s
   PASS  lvs          11 of 11 items passed, 923 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS menard_top_eco: 32 passed; not applicable: rebuilt, faults

``make handoff`` then wrote the views and ``runs/handoff_manifest.rst``, which
names both release runs.

Not run
-------

These runs were started by hand on run T24's databases, not by one
``make signoff`` of the four configurations, which has not been run whole.

Run TE1: diodes at the bank pins
--------------------------------

The stricter antenna reading of run A1 found bank 0's ``B_ADDR[1]`` and
``B_ADDR[5]`` over the ratio from Metal3 on, and trial A3 showed that
diodes kept out of the banks' 15 µm clearance do not help
(``runs/antenna_reading.rst``). Run TE1 is ``make top-eco`` on a copy of
run S8's build folder with the ECO'd lane of run E6, at four threads.

The new lane views lowered the lane input hold margin at the top, at
``cfg_data[17]`` of lane 1, from +0.065 to +0.029 ns, under the stage's
0.05 ns margin, so the stage ran its one repair round. The path's own nets
in the lane did not change. Its neighbours' rerouting changed their
coupling. The round sized or added one cell and laid 2 nets anew, with no
router violation and no antenna pin::

   repair yes
     hold 0.029 ns on the new views, 0.052 ns on the base views, margin 0.05 ns
   repair: 1 cells added or changed, 2 nets laid anew, 0 of them unrouted
   repair: 0 router violations, 0 antenna nets

The diode stage that follows (``flow/top_eco/diodes.tcl``) takes away the
placement blockage over each bank's pin edge, legalizes only the diodes,
and lays the blockage again. Each of the 108 driven bank inputs that has no
diode within 20 µm of its pin gets one beside the pin, and a diode further
away is moved to its pin. That moved ``routed_diode_5_3_repair_57``, which
the base top's first repair round had put at bank 0's origin, 565 µm from
``B_ADDR[5]``::

   diodes: 108 driven bank inputs
   diodes: moved routed_diode_5_3_repair_57 from 565.3 um to u_buffer/g_bank[0].u_sram/u_sram/B_ADDR[5]
   diodes: 103 added, 1 moved, farthest 11.1 um from its pin

The stage routes incrementally, as trial A3 and the top's repair rounds do,
so the router joins each new diode to its net's wires. Holding every other
net's wires, as the lane ECO does, was tried first. Above the banks, where
each pin's net runs up on Metal2 and the clock trunks pass, the first pass
left 33 violations, and releasing the held nets beside them grew the second
pass to 74 violations with 301 nets released, so that way was dropped for
the top.

The incremental route of the 104 nets ended with no router violation. One
antenna round put one diode at one gate pin and routed it again, and the
check after it found none::

   diodes: round 0, 0 router violations
   diodes: antenna round 1, 1 gate pins over the ratio
   diodes: round 1, 0 router violations
   diodes: antenna round 2, 0 gate pins over the ratio
   diodes: 0 router violations, 0 antenna nets, 1 diodes in antenna rounds

The placement blockage over the clearance is not laid again, since
``check_placement`` refuses a cell under a blockage, and only fill goes
into those rows after this stage. The repair round took 250 s and the
diode stage 1,281 s at four threads. The finished top on the new views,
timed on the flow's extraction:

============================  ==========  ==========
Figure (ns)                   Run S8      Run TE1
============================  ==========  ==========
setup, worst                  +0.101      +0.091
hold, worst                   +0.052      +0.049
lane input hold               +0.065      +0.056
lane output setup             +3.557      +3.557
============================  ==========  ==========

The lane cell in the merged GDS equals run E6's lane (no XOR difference).

Sign-off's ``frozen`` check first failed on the ``[frozen]`` table, which
listed the moved diode under ``except``::

   FAIL  frozen       3 of 4 items passed, 168 s
           fail listed: 1 frozen.except names that match no change: routed_diode_5_3_repair_57

Its placement item leaves antenna diodes out, as its figures leave out the
lane's new diodes, so the name came out of ``except``, and the stage's
report (``reports/5_6_diodes.txt``) records the move.

Sign-off and scripts on runs E6 and TE1
---------------------------------------

``signoff run signoff/menard_top_eco.toml -j 8`` with every check but drc
and the record (``--only``, since the whole run did not fit beside the
others before the work had to land) passed all but ``frozen``, which failed
only on the ``except`` entry above and passed on its own once that was
taken out (``--only frozen``)::

   PASS  routing      6 of 6 items passed, 558 s
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  lvs          11 of 11 items passed, 775 s
   SIGNOFF FAIL menard_top_eco (not signed off): 29 passed; failed: frozen; not run: drc, rebuilt, faults, record
   PASS  frozen       3 of 3 items passed, 42 s

It read setup +0.091 ns and hold +0.048 ns. The drc check ran in a run of
its own and passed (``PASS  drc 3 of 3 items passed, 3078 s``). ``make so-scripts SO_ASSEMBLY=eco`` with every
script of the ECO'd assembly but so-antenna (run A5) passed, flat timing
among them::

   so_flat: mode   corner  setup WNS  setup TNS  hold WNS  hold TNS unannotated
   so_flat: func   slow        0.091      0.000     0.090     0.000           0
   so_flat: func   fast        3.041      0.000     0.033     0.000           0
   so_flat: shift  slow       25.991      0.000     0.086     0.000           0
   so_flat: shift  fast       28.306      0.000     0.033     0.000           0
   so_loops: probability loop, 66 registers, worst slack 4.333 ns
   so_loops: range loop, 18 registers, worst slack 2.016 ns
   so-scripts: PASS

Flat hold at fast is the lane's own +0.033 ns at the greater-than-one
table's ``A_DIN[1]`` (run E6). These are stage runs on a copy of run S8's
build folder, not the one uninterrupted ``make signoff`` that release 1.1
needs, and no release run was made.
