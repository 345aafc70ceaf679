======================
Menard-CMP integration
======================

Menard-CMP is delivered as one hard block, ``menard_top``, which contains four
placed copies of the hardened lane ``menard_lane``. It fills a strip about
6,750 x 845 µm between the column periphery to the north and the serializer
to the south. The outline is an estimate until it is recomputed from the first
synthesis, and the specification gives its derivation.

Clocks and resets
=================

You supply two clocks and two resets:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Edge
     - Requirement
   * - ``core_clk``
     - south, centre
     - 117.6 MHz (8.5 ns) in functional mode, 25 MHz in scan shift
   * - ``core_rst_n``
     - south, centre
     - active low, asserted asynchronously, at least 80 ns long
   * - ``hclk``
     - west
     - 50 MHz (20 ns), asynchronous to ``core_clk``, 25 MHz in scan shift
   * - ``hresetn``
     - west
     - active low, asserted asynchronously, at least 80 ns long

Both clocks must run while either reset is asserted, because each domain
clears its side of the register bridge on its clock. The resets may be
asserted alone or together. The block synchronizes both at its pins, so
you need no release timing for ``core_rst_n``. ``hresetn`` is released just
after a rising ``hclk`` edge, as the AHB-Lite protocol requires. The slave
takes no transfer at the first two rising edges after the release, so the chip
controller must start its first transfer at the third edge or later.

In functional mode, tie ``scan_en`` and ``test_mode`` to 0.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Edge
     - Pins
     - Budget outside the block
   * - north
     - ``pix_data``, ``pix_valid`` and ``pix_ready`` of each lane, above its
       32 columns
     - 3.4 ns in and out
   * - south, centre
     - ``out_data``, ``out_valid``, ``out_ready``, ``core_clk``,
       ``core_rst_n``
     - 3.8 ns in and out
   * - west
     - AHB-Lite, ``irq``, ``hclk``, ``hresetn``
     - 10 ns in and out
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 10 ns in and out
   * - east
     - none
     -

The budgets assume an ``sg13g2_buf_2`` driver on data inputs, an
``sg13g2_buf_4`` on clocks and resets, and a load of 20 fF on outputs, 50 fF
on the AHB-Lite outputs. The north pins lie above the lane that they feed, so
the column periphery reaches each lane without crossing the block. The
``out_*`` pins lie between the two buffer SRAMs, centred on the serializer.

Views
=====

You receive the views of the post-ECO assembly, the ECO'd lane and the top
reassembled on it. ``make handoff`` writes them to ``build/handoff/`` from
the final databases and times them against sign-off, and
``runs/handoff_manifest.rst`` lists every file with its size and SHA-256,
the sign-off runs it comes from (verdict, release run or not, date of the
report), the commit and the timing comparison. ``make signoff`` ends with
``make handoff``. A missing view fails it, and so does a view that differs
from the file that the lane's or the top's sign-off run recorded.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - LEF
     - abstract of the lane (outline, pins, obstructions, TopMetal1 supply
       pins) and of the top (``menard_lane.lef``, ``menard_top.lef``)
   * - Liberty
     - timing model of the lane and of the top, one file for each corner
       (``slow``, ``typ`` and ``fast``, for ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``)
   * - GDS
     - layout of the lane, and of the top with the four lanes merged, with
       a fixed date
   * - netlist
     - Verilog of the lane and of the top after the ECO, with scan
       (``menard_lane.v``, ``menard_top.v``)
   * - SPEF
     - extracted parasitics of each level, for each corner, with a fixed
       date
   * - SDC
     - constraints of each level for each mode and corner, which read no
       other file (``menard_top_func_slow.sdc``, ``menard_lane_shift_fast.sdc``
       and so on)

Each timing model is written in a session that loads its corner alone, from
the functional constraints without port drivers, and the 5% OCV derates are
added to its check arcs, since the model writer leaves them out. The SPEF of
a level and corner is sign-off's own extraction where the sign-off run
wrote one, else the flow's extraction scaled as sign-off scales it (1.12
times the capacitance at slow, 0.88 at fast). The manifest names the source
of each file.

The fast-corner Liberty of both levels is built with the SRAMs'
``fast_1p32V_m55C`` views, since the kit has no SRAM view at
``fast_1p32V_m40C``. Figures that rest on it are marked as such.

The lane port budgets that the lane was closed against are in the
specification, section Lane port budgets.

Release 1.1 is the post-ECO assembly at SIGNOFF PASS: ``signoff run
--release`` on the ECO'd lane and on its top, flat timing met across both
levels, and the pre-ECO pair still at SIGNOFF PASS. The release runs write
to ``build/signoff/release/``, and the manifest quotes their verdicts.

Constraints
-----------

