=====================
Own sign-off scripts
=====================

The ``signoff`` command judges each level of Menard-CMP on its own. A few
targets of the specification lie outside it: the scan chains are never
shifted, no simulation starts from an unknown state, the lanes are timed at
the top only through their timing views, and some floorplan, power and
layout figures are not measured. The scripts in ``scripts/so_*`` cover these.
``make signoff`` runs them after the command, and the design is signed off
only when they pass as well.

Each script prints its progress, ends with a ``PASS`` or ``FAIL`` line, and
exits non-zero on failure. A script that cannot run fails: a missing tool,
file or report section, an unreadable line, a crash or a time-out is never a
pass.

Running the scripts
===================

``flow/signoff.mk`` holds one target for each script. By default they read
the final databases (``build/menard_lane/6_final.odb``,
``build/menard_top/6_final.odb``, ``build/menard_top/6_final.gds``) and the
outputs of ``signoff`` under ``build/signoff/``. Make variables point them
elsewhere, for example at the placed databases:

.. code-block:: sh

   make so-scan SO_LANE_DB=build/menard_lane/3_place.odb SO_TOP_DB=build/menard_top/3_place.odb

Each target reads one assembly of the two levels, by default the signed-off
lane and the top built on it. ``SO_ASSEMBLY=eco`` points every target at the
ECO'd lane and the top reassembled on it, as ``make signoff`` does after
the base run:

.. code-block:: sh

   make so-flat so-figures SO_ASSEMBLY=eco

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Variable
     - Base assembly (default)
     - ``SO_ASSEMBLY=eco``
   * - ``SO_LANE_CONFIG``, ``SO_TOP_CONFIG``
     - ``menard_lane``, ``menard_top``
     - ``menard_lane_eco``, ``menard_top_eco``
   * - ``SO_LANE_DIR``, ``SO_TOP_DIR``
     - ``build/menard_lane``, ``build/menard_top``
     - ``build/menard_lane_eco``, ``build/menard_top_eco``
   * - ``SO_DESIGN`` (four-state run)
     - ``design.json``
     - ``design_eco.json``
   * - work folders
     - ``build/so/flat`` and the like
     - ``build/so/flat_eco`` and the like

The sign-off outputs are read from ``build/signoff/`` under the names of the
configurations, and the lane's timing views from the lane's own build
folder. ``so_flat.py`` and ``so_figures.py`` take ``--lane-config`` and
``--top-config`` for those folders, and ``so_flat.py`` takes
``--lane-views``. The targets pass these options only for an assembly
other than the base one, so the base commands read as before. The ECO'd
lane has no floorplan or placed database of its own, so the lane
utilization at the floorplan, ``so-flat-trial`` and ``so-faults`` always
read the base lane's.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Runs
   * - ``so-scripts``
     - every target below except ``so-faults``, each to its own verdict, then
       one verdict for all
   * - ``so-scan``
     - ``so_scan.py`` on the lane, then on the top with the lane inside it
   * - ``so-fourstate``
     - ``so_fourstate.py`` on the RTL of ``design.json``, or of
       ``design_eco.json`` for the ECO'd assembly
   * - ``so-flat``
     - ``so_flat.py`` on the outputs of ``signoff`` (``SO_FLAT_SOURCE=odb``
       extracts its own from the final databases)
   * - ``so-flat-trial``
     - ``so_flat.py`` on the placed databases, with estimated parasitics and
       ideal clocks. Its figures are no sign-off figures.
   * - ``so-clock-slew``
     - ``so_clock_slew.py`` on the lane and on the top
   * - ``so-tm2``
     - ``so_tm2.py`` on the top GDS
   * - ``so-antenna``
     - ``so_antenna.py`` on the lane GDS and the top GDS, side by side
   * - ``so-loops``
     - ``so_loops.tcl`` on the lane, with sign-off's slow-corner SPEF
   * - ``so-figures``
     - ``so_figures.py``. It reads the clock arrivals that ``so-flat`` writes,
       so run it after ``so-flat``.
   * - ``so-faults``
     - every script on a bad input (see `Failure demonstrations`_). It passes
       only if each one fails as expected.

