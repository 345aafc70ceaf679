Antenna reading with late driver joins
======================================

The kit's antenna deck lets any diffusion on a net (a driver's or a diode's)
protect every gate on it, even where the diffusion is joined to the gate only
through a metal above the one being etched. While that
metal is etched, such a gate collects charge with no diode. Run A1 read the
post-ECO GDS of run S7 with a copy of the kit's deck in which a diode counts
only on the part of the net that is joined at the layer under evaluation. The
copy is made at run time from the kit's ``antenna.drc`` (three ``sed``
substitutions that change how the deck counts diode area, and the deck's
script folder set to the kit's), so no kit file is kept here. It is a reading
beside sign-off, whose ``antenna`` check passed the same layouts. It later
became the project script ``make so-antenna`` (``doc/signoff_scripts.rst``),
which runs in ``make signoff`` on both assemblies.

Results
-------

Run A1 read ``menard_lane_eco/6_final.gds`` (3.5 min) and
``menard_top_eco/6_final.gds`` (13 min, lane cells included) with KLayout at
one thread. The limit is a cumulative ratio of 200. Each gate below has two
poly fingers (0.20 µm² in all, the pin's ``ANTENNAGATEAREA`` in the SRAM's
LEF). The pin of each gate was found by extracting the SRAM's own GDS and
probing the net at the gate.

.. list-table::
   :header-rows: 1

   * - Cell of the marker
     - Macro
     - Pin
     - Cumulative ratio
     - First layer over 200
   * - ``menard_lane`` (each lane)
     - ``u_coder/u_fetch/u_greater_table/u_sram``
     - ``B_ADDR[7]``
     - 220.8
     - Metal4
   * - ``menard_lane`` (each lane)
     - ``u_coder/u_fetch/u_greater_table/u_sram``
     - ``B_ADDR[5]``
     - 204.0
     - Metal4
   * - ``menard_top``
     - ``u_buffer/g_bank[0].u_sram/u_sram``
     - ``B_ADDR[1]``
     - 234.4
     - Metal3
   * - ``menard_top``
     - ``u_buffer/g_bank[0].u_sram/u_sram``
     - ``B_ADDR[5]``
     - 223.9
     - Metal3

This record first gave Metal4 for the two bank gates, with a ratio of 71.6
up to Metal3. The project script's reading of the same layouts marks both
from Ant.b_Metal3 on (234.4 and 217.4 up to Metal3), and the table gives
that reading.

No standard-cell gate is over the limit, and no net that crosses a lane's
edge is. Every marker is a read-address input of a two-port SRAM, driven by
a buffer that the resizer placed (``wire6919``, ``wire6911``, ``wire7015``,
``load_slew7014``). Bank 0's ``B_ADDR[5]`` already has a diode from the top's
first repair round (``routed_diode_5_3_repair_57``), and the reading counts
it at no layer up to Metal4. The round places each diode at the origin of
the cell whose pin it guards (``flow/top/repair.tcl``, and the lane ECO does
the same), which for an SRAM is its south-west corner: the diode stands at
(2,548.8, 11.3) µm, about 345 µm west and 220 µm south of the pin at
(2,894.2, 231.1) µm, and the route joins it above Metal4. It is the only
one of the 77 diodes of the top's repair rounds that guards an SRAM pin
(runs S7 and S8, whose layouts are equal).

Cause and what is open
----------------------

The flow places diodes where ``check_antennas`` reports a pin, and it
reported none of these four (0 antenna nets after the top's last round in run
S7). A fix is a diode
(``sg13g2_antennanp``) beside each SRAM input pin, with the repair rounds
placing a macro pin's diode at the pin and not at the macro's origin, or a route
that joins the driver below Metal4, in both levels' flows, followed by a new
build and sign-off of both levels. That has not been done, so the four pins
stay open in the README and in the design review (finding 24).

Trial A2 tried the first fix on a copy of the ECO'd lane of run S7, outside
the flow and at two threads. It put one ``sg13g2_antennanp`` on each net
that drives an SRAM input and is neither a clock nor a tie (164 diodes on
160 nets), in the row just outside the SRAM's halo under the pin, legalized
only the diodes (the farthest ended 54 µm from its pin), and routed the
lane again incrementally::

   trial: 164 diodes on 160 nets
   trial: farthest diode 54.37 um from its pin
   trial: 0 router violations
   trial: antenna nets 2

The stricter reading of its GDS no longer shows either SRAM gate. It shows
two standard-cell gates instead, at 540.7 and 214.3 from Metal3 up, on the
2 nets that ``check_antennas`` reported after the reroute. The trial ran no
antenna repair round, which the flow runs after every route, and no timing.

=================================  ==========  ==========
Lane, stricter reading             run A1      trial A2
=================================  ==========  ==========
SRAM gates over 200                2           0
standard-cell gates over 200       0           2 (not repaired)
router violations                  0           0
=================================  ==========  ==========

