Top placement runs
==================

These runs took the top from synthesis through placement with the stages in
``flow/top``, the four lanes as hard macros. Timing is at the slow corner with
ideal clocks, placement parasitics, 5% derates, 0.25 ns setup uncertainty,
scan flops and clock gates. Cell counts are the top's own standard cells,
without lanes and buffer banks.

Merger path and placement density
---------------------------------

The first placement (provisional lane views, ``FIFO_DEPTH`` 8, global
placement density 0.60, no regions) missed setup by 40% of the period::

   WNS -3.41 ns, TNS -251.10 ns
   FIFO read pointer -> u_merger/next_header, 26 gate levels and about 50 rebuffer cells

The merger then finds a frame's first last word by rotating the flags to the
FIFO head and registers each FIFO's packet offer, so the search and the
round-robin pick no longer share a cycle. Density 0.70 gave -0.34 ns.

Regions
-------

A region around the merger beside the banks failed legalization
(``DPL-0017``, 8,593 cells on the banks), because global placement takes a
region's bounding box and counts no fixed macro inside it. Only regions that
are clear of macros are used: the bus side at the west end and, later, the
drain in the 200 um gap between the banks. Without the drain region the
register file's buffer-level read drew the drain 2.7 mm west of
``out_ready``::

   out_ready -> u_drain/pending, 7 levels, -0.33 ns

Pixel ports
-----------

``buffer_ports`` put a buffer on every pixel port. Rows exist only in the
strip, so the legalizer moved them 530 um south of their pins, and every
``pix_data`` and ``pix_valid`` path missed the 0.35 ns left between the top's
3.4 ns budget and the lane's 4.0 ns. The pixel ports now go straight to the
lane pins with no buffer. Sign-off's electrical check asks for a buffer at
each port that switches, so this stays listed until rows above the lanes get
their own supply.

Tie cells
---------

The placed top still had 656 slew violations on tie nets that crossed the
strip, which ``repair_design`` does not buffer. Each constant input now gets
its own tie cell (3,712 in all).

Results
-------

===  ==============================================  =========  =========  ======  ================
Run  Change                                          WNS (ns)   TNS (ns)   Util    Cells (buffers)
===  ==============================================  =========  =========  ======  ================
1    first placement                                 -3.41      -251.10    n/a     n/a
2    density 0.70                                    -0.34      -12.85     n/a     n/a
3    merger and bus regions                          failed     n/a        n/a     n/a
4    bus region only                                 -0.40      -13.32     n/a     n/a
5    no pixel port buffers, FIFO_DEPTH 12            +0.007     0.00       25.9%   21,748 (4,218)
6    the lane's own placed views                     -0.33      -0.68      n/a     n/a
7    drain region, 200 um bank gap                   +0.050     0.00       26.1%   21,649 (4,119)
8    a tie cell at each constant input               +0.049     0.00       27.7%   25,336 (4,122)
===  ==============================================  =========  =========  ======  ================

Run 8 has no slew, capacitance or fanout violation. Its hold, -0.66 ns with
ideal clocks, is all on the banks' ``A_DIN`` pins (0.96 ns input hold at the
slow corner) and waits for the early bank clocks and hold repair of the
clock-tree stage. ``make top-check`` passes 17 of 17 items, and
``signoff run --early`` on the placed database passes lock, constrained,
exceptions and sdc. Synthesis at ``FIFO_DEPTH`` 12 gave 19,053 top cells,
17,530 without buffers, with 4,333 flops and 88 clock gates.

Floorplan figures: die 6,681.60 x 846.72 um, core 6,661.44 x 824.04 um, strip
302.40 um high, lanes 1,643.04 x 521.64 um in R0 at x = 10.08, 1,682.88,
3,355.68 and 5,028.48 um, channels 29.76 um, banks in MX on the core's south
edge with a 200 um gap centred on the die. FIFOs 2 and 3 were placed at
x = 5,096 and 4,768 um, away from the centre (3,341 um); the plan's FIFOs at
the centre are not achieved, because the merger cannot have a region.

Merger spread after run T22
---------------------------

Run T22 placed at -1.36 ns (TNS -14.02 ns). The placer had spread the
merger's own logic along the strip, pulled by each lane FIFO toward its lane.
One path from a FIFO's eligible flag to the next header ran from x = 2,070 um
to 4,180 um, back to 1,520 um and on to 4,980 um. The sequencer, which reads
the four lanes' frame counts one a cycle, had spread the same way.

Trial placements on the new floorplan (one pixel buffer row above the
lanes) then compared ways of holding that logic together. Each started from
the same synthesized netlist and floorplan and stopped after detailed
placement, at the slow corner with ideal clocks. Their databases and logs
were lost with the build machine, so only the figures noted at the time
remain.

=====  ========================================================  ===================================================
Trial  Change                                                    Result
=====  ========================================================  ===================================================
a      new floorplan, no box                                     WNS -0.23 ns, TNS -1.45 ns
b      arbiter region kept through legalization                  failed legalization (DPL-0017, DPL-0036)
c      boxes for the FIFOs, CRC and buffer control as well       diverged (GPL-0305) or split a FIFO across a bank
o      arbiter and sequencer box for global placement only       WNS -0.13 ns, TNS -0.14 ns
=====  ========================================================  ===================================================

Trial o put the arbiter, the header logic and the sequencer in an inclusive
region over the banks' pin edge, 2,080 um wide and centred on the die,
between the banks' 15 um clearance and the lanes. The region held only the
global placement and was released before legalization, since the legalizer
keeps every other cell out of a region and left the banks' write registers
without a legal site.

The first full run with the box (run T23) reached global routing before the
machine was shut down: placement at -0.13 ns (TNS -0.14 ns) in 336 s, and
-0.08 ns (TNS -0.22 ns, hold +0.006 ns) after the clock tree in 198 s.

Run T24, the clean rebuild, showed what the box costs in routing. The box
packs the merger's logic into the strip above the banks, where the banks'
pins already take the horizontal layers. Global routing then detoured its
nets: before repair it read -2.99 ns (a ``buf_1`` driving 463 fF at a slew
of 2.9 ns), and after two repair rounds -0.505 ns, with one Metal3 overflow
at x = 2,556 um, y = 259 um among merger and sequencer nets. With slew repair
in the second round and a full route after an overflowing incremental one
(``flow/top/route.tcl``), global routing read -0.102 ns with no overflow,
but the detailed route stalled::

   Number of violations = 31868, 12350, 11175, 2923, 1981, 1830, 1805
   (seven rounds, 80 minutes; stopped)

The same clean build without the box (trial a, now ``flow/top/place.tcl``):

============================  ==========================  ==========================
Stage                         With the box (T24)          Without the box
============================  ==========================  ==========================
placement, ideal clocks       -0.13 ns, TNS -0.14 ns      -0.23 ns, TNS -1.45 ns
clock tree                    -0.08 ns, hold +0.006 ns    -0.22 ns, hold +0.029 ns
global route, before repair   -2.99 ns                    -0.52 ns
global route, final           -0.102 ns, overflow 0       +0.052 ns, overflow 0
detailed route                stalled at 1,805            see the routing record
============================  ==========================  ==========================

Placement without the box is within the specification's -0.43 ns, so the
box was dropped. The merger's logic is still spread along the strip, but the
repairs after the tree and at global route recover it.