Output goes to ``build/so/``. Runs use at most four threads.

Scan shift
==========

``so_scan.py`` shifts a random pattern through every chain of a netlist and
checks that it leaves the chain intact after exactly as many cycles as the
chain has flops.

The chain order is read from the database. ``so_netlist.tcl`` writes the
netlist of a given ``.odb`` (or you give a netlist, such as sign-off's
``layout/final.v``), and the script follows each chain from ``scan_in[i]``
through the scan inputs (``SCD``), buffers and delay cells to
``scan_out[i]``. At the top it enters each lane at ``scan_in[i]``, takes the
lane's own chain ``i`` and goes on from the lane's ``scan_out[i]``. The
trace fails on a break, a fork, a net with two drivers, a chain that passes
the lanes out of order or after the top's flops, a flop clocked from another clock than the chain's,
and a flop that is on no chain, on two, or has no scan twin.

The netlist is then simulated with Verilator. Cell models are written by
Yosys from the typical Liberty file. That file describes ``sg13g2_slgcp_1``
by a state table, which Yosys skips, so the clock gate has its own model in
``tb/scan/sg13g2_slgcp_1.v``. The SRAMs are empty shells, since a shift never
reads them. Flops start from random values, ``scan_en``, ``test_mode`` and
both resets are held at 1, and both clocks run at 25 MHz. For the top, the
lane netlist is instantiated four times under the top netlist.

The script passes when every chain gives the pattern back after its traced
length and the pattern would not match one cycle earlier or later.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Chains
   * - Lane
     - four ``core_clk`` chains, ``scan_in[3:0]`` to ``scan_out[3:0]``
   * - Top
     - chains 0 to 3 through chain ``i`` of ``u_lane0`` to ``u_lane3``, then
       the top's ``core_clk`` flops; chain 4 through the ``hclk`` flops

Four-state reset
================

``so_fourstate.py`` simulates the RTL of ``menard_top`` in Icarus
(``iverilog -g2012``) with the kit's SRAM models (``FUNCTIONAL``) and its
clock gate model. The bench ``tb/fourstate/menard_fourstate_tb.sv`` starts
from an unknown state, holds ``core_rst_n`` and ``hresetn`` low for the
specification's minimum of 80 ns, and releases them. It then keeps the
inputs idle for 200 ``core_clk`` cycles, reads ID, writes and reads back
FRAME_COUNT, reads STATUS and IRQ_STATUS, and idles again.

From the release on, the bench samples these outputs at every rising edge of
their clock and names each one that is X or Z:

* ``pix_ready``, ``out_valid`` and ``scan_out`` (``core_clk``);
* ``hreadyout``, ``hresp`` and ``irq`` (``hclk``);
* ``code_valid``, ``code_last``, ``pix_ready`` and ``sts_held`` of each lane.

The script passes when no sample is unknown, every transfer is answered
within 200 ``hclk`` cycles, ID reads 0x4D43_0100 and FRAME_COUNT reads back
what was written.

Flat timing
===========

``so_flat.py`` times both levels together in OpenSTA. Each session reads one
corner's Liberty files (the SRAMs' ``fast_1p32V_m55C`` view at the fast
corner), the lane netlist and the top netlist, links ``menard_top`` with the
four lane instances, and reads the top SPEF and the lane SPEF once for each
instance (``read_spef -path u_laneN``). It then reads the mode's SDC of the
top, with ``SIGNOFF_MODE`` set as sign-off sets it, propagates the clocks
and reads the parasitics again, because the loads that the SDC sets count
only from then on. Note that this OpenSTA adds the wire capacitance of a
second reading to the first when the two follow each other without a timing
update. The script updates timing between them and compares the wire
capacitance of 400 nets across the second reading.

There are four sessions: ``func`` and ``shift`` at the slow and the fast
corner. The script passes when setup and hold slack are positive in each,
and every driver of a loaded net has parasitics. With a clock tree, each
session also writes the clock arrival at every flop of each level
(``clock.txt``), which ``so_figures.py`` reads.