Trial A3 did the same on a copy of run S8's routed top at four threads,
for the two buffer banks (108 diodes on 104 nets). The floorplan keeps the
first 15 µm above each bank's pin edge free of cells, so the diodes were
legalized above that clearance or beside the banks, up to 74 µm from their
pins (104 of the 108 stand 18 to 67 µm above the pin edge)::

   trial: 108 diodes on 104 nets
   trial: farthest diode 74.38 um from its pin
   trial: 0 router violations
   trial: antenna nets 1

The stricter reading of its GDS (with the base lane merged) no longer shows
bank 0's ``B_ADDR[1]`` and ``B_ADDR[5]``, but shows bank 0's ``A_ADDR[5]``
at 268.6 from Metal3, a net that passed before the trial and now carries a
diode that the route joins above Metal3. Diodes outside the banks'
clearance are therefore no fix at the top. A fix there needs the diode at
the pin, inside the clearance, or a route that joins it below Metal3.

=================================  ==========  ==========
Top cell, stricter reading         run A1      trial A3
=================================  ==========  ==========
bank SRAM gates over 200           2           1 (``A_ADDR[5]``, 268.6)
standard-cell gates over 200       0           0
router violations                  0           0
=================================  ==========  ==========

The fix in the ECO stages
-------------------------

The pre-ECO design stays as released, so the fix is in the ECO stages,
and ``make so-antenna`` reads their layouts. The lane ECO puts a diode
beside each driven SRAM input and runs antenna rounds after the route
(runs E2 to E6, ``runs/lane_eco.rst``). The top ECO puts a diode at each
driven bank input inside the banks' clearance and moves bank 0's
``B_ADDR[5]`` repair diode to its pin (``runs/top_eco.rst``). The lane
ECO routes only the nets whose pins change, with every other net's wires
held, and the top ECO routes its diodes' nets incrementally.

Run A4 read run E4's lane GDS with ``scripts/so_antenna.py`` (2.7 min). It
found no marker at all::

   so_antenna: menard_lane         none                    0       0     2.7  build/menard_lane_eco/6_final.gds

Trial A2's two standard-cell gates do not appear, since run E4 runs the
antenna rounds that A2 left out (one round, one diode).

Run A5 is ``make so-antenna SO_ASSEMBLY=eco`` on the post-ECO layouts of
runs E6 and TE1, the top with run E6's lane merged. Neither has a marker::

   so_antenna: menard_lane         none                    0       0     4.1  build/menard_lane_eco/6_final.gds
   so_antenna: menard_top          none                    0       0    15.8  build/menard_top_eco/6_final.gds
   so_antenna: PASS

=================================  ==========  ==========
Stricter reading, gates over 200   run A1      run A5
=================================  ==========  ==========
lane SRAM gates                    2           0
bank SRAM gates                    2           0
standard-cell gates                0           0
=================================  ==========  ==========

The two runs took 4.1 and 15.8 minutes side by side, on a machine busy
with sign-off runs. The pre-ECO layouts keep their four gates, and
``make so-faults`` uses them as the script's bad input.

Run A6: gates near the limit in the reassembled top
---------------------------------------------------

Release 1.1 lays the top out anew, and in its runs S10 and S11 the stricter
reading found two standard-cell gates over 200 in the reassembled top,
where the router's check finds none::

   so_antenna: top: gate at (2871.01, 277.91) in menard_top, u_merger/g_fifo[1].u_fifo/fanout7733 (sg13g2_buf_1): 200.6, Ant.b_Metal3 to Ant.b_TopMetal2, limit 200
   so_antenna: top: gate at (5152.92, 296.65) in menard_top, fanout6216 (sg13g2_buf_1): 200.5, Ant.b_Metal4 to Ant.b_TopMetal2, limit 200

Both gates sit just under the limit by the router's count, and the
stricter reading differs from it in which diffusion it counts. The net of
``fanout6216`` has two repair diodes, both beside other gates 571 µm away,
and they count only from the layer that joins them. The net of
``fanout7733`` has no diode, and its only diffusion is its driver's, joined
above Metal3, where the router's check reads 199.87. The top ECO's diode
stage covered only the bank inputs and the gates that the router's check
flags.

The stage now runs ``flow/top_eco/antenna_margin.tcl`` first, in a session
of its own. It takes every diode off its net, runs ``check_antennas
-verbose`` and lists each gate pin whose cumulative ratio is over 98% of the
required one and that has no diode within 20 µm. The diode stage then puts
a diode beside each listed pin, with the bank diodes, before the
incremental route. On run S11's last top ECO round (``5_5_repair``)::

   margin: 324179 ratios read, 102 gate pins over 98% of the limit without diodes, 10 with no diode within 20 um
   diodes: 10 beside gates near the limit without their diodes
   diodes: 103 added, 1 moved, farthest 11.1 um from its pin
   diodes: 0 router violations, 0 antenna nets, 1 diodes in antenna rounds

