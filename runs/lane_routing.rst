Lane clock tree, routing and sign-off
=====================================

These runs took the placed lane (run 3 of *Lane placement runs*) through
``flow/lane/cts.tcl``, ``route.tcl`` and ``finish.tcl`` to GDS, and then
through the whole sign-off, ``signoff run signoff/menard_lane.toml``, at four
threads.

Clock tree
----------

The tree has fanout 8 throughout and 69 roots (``core_clk`` and the RTL's
clock gates). The SRAM clock pins were taken off before the tree was built
and hung afterwards on buffers of their own, fed from a tree net near each
SRAM, so they are clocked 0.44 to 0.48 ns ahead of the flops within 150 um.
Register latency is 1.93 to 2.27 ns at the slow corner and 0.86 to 1.04 ns at
the fast one. Hold repair added 108 buffers.

===============  ============  ===========  ============  ========  ==========
Stage            Run time      Worst setup  Worst hold    Overflow  Violations
===============  ============  ===========  ============  ========  ==========
clock tree       43 s          +0.72 ns     +0.05 ns      n/a       n/a
global route     about 4 min   +0.477 ns    +0.051 ns     0         n/a
detailed route   about 34 min  n/a          n/a           n/a       4,389 to 0
finish (repair)  15 min        +0.81 ns     -0.03 ns (1)  n/a       0
===============  ============  ===========  ============  ========  ==========

(1) ``test_mode`` to a reset removal check, which exists only because the
flow leaves ``test_mode`` free; sign-off holds it constant in both modes.

First whole sign-off run (run 4)
--------------------------------

The first whole run took 1,440 s and gave SIGNOFF FAIL with 23 checks
passing, among them drc (0 markers), lvs, routing, antenna, clocks, bench,
gatesim, equiv, rtl and mutants. It failed on::

   FAIL parasitics  59 of 17111 loaded nets have no or partial parasitics: cfg_addr[0], ...
   ERROR power      the parasitics do not fit the layout (net cfg_data\[15\]_diode not found)
   FAIL slack       setup/func/slow_1p08V_125C: -3.4159 ns, scan_in[0] to u_control/key_phase[3]$_DFFE_PN0P_/SCD
   FAIL electrical  u_coder/u_fetch/u_greater_table/u_sram/B_DOUT[14] 77.36 fF (at most 64)

The input antenna diodes were named after their ports, and the bus index in
an instance name is misread from SPEF, so they are now numbered. The func
constraints cut setup from ``scan_in`` only inside the flow, so the four
chain heads were timed against the 10 ns scan budget; the cut now applies in
every run of the mode, because ``scan_en`` deselects the scan input there.
The SRAM output and address pins over their limits after extraction led to a
second ``repair_design`` on the routed lane, with 20% slew and 30% load
margin, rerouting only the changed nets.

Final database (run 5)
----------------------

The timing, power and layout checks were run again on the final database
(330 s), and drc and lvs on its GDS. Parasitics, power, ir, clocks, routing,
antenna, placement, grid, macros, drc and lvs pass. Two items still fail::

   FAIL slack       hold at u_coder/u_prob/writeback_entry[21] to zero table A_DIN[21], -0.0097 ns slow, -0.0107 ns fast
   FAIL electrical  u_coder/u_fetch/u_greater_table/u_sram/B_DOUT[0] 70.17 fF (at most 64)

=================  ==========  ==========  ==========  ===========  ==========  ===========
Slack (ns)         func slow   func typ    func fast   shift slow   shift typ   shift fast
=================  ==========  ==========  ==========  ===========  ==========  ===========
setup              +0.366      +2.598      +3.058      +5.834       +6.836      +7.388
hold               -0.0097     +0.041      -0.0107     -0.0097      +0.041      -0.0107
=================  ==========  ==========  ==========  ===========  ==========  ===========

Other figures of that run: clock latency 2.125 ns, clock skew 0.338 ns, port
skew 0.126 ns, clock slew 105.5 ps, power 19.87 mW on the workload, static
IR drop 0.031% (limit 1.5%), cell area 282,219 um2, utilization 74.4%. The
RTL, netlist and constraint checks were not repeated on the final database;
they passed in run 4, and only 13 buffers, 2 diodes and the ``scan_in``
exception changed since. Density rules were not checked.

Hold and load repair on the routed lane (run 6)
-----------------------------------------------

The finishing stage now repairs the routed lane with 50% load margin instead
of 30%, and repairs hold with a 0.1 ns margin, before rerouting the changed
nets. Run on run 5's routed database in a scratch build folder with the same
script, it found 120 hold endpoints inside the margin and inserted 117 hold
and 40 load buffers, rerouted 753 nets with no router or antenna violation,
and ended at 627,242 um2 (75% utilization). The timing checks on that
database::

   PASS  parasitics   3 of 3 items passed
   figures: period_ns=8.5 setup_slack_ns=0.44165 hold_slack_ns=0.048567

Both open items of run 5 are gone: setup +0.442 ns and hold +0.049 ns at the
worst corner, and no pin over its capacitance or slew limit. The only
failures that run printed were the pending rows of run 5, which no longer
match anything and were removed. The layout checks on the same database
(placement, antenna, grid, clocks, power, routing, ir) all pass, with power
19.91 mW and cell area 284,610 um2. The scratch build streamed no GDS, so DRC
and LVS were not run again on this database, and no whole sign-off run has
been made on it.

Pixel hold margin and whole sign-off (run 7)
--------------------------------------------

At the top, the pixel nets run from the die's north edge straight into the
lanes, with no rows on the way, and the end lanes' clock pins arrive up to
0.4 ns after the top's flops (hold -0.382 ns on ``u_lane3/pix_data`` at the
top's clock tree, *Top clock tree and global routing*). The finishing stage
now repairs the pixel inputs for hold as if their data came 0.5 ns before the
clock. Sign-off keeps the 0 ns budget of the specification. Its first attempt
stopped on one net that the reroute after antenna repair broke again, so the
stage now runs up to three antenna rounds.

``make lane-final lane-abstract`` rebuilt the lane from run 5's routed
database in 28 minutes at four threads: 129 hold endpoints, 136 hold and 40
load buffers, 802 nets rerouted, six diodes, no router or antenna violation.
The whole sign-off run on this database::

   SIGNOFF OPEN menard_lane (not signed off): 28 passed; open: record
   figures: synth_cells=13278 die_area_um2=8.5708e+05 cell_area_um2=2.8493e+05
            power_mw=19.916 period_ns=8.5 setup_slack_ns=0.43523 hold_slack_ns=0.054639

=============================  ==============  ==============
Check                          Run 6           Run 7
=============================  ==============  ==============
setup, worst corner            +0.442 ns       +0.435 ns
hold, worst corner             +0.049 ns       +0.055 ns
DRC, LVS                       not run         pass
whole run                      not run         28 of 29, record open
=============================  ==============  ==============

The only open item was the record row, which a run with ``--record`` writes.
DRC reports that density was not checked, and the rtl check rests 2 of its
7,533 compare points (``u_ring.r2_square_y[14:15]``) on 20,000 random cycles
rather than a proof.

The run with ``--record`` that followed gave::

   SIGNOFF PASS menard_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and wrote its figures to ``runs/signoff.csv``.
