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
which runs in ``make signoff`` on the post-ECO assembly.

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