Both failing gates are among the ten. Run A6 is that stage, the finishing
and ``make so-antenna SO_ASSEMBLY=eco`` in run S11's build folder, with
the clone at commit f26dfaa and the files of commits d120c0f and 73f2e82
(the margin session, the diode stage and its make rule) in its working
tree. The top ECO's other stages were not run
again, since their inputs did not change. The stricter reading finds no
marker::

   so_antenna: menard_lane         none                    0       0     4.1  build/menard_lane_eco/6_final.gds
   so_antenna: menard_top          none                    0       0    14.4  build/menard_top_eco/6_final.gds
   so_antenna: PASS

=================================  ==========  ==========
Reassembled top                    run S11     run A6
=================================  ==========  ==========
standard-cell gates over 200       2           0
diodes beside gates near 200       0           10
router violations                  0           0
setup, slow (flow's extraction)    +0.0994 ns  +0.0985 ns
hold, fast (flow's extraction)     +0.0333 ns  +0.0326 ns
fanout limit misses (flow)         1           2
=================================  ==========  ==========

The sign-off of run A6 followed in the same build folder, with the clone
moved to commit 7b44167, whose flow files are those above.
``signoff run signoff/menard_top_eco.toml -j 6 --record`` gave SIGNOFF
PASS with 30 checks (setup +0.0985 ns, hold +0.0314 ns, 604,284 µm² of
cells) and wrote ``runs/signoff.csv``, and its release run (``--release``,
5 jobs) gave SIGNOFF PASS with 31 checks. ``make so-scripts
SO_ASSEMBLY=eco`` with scan, four-state, clock slew, TopMetal2, loops, the
stricter antenna reading, flat timing and the figures passed, and ``make
handoff`` wrote ``runs/handoff_manifest.rst``. Flat timing of the post-ECO
assembly::

   so_flat: mode   corner  setup WNS  setup TNS  hold WNS  hold TNS unannotated
   so_flat: func   slow        0.098      0.000     0.120     0.000           0
   so_flat: func   fast        2.927      0.000     0.033     0.000           0
   so_flat: shift  slow       25.685      0.000     0.120     0.000           0
   so_flat: shift  fast       28.226      0.000     0.031     0.000           0

The reassembled top has 31,531 placed and routed cells (``make
so-figures``), against 31,520 in run S11.

Run S13: diodes in the pre-ECO flows
------------------------------------

Release 1.1's pre-ECO layouts carried none of the diodes above, and
``make signoff`` read only the post-ECO ones. A reading of the pre-ECO GDS
of commit 932f350 with the same deck edits, with the SRAMs' own metal and
gates, found five SRAM address gates over 200 (figures as reported with
those layouts; this project did not read them again before the fix):

=====================================================  ========  ============
Gate (pin)                                             ratio     first layer
=====================================================  ========  ============
lane, greater-than-one table ``B_ADDR[7]``             222       Metal4
top, bank 1 ``B_ADDR[5]``                              260       Metal3
top, bank 0 ``A_ADDR[4]``                              252       Metal3
top, bank 0 ``B_ADDR[6]``                              252       Metal3
top, bank 0 ``A_ADDR[7]``                              251       Metal4
=====================================================  ========  ============

The base flows now put the diodes in themselves. The lane's routing stage
(``flow/lane/route.tcl``) adds, before the global route, a diode at each
input pin (69), beside each gate that an input net drives (70) and at each
driven SRAM input (164), so that a new route cannot move the fault to
another input net. The top's routed database goes through the margin and
bank-pin diode stage (``flow/top/diodes.tcl``, stage ``5_12_diodes``)
before finishing, and the top ECO starts from that database. The lane ECO
now adds a diode only at SRAM inputs that the base lane left without one
(9, on the nets that the patch changes).

Run S13 is ``make signoff SIGNOFF_RECORD=--record`` on these flows
(``runs/clean_signoff.rst``). Its lane was read at once, beside the top's
flow, with ``scripts/so_antenna.py`` on the pre-ECO and the post-ECO lane
GDS::

   so_antenna: menard_lane         none                    0       0     3.4  build/menard_lane/6_final.gds
   so_antenna: menard_lane         none                    0       0     3.3  build/menard_lane_eco/6_final.gds
   so_antenna: PASS

The base scripts of run S13 then read the pre-ECO lane and top, with the
top's diode stage in (108 diodes at the bank inputs, farthest 11.5 µm from
its pin, and 10 beside gates near the limit)::

   so_antenna: menard_lane         none                    0       0     4.5  build/menard_lane/6_final.gds
   so_antenna: menard_top          none                    0       0    13.7  build/menard_top/6_final.gds
   so_antenna: PASS

=================================  ===============  ==========
Pre-ECO layouts, gates over 200    commit 932f350   run S13
=================================  ===============  ==========
lane SRAM gates                    1 (reported)     0
bank SRAM gates                    4 (reported)     0
standard-cell gates                not reported     0
=================================  ===============  ==========

That top missed hold at sign-off (``runs/clean_signoff.rst``), so release
1.2 is not signed off. The top of run S13b, with a further repair round,
also had no marker (15.0 min), and missed setup at sign-off. In run S15,
whose top gives SIGNOFF PASS, the reading finds no marker in the lane or
top of either assembly (``runs/clean_signoff.rst``).