The files in ``constraints/`` are the ones that the flow and sign-off read.
They source the sign-off command's ``sdc.tcl``, which measures the mean
clock arrival of the layout and sets each port budget against the clock pin
of the register nearest that mean. ``make handoff`` evaluates each file for
each mode and corner as sign-off did, with the same mode settings, and
writes the commands that resulted as plain SDC. The functional files
therefore hold ``scan_en`` and ``test_mode`` at 0, and every port budget
names its register with ``-reference_pin``. That register is the one that
sign-off chose at the corner, read from its run folder. No register has its
clock arrival within 2 ps of the mean at both slow and fast (the best one
misses by 3.4 ps in the lane and, for ``core_clk``, by 13 ps in the top,
from the arrivals in sign-off's run folders), so each corner has its own
file. Sign-off also propagates every clock and times on-chip variation, and
each file ends with ``set_propagated_clock`` and ``set_operating_conditions
-analysis_type on_chip_variation`` for that. The reason of each exception
is carried over from ``constraints/`` as the comment above it.

Recovery, removal and clock gating checks are switched on in the timer,
not in SDC. Keep them on, because the top's worst setup and hold paths are
recovery and removal checks. OpenSTA times them by default
(``sta_recovery_removal_checks_enabled``, ``sta_gated_clock_checks_enabled``).

A session of your own reads the files as below, here for the top in
functional mode at slow. Read the SPEF after the SDC, since a load that is
set after the parasitics is not timed correctly until they are read again.

.. code-block:: tcl

   read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty menard_lane_slow.lib
   read_verilog menard_top.v
   link_design menard_top
   read_sdc menard_top_func_slow.sdc
   read_spef menard_top_slow.spef
   report_worst_slack -max

The standard-cell Liberty that the flow and sign-off read is the copy in
the IHP platform of OpenROAD-flow-scripts, revision 0.1.3. The kit's
``libs.ref`` holds revision 0.1.4, whose tables differ, and the block is
closed on 0.1.3 only. A plain OpenSTA run of run S8's hand-off with the
0.1.4 files, outside ``make handoff``, gave these worst slacks:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level, mode, corner, check
     - Revision 0.1.3 (sign-off)
     - Revision 0.1.4
     - Difference
   * - top, func, slow, setup
     - +0.101 ns
     - -0.137 ns
     - -0.238 ns
   * - top, shift, fast, hold
     - +0.052 ns
     - +0.010 ns
     - -0.042 ns
   * - lane, func, slow, setup
     - +0.432 ns
     - +0.333 ns
     - -0.099 ns
   * - lane, func, fast, hold
     - +0.055 ns
     - +0.029 ns
     - -0.026 ns

Timing check
------------

``make handoff`` times every level, mode and corner in a plain OpenSTA
session (``flow/handoff/timing.tcl``) that reads only the hand-off's
netlist, SPEF and SDC, the lane's Liberty for the top, and the kit's
Liberty files that sign-off read. Each worst setup and hold slack must lie
within 2 ps of sign-off's figure for the same level, mode and corner. The
step fails where one does not, and also where a sign-off report, figure or
timing log is missing or cannot be read, or where a loaded net has no
parasitics. On run S8's build every one of the 24 slacks agreed with
sign-off to within 0.001 ps, and the manifest holds the table.

``make handoff-fault`` shows the check failing. It times the lane in
functional mode at slow with the setup uncertainty of ``core_clk`` raised
from 0.25 to 0.26 ns, and passes only if the check reports the 10 ps
difference.

Fixed dates
-----------

The GDS and SPEF that the flow writes carry the date of their run, so two
equal layouts would give different files. The hand-off copies set every
BGNLIB and BGNSTR date of the GDS and the ``*DATE`` line of the SPEF to
1970-01-01 00:00:00. ``make handoff`` compares each copy with its source
outside those fields, and ``strmxor`` finds no difference between each GDS
copy and its source. Two ``make handoff`` runs on run S8's build, the
second with the top's views written again, gave equal SHA-256 values for
every file. Copies made in the same way of the SPEF files of sign-off's
first and release runs, which differ only in their dates, are equal
(checked once, outside ``make handoff``).

Power
=====

The block's supply pins are its TopMetal2 straps, ``VDD`` and ``VSS``, which
run over the whole die and join the lanes' TopMetal1 straps below. The nominal
supply is 1.2 V, and timing is closed from 1.08 V to 1.32 V. Connect the chip
grid to the TopMetal2 straps. Where a chip-level TopMetal2 line wider than
5 µm runs beside a strap of the block for more than 50 µm, keep 5 µm between
them (TM2.bR).

The static IR drop of the block is at most 3% per rail, 1.5% in the lanes and
1.5% in the top, counted from its TopMetal2 straps. The drop of the chip grid
up to those straps is not part of this share.

Lane ports across the levels
============================

The top is closed on the lane's timing views, and flat timing with both
levels' netlists and parasitics must agree with it. ``make so-flat`` times
the top on the views and flat, and writes the worst slack of each lane pin
class over the four lanes. The table below is that output
(``build/so/flat/view_to_flat.rst``, written by ``scripts/so_flat.py``) from
run S8 on the signed-off pair (run S7 gave the same table). Difference is flat minus views, so a negative
value is the views' optimism.

.. code-block:: text

   ========== ===== ====== ========== =========== ========== ========= ========== ==========
   Pin class  Mode  Corner Setup flat Setup views Difference Hold flat Hold views Difference
   ========== ===== ====== ========== =========== ========== ========= ========== ==========
   pix_in     func  slow   1.326      1.311       +0.015     1.488     1.499      -0.011
   pix_in     func  fast   3.406      3.441       -0.035     0.566     0.534      +0.032
   pix_in     shift slow   26.222     26.207      +0.015     1.485     1.496      -0.011
   pix_in     shift fast   28.305     28.340      -0.035     0.564     0.532      +0.032
   pix_ready  func  slow   3.307      3.358       -0.051     0.592     0.547      +0.045
   pix_ready  func  fast   4.230      4.206       +0.025     0.180     0.203      -0.023
   pix_ready  shift slow   28.207     28.258      -0.051     0.592     0.547      +0.045
   pix_ready  shift fast   29.130     29.105      +0.025     0.181     0.204      -0.023
   cfg        func  slow   4.594      4.706       -0.112     0.486     0.466      +0.020
   cfg        func  fast   6.876      6.970       -0.094     0.073     0.065      +0.009
   cfg        shift slow   36.091     36.203      -0.112     0.483     0.463      +0.020
   cfg        shift fast   38.376     38.469      -0.093     0.071     0.062      +0.009
   ctl        func  slow   4.209      4.609       -0.400     1.023     0.989      +0.034
   ctl        func  fast   6.780      6.886       -0.106     0.324     0.307      +0.017
   ctl        shift slow   35.709     36.109      -0.400     1.023     0.989      +0.034
   ctl        shift fast   38.280     38.386      -0.106     0.324     0.307      +0.017
   code_ready func  slow   5.051      5.229       -0.178     1.340     1.298      +0.043
   code_ready func  fast   7.053      7.111       -0.058     0.379     0.359      +0.020
   code_ready shift slow   36.552     36.730      -0.178     1.337     1.294      +0.043
   code_ready shift fast   38.553     38.611      -0.058     0.378     0.358      +0.020
   code_out   func  slow   5.546      5.591       -0.045     0.213     0.176      +0.037
   code_out   func  fast   7.188      7.197       -0.010     0.112     0.106      +0.006
   code_out   shift slow   37.046     37.091      -0.045     0.209     0.172      +0.037
   code_out   shift fast   38.688     38.697      -0.010     0.112     0.106      +0.006
   sts        func  slow   5.180      5.227       -0.047     0.194     0.155      +0.039
   sts        func  fast   7.091      7.098       -0.007     0.114     0.107      +0.007
   sts        shift slow   36.681     36.727      -0.047     0.194     0.155      +0.039
   sts        shift fast   38.591     38.597      -0.007     0.114     0.107      +0.007
   scan_in    func  slow   4.138      none                   1.279     1.135      +0.144
   scan_in    func  fast   6.530      none                   0.359     0.283      +0.076
   scan_in    shift slow   26.878     none                   1.276     1.132      +0.144
   scan_in    shift fast   28.724     none                   0.357     0.281      +0.076
   scan_out   func  slow   4.113      4.152       -0.040     1.537     1.472      +0.065
   scan_out   func  fast   6.406      6.413       -0.007     0.631     0.607      +0.024
   scan_out   shift slow   35.609     35.649      -0.040     1.533     1.468      +0.065
   scan_out   shift fast   37.903     37.911      -0.007     0.629     0.605      +0.024
   lane_id    func  slow   tied       tied                   tied      tied
   lane_id    func  fast   tied       tied                   tied      tied
   lane_id    shift slow   tied       tied                   tied      tied
   lane_id    shift fast   tied       tied                   tied      tied
   ========== ===== ====== ========== =========== ========== ========= ========== ==========

The lane's views add the 5% derates to each check arc and scale the
capacitance to the corner, as sign-off does (``flow/lane/abstract.tcl``).
With them, the views are optimistic for hold only on ``pix_ready`` at the
fast corner, by 0.023 ns, where the flat slack is +0.180 ns. The
configuration inputs (``cfg``), which missed hold flat by 0.024 ns in run
T22 with views that were 0.067 ns optimistic, have +0.073 ns flat and views
0.009 ns pessimistic. The top repairs hold with 0.05 ns of margin on the
views, which covers the largest difference seen. Setup differences are
larger (0.40 ns on ``ctl`` at slow, where the views give the inputs no slew)
but every class keeps over 1.3 ns of flat setup slack. ``scan_in`` has no
setup arc in the views, so only the flat run times it.

Coder loop
==========

Each lane closes its two coder loops in one cycle. The probability stage
(update, forwarding and the next bin's estimate) and the range stage (LPS
range product, subtraction, selection and renormalization) each sit between
the two table SRAMs, beside their pins. ``make so-loops`` times each loop
from its registers back to themselves on the signed-off lane, with
sign-off's slow-corner parasitics and 5% derates:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Loop
     - Worst slack
     - Worst path
   * - probability stage
     - +4.324 ns
     - ``u_coder/u_prob/update_ctx[2]`` to ``u_coder/u_prob/update_fast[5]``
   * - range stage
     - +2.020 ns
     - ``u_coder/u_range/range_q[8]`` to ``u_coder/u_range/range_q[5]``

ECO
===

After sign-off, a fourth previous-frame class (count of 3 or more) is added
as an ECO on the signed-off lane database, which takes the contexts from 144
to 192. The outline, the pins and the macro placement of the lane stay as
they are, and the loops stay one cycle. The ECO may change at most 3% of the
lane's cells. You build the ECO'd lane and its views with ``make lane-eco``,
which writes them to ``build/menard_lane_eco``.

The ECO changes the input of one register, ``u_context/px_ctx[2]``. It adds
4 cells and removes 2 of the lane's 17,477 placed cells, and puts a diode at
each of the 9 driven SRAM inputs that the signed-off lane leaves without
one, since the patch changes their nets. That is 15 changed cells of the
524 that 3% allows, and no cell is resized or moved (run S13,
``reports/eco_edits.txt``). Only the nets whose pins change are routed, with
every other net's wires held: 23 nets with changed pins and 12 nets that
the router released with a violation are laid anew, and no clock net's
wiring changes. Worst setup slack at the slow corner goes from +0.545 to
+0.655 ns, and hold at fast from +0.055 to +0.053 ns. The probability and
range loops have +4.273 and +1.998 ns of slack at the slow corner, as
before the ECO.
The top is then reassembled on the ECO'd lane and signed off flat again,
and every view above is issued again.

The ports, the registers and the packet format do not change. The code words
do, and nothing in a packet tells the two versions apart, so the decoder on
the receiving side must use the class function of the block it reads.

Status
======

Release 1.2 adds antenna diodes to the pre-ECO lane and top, and is the
post-ECO assembly of run S15, one ``make signoff`` from an empty build
folder at commit 532eaba (``runs/clean_signoff.rst``). ``menard_lane``,
``menard_lane_eco``, ``menard_top`` and ``menard_top_eco`` give SIGNOFF
PASS, the post-ECO pair also in its release runs. The top meets setup by
0.044 ns and hold by 0.052 ns, flat timing is met on both assemblies, and
the stricter antenna reading finds no marker in either. The views
in ``runs/handoff_manifest.rst`` come from that run. Points to note:

* The lane repairs its pixel inputs for hold as if their data came 0.5 ns
  before the clock, because at the top the end lanes' clocks arrive up to
  0.4 ns after the top's flops. A top that places its lanes differently must
  keep its lane clock lateness within that margin.
* ``FIFO_DEPTH`` is 14, the smallest depth at which the lit-band run, with
  the adjoining frames also coded as key frames, keeps every frame under
  5,200 cycles. The top is therefore larger than the planned 12,000 cells.
* Each pixel port of the top has one buffer in the row between the lanes
  and the north edge, fixed under its pin. The repairs leave these
  buffers and their nets alone.
* ``FRAME_COUNT`` takes 0 to 32,768 frames per acquisition. A larger value
  would read as already reached (signed 16-bit compare), so its write is
  answered with ERROR and changes nothing.
* The layouts pass the kit's antenna deck and sign-off's ``antenna`` check.
  A stricter reading, which counts a diffusion only where it is joined at
  the layer being etched, is run by ``make so-antenna`` on both assemblies
  (``runs/antenna_reading.rst``). The lane has a diode at each input pin,
  beside each gate that an input net drives and at each driven SRAM input.
  The top has a diode at each driven input of both buffer banks and beside
  each gate that is over 98% of the limit without its diodes. The lane's
  abstract gives no antenna area for its inputs, so a top built on it
  must be read with the lane's GDS merged, as ``make so-antenna`` does.