Four more sessions time the top on the lane's timing views, as sign-off
does, and each session of both kinds writes the worst setup and hold slack
through each class of lane pins (``pins.txt``, from ``so_flat_pins.tcl``).
The script compares the two in ``view_to_flat.rst``: for every pin class,
mode and corner, the flat slack, the slack on the views and their
difference. With sign-off's outputs as input it first checks that the views
are those whose checksums the top's sign-off recorded, and fails on a
changed view. The report fails when a session has no section for a class,
when a class has no path in either check, or on a line it cannot read. The
verdict of the script is the flat timing alone; the table is a measurement.

The inputs are, in order of preference:

#. sign-off's ``build/signoff/NAME/layout/final.v`` of both levels, and the
   one SPEF under ``parasitics/`` whose name holds the corner. These paths
   follow the command's help and had not yet been seen in a run;
#. netlists written from the final databases, with parasitics extracted by
   ``extract_parasitics`` with the platform's ``IHP_rcx_patterns.rules``
   (one nominal set, read at both corners);
#. for a trial, netlists of the placed databases with parasitics estimated
   from placement, and ideal clocks.

Clock tree slew
===============

``so_clock_slew.py`` applies where an SDC of the level sets
``set_max_transition -clock_path``. For each corner (slow, typical, fast)
and mode it reads the database, walks every clock from its port through
buffers, inverters and clock gates to the flops, latches and macros, and
reads the slew at every pin on the way. Parasitics are sign-off's SPEF when
given, else extracted from the routing, else estimated from placement.

A database without a tree fails with ``no clock tree``: that is the case when
a clock net has more than 16 loads (the tree builder keeps them within the
kit's fanout limit of 8) or the clock passes no cell. With a tree and no
clock-path limit in any SDC of the level, the script reports that there is
nothing to judge and exits 0. Otherwise it passes when no pin is above the
limit of its clock. At the top, the lanes' clock pins are sinks, and each
lane's own tree is judged in the lane run.

TopMetal2 spacing
=================

``so_tm2.py`` applies the kit's TM2.bR to the top GDS with KLayout. It must
run with ``$PYTHON_EXE``, which has the ``klayout`` module. TopMetal2 and the
inductor marker are taken from the kit's ``sg13g2.lyp`` (134/0 and 27/0). The
parts of TopMetal2 wider than 5 µm, outside inductors, are found by sizing
down and up by 2.5 µm. Any TopMetal2 edge closer than 5 µm to such a part
over a projected run of more than 50 µm is a violation. The script also
reads a DEF with its LEFs and the platform's ``sg13g2.map``, for a check
before the GDS exists. It passes when there is TopMetal2 and no violation.

Antenna reading
===============

The kit's antenna deck lets a diffusion anywhere on a net protect every
gate on it, even where the two are joined only through a metal above the
one being etched. ``so_antenna.py`` reads the final GDS of the lane
(``menard_lane``) and of the top with its lanes merged (``menard_top``)
with a stricter copy of that deck, in which a diffusion counts only on the
part of the net that is joined at the layer under evaluation. The copy is
made at each run in the work folder from the kit's ``antenna.drc``, so no
kit file is kept in the repository:

.. code-block:: sh

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=X.lyrdb -rd threads=1

The first edit drops the deck's diode flag, so every gate is judged
against the limits without a diode (Ant.b, 200 for the cumulative metal
ratio). The second gives the diffusion to the net evaluation of each
layer, and the third makes a layer's ratio 0 where a diffusion is joined
at that layer. The last line points the copy at the kit's folder, where
the deck reads its rule values. The script applies the edits one at a time
and fails if one of them leaves the deck unchanged, because a new kit
version would otherwise run the stock deck without notice.

The two KLayout runs go side by side, one thread each, and each has a
time-out (``SO_ANTENNA_TIMEOUT``, 3,600 s by default). The script then reads
both ``.lyrdb`` reports. The two fingers of a gate are separate markers, and
a marker is written for every layer from the first one over the limit up
to TopMetal2, so the script joins them into one line for each gate. The
line gives the position, the instance under it (from the instance names in
the GDS), the highest cumulative ratio and the range of rules that flag it.
A gate inside an SRAM is named by its macro, since the SRAM's GDS has no
net names. Its pin can be found by extracting the SRAM's own GDS. In the
top the deck reports a gate of the lane once, in the coordinates of
``menard_lane``, and the line says that it stands for all four placements.

The script fails when any gate is over the limit of its rule, when KLayout
fails or times out, when a report is missing or has a line that it cannot
read, and when a report lacks one of the deck's 31 categories (Ant.a to
Ant.i) or has one that the script does not know. ``summary.txt`` in the
work folder holds the worst ratio and the number of gates over the limit
for each GDS. Reports and logs are under ``build/so/antenna`` (with the
suffix ``_eco`` for the ECO'd assembly). The lane GDS is ``SO_LANE_GDS``
and the top GDS ``SO_TOP_GDS``.

.. code-block:: sh

   make so-antenna
   make so-antenna SO_ASSEMBLY=eco

``make signoff`` runs it on both assemblies. The flows that it holds to
the limit put a diode beside every gate that the rule is known to catch:
at each input pin of the lane and beside each gate that an input net
drives, at each driven SRAM input of the lane and of both buffer banks,
and beside each gate of the routed top whose ratio is over 98% of the
limit without its diodes. A gate that the reading still finds is a fault of the layout, to
be mended in the flow that made it.

Coder loops
===========

``so_loops.tcl`` reads the lane database, the lane's SDC and sign-off's SPEF
of the slow corner, propagates the clock and applies the 5% derates. It
times each coder loop from its registers back to themselves: the
probability stage through its update registers (``u_coder/u_prob/update_*``)
and the range stage through its range register (``u_coder/u_range/range_q``).
It prints the worst path of each and passes when both slacks are positive,
so that each loop closes in one cycle. A pattern that matches no register,
or a loop with no path, fails.

Figures
=======

``so_figures.py`` prints one table and fails where a target is missed or a
figure cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Source
     - Target
   * - Lane utilization at the floorplan
     - ``2_floorplan.odb`` of the lane: standard-cell area after scan over
       the core less macros and their halos (fill and decap left out)
     - 51 to 53%
   * - Lane utilization as built
     - the lane database
     - reported
   * - Channels between lanes
     - the top database, between neighbouring lane outlines
     - above 0 and at most 30 µm
   * - SRAMs
     - the top's own plus four times the lane's
     - exactly 14
   * - Cells of the lane, the top and in all
     - both databases, without fill and decap
     - reported against about 15,000, 12,000 and 72,000
   * - Insertion delay and skew of both levels
     - ``clock.txt`` of the flat ``func`` run at the slow corner
     - reported
   * - IR drop of each level and of both
     - ``ir_drop_pct`` (and ``ir_drop_pct_NET`` where given) in sign-off's
       ``report.json`` of each level
     - at most 1.5% each and 3% together

Failure demonstrations
======================

``make so-faults`` runs ``scripts/so_faults.sh``. It writes each bad input
under ``build/so/faults/`` from the placed databases or from a copy of the
design, never from the design files themselves, and requires the script to
fail with the message given below. Three good inputs must pass, so that the
checks are seen to separate good from bad.

The antenna cases write their own one-gate samples and take a few
seconds.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Script
     - Bad input
     - Expected failure
   * - ``so_scan.py``
     - lane netlist with one clock gate's ``GATE`` and ``SCE`` tied low
     - ``chains [3] did not shift intact``
   * - ``so_scan.py``
     - lane netlist with one flop's ``SCD`` tied low
     - ``chain 1 breaks after`` the flop before it
   * - ``so_fourstate.py``
     - copy of the drain without the reset of its queue count
     - ``unknown: out_valid``
   * - ``so_flat.py``
     - lane SPEF without the first net that has two or more loads
     - that net named as unannotated, in each lane
   * - ``so_clock_slew.py``
     - the placed lane, which has no tree
     - ``no clock tree``
   * - ``so_clock_slew.py``
     - the placed lane with a scratch tree (``so_fault_tree.tcl``) and SDC
       copies with a clock-path limit of 0.05 ns; with 1.0 ns it must pass
     - ``pins over the limit``
   * - ``so_tm2.py``
     - ``so_tm2_sample.py``: six pairs of lines, two of them 4 and 4.5 µm
       beside a wide line over 100 and 80 µm; with both moved clear it must
       pass
     - ``2 TM2.bR violations``
   * - ``so_loops.tcl``
     - the lane's SDC with a 2 ns period
     - ``misses one cycle``
   * - ``so_figures.py``
     - the top with ``u_lane3`` moved 20 µm east, and sign-off reports with
       drops of 1.2% (lane) and 1.9% (top)
     - ``missed: channel u_lane2 to u_lane3`` and the top and total drop
   * - ``so_antenna.py``
     - a copy of the kit's ``antenna.drc`` with the diode flag's test
       written as ``>=``, which the first edit no longer finds
     - ``FAIL edit 'diode flag off'``
   * - ``so_antenna.py``
     - ``so_antenna_sample.py``: one gate of 0.13 µm² under a Metal3 line
       of 40 µm², whose 1 µm² diode is joined only through Metal4 (the
       kit's deck passes it); with the diode joined at Metal1 it must pass
     - ``lane: 1 gates over the limit (315.2); top: 1 gates over the limit
       (315.2)``

What has been run
=================

The table gives the scripts' results in run S8, the uninterrupted ``make
signoff`` of all four configurations whose post-ECO assembly is release 1.0
(``runs/clean_signoff.rst``), on the final layouts of the signed-off pair and
on sign-off's own outputs. Run S7 gave the same results. Run T24 (``runs/top_routing.rst``) gave the same
results, except for the flat timing figures given below.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Script
     - Result in run S8
     - Time
   * - ``so_scan.py``, lane
     - PASS: chains of 545, 545, 546 and 545 flops, 2,181 in all, each
       pattern intact after exactly its chain length
     - 15 s
   * - ``so_scan.py``, top
     - PASS: chains 0 to 3 run through ``u_lane0`` to ``u_lane3`` and then
       1,073 to 1,075 of the top's flops (3,253 to 3,257 flops a chain),
       chain 4 holds the 103 ``hclk`` flops; 13,122 flops in all
     - 64 s
   * - ``so_fourstate.py``
     - PASS: 719 samples of 29 control outputs, none unknown
     - 1 s
   * - ``so_clock_slew.py``
     - N/A: the tree is built, but no SDC sets a clock-path slew limit
     - 2 s (lane) and 4 s (top)
   * - ``so_tm2.py``
     - PASS: 42 merged TopMetal2 polygons, none wider than 5 µm
     - 2 s
   * - ``so_loops.tcl``
     - PASS: probability loop +4.324 ns, range loop +2.020 ns at the slow
       corner
     - not timed
   * - ``so_flat.py``
     - PASS: setup +0.101 ns (func, slow), hold +0.052 ns (func and shift,
       fast), no unannotated driver; views within 0.023 ns of flat for hold
       on every lane pin class (run T24: setup +0.092 ns, hold +0.048 ns)
     - 70 to 91 s a flat session and 18 to 23 s a session on the views,
       two at a time
   * - ``so_figures.py``
     - PASS: IR drop 0.03% in the lane, 0.12% in the top, 0.15% across both
       levels; ``core_clk`` skew across both levels 1.434 ns (reported)
     - not timed

The same scripts passed on the post-ECO assembly (``SO_ASSEMBLY=eco``) in the
same run, with flat timing within 0.001 ns of the figures above.

``so_antenna.py`` was written after run S8 and was not part of it. Its
results on later runs are in ``runs/antenna_reading.rst``.

Known problems found
====================

The two problems that the first runs of the scripts found are fixed. The
top netlist no longer drives ``scan_out[0]`` from a tie cell as well as from
the last lane, and the top's chains run through the lanes first and then
through the top's flops, as the specification states. Both were seen to
pass in run T24.
