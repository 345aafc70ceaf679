Top clock tree and global routing
=================================

These runs took the placed top (run 8 of *Top placement runs*) through
``flow/top/cts.tcl`` and the global-route part of ``flow/top/route.tcl``, with
the routed lane's views (lane insertion delay 1.386 to 2.067 ns at the slow
corner, 0.632 to 0.933 ns at the fast one, clock pin 0.075 pF). The top did
not reach detailed routing.

Clock tree
----------

With the lanes as sinks that carry their views' insertion delay, the stock
tree builder strung 68 ``sg13g2_buf_16`` delay buffers ahead of the register
tree (461 delay buffers in all), and the top flops landed 3.9 to 10.2 ns after
the clock edge. The stage now takes the lane and bank clock pins off
``core_clk``, builds the tree for the top flops alone (clusters of 8, 200 um
buffer spacing, no wide rule on the roots), feeds each lane pin through a
repeater chain that leads the top mean by the lane's latest insertion delay,
and hangs each bank on a tree net about 0.5 ns ahead of its neighbours.

=============================  ======================  ======================
Clock arrival                  slow                    fast
=============================  ======================  ======================
top flops (4,230)              2.904 to 3.608 ns       1.440 to 1.925 ns
lane pins 0, 1, 2, 3           1.466, 1.261, 1.332,    0.922, 0.656, 0.831,
                               1.855 ns                1.199 ns
bank 0, bank 1 ahead of mean   0.333, 0.82 ns          0.082, 0.37 ns
=============================  ======================  ======================

Lane 3 sits 2.5 mm from the clock pin, and no feed brings its pin earlier
than 1.86 ns at the slow corner, so its flops run 0.37 ns behind the top
mean. The banks miss the planned 0.5 ns lead. After the tree, setup is met
with +0.020 ns and hold misses by 0.382 ns on the pixel ports of
``u_lane3``, whose clock is late while the ports have a 0 ns minimum input
delay.

Global route
------------

The layer adjustments that served the lane (0.65 on Metal2, 0.5 on Metal3,
0.15 above) overflowed by 17,104 above the west bank, and 0.3/0.1 by 7,132.
Most of the early overflow came from hold repair, which strung the 40 pixel
nets through the lanes to buffers in the strip, 530 um away; those nets are
now left alone by repair. Full layers route with no overflow. An earlier
script read the overflow from a report file that the incremental route never
writes and took it as 0; its detailed route stopped at once with::

   DRT-0352 Input route guides are congested

The script now reads the overflow from each route's own table, fails when the
table is missing, and routes afresh after the repairs. The last run:

========================================  =========  =========  ==========  ========
Step                                      WNS (ns)   TNS (ns)   Hold (ns)   Overflow
========================================  =========  =========  ==========  ========
placement                                 +0.049     0          -0.657      n/a
clock tree                                +0.020     0          -0.382      n/a
global route, before repair               -0.805     -22.4      -0.771      0
global route, after repair and reroute    -1.147     -17.83     -0.306      0
========================================  =========  =========  ==========  ========

The worst path is the sequencer's highest-frame compare
(``u_sequencer/highest_lane[1]`` to ``highest[*]``), whose cells were spread
along the strip from x = 1,805 to 4,238 um; one net had 1,843 um of guides
through an ``sg13g2_buf_1`` at 0.305 pF. The placement estimate hid it. The
next run needs a region for the sequencer or a pipeline stage in the compare
before detailed routing. Detailed routing, fill, GDS and the top's layout
checks were not run. The whole sign-off of the top gave SIGNOFF OPEN: lock,
design, size, bench, coverage, mutants and goals pass, and every check that
needs the final database is listed in ``signoff/pending``.

Sequencer compare and congestion above the west bank
----------------------------------------------------

The highest-frame compare read the four lane links, which sit along the whole
strip, through a 4:1 multiplexer and a 16-bit subtract in one cycle. The
sequencer now keeps a registered copy of the four frame counts and compares
from it, one lane a cycle, which adds one cycle to a stop (RTL commit
79df7f9). The compare left the worst paths at once.

The same placement then overflowed in the first global route by 18 (and by 55
when soft blockages moved the cells from the bank's corner), all of it in
the 80 um between the west bank and the lanes. The congestion report gave
horizontal capacities of 0 to 3 tracks a gcell over the bank's top edge. Over
a bank Metal5 is the only free horizontal layer, and the bank grid's Metal5
stripes, 2 um every 12 um, took most of it, so every stream of lanes 0 and 1
was pushed into the gap above. With the stripes 36 um apart the first global
route has no overflow. A lower placement density (0.60, with padding) was
tried as well and cost 0.5 ns of setup at placement, so it was not kept.

The second global placement after scan stitching had never run: the placer
skips an incremental placement once every cell is placed. The top is now
placed once, timing- and routability-driven, before the chains are stitched.

=================================  ==========  =========  ==========  ========
Step (run T14, lane run 7 views)   WNS (ns)    TNS (ns)   Hold (ns)   Overflow
=================================  ==========  =========  ==========  ========
placement                          +0.016      0          -0.675      n/a
clock tree                         -0.161      -0.26      +0.036      n/a
global route, before repair        -1.264      -7.80      -0.172      0
global route, after repair         -0.201      -0.94      -0.168      0
=================================  ==========  =========  ==========  ========

The pixel hold misses are gone with the lane's 0.5 ns pixel margin. The worst
setup path at global route is in the merger (``u_merger/occupied[4]`` to
``next_length[4]``, through three wire buffers), launched 0.58 ns later than
it is captured. Global-route layer adjustments of 0.3, 0.2 and 0.1 on the same
database overflowed by 148, so the full layers stay. Detailed routing was
started at -0.201 ns, since the finishing stage repairs the routed top again
with margin.

Detailed routing on full layers
-------------------------------

The detailed router took the global route of run T14 (full layers, 0
overflow) from 42,446 violations after its first pass to 22,450, 21,174,
3,469, 2,049, 1,647, 1,460 and 1,351 in seven optimization rounds of about
nine minutes each at ten threads, and was stopped there, still falling by
under 10% a round. A second start at 14 threads, capped at ten rounds with a
marker report every second round, repeated the same counts. Its markers after
the second round::

   violations  14,905 (Short 10,000, Metal Spacing 4,869, Cut Spacing 25)
   by layer    Metal2 11,705, Metal3 1,786, Metal5 1,003, Metal4 375
   hot spots   x = 2,000 to 3,500 um, y = 100 to 300 um (around and above
               the west bank), and x = 4,250 to 5,000 um east of the banks

The global route had filled Metal2, the pin layer, while Metal4 carried 3% of
its capacity (global-route usage: Metal2 17.7%, Metal3 28.5%, Metal4 3.0%,
Metal5 14.9%, TopMetal1 1.3%). The next run holds back half of Metal2 in the
global route, which leaves the scarce horizontal layers at full capacity and
moves vertical wiring to Metal4. On the same clock-tree database that route
has no overflow (Metal2 26.4%, Metal4 6.9%). Its first repair left
``sg13g2_buf_1`` cells driving up to 0.6 pF after the full reroute (setup
-0.948 ns before repair, -1.392 ns after), so the stage now repairs a second
time with an incremental route.

The second repair round did not serve. Its incremental route printed no
congestion table, the full route that followed overflowed by 20, and setup
read -7.848 ns (hold -2.396 ns), so neither it nor the Metal2 setting is in
the committed flow, which stays on full layers with the ten-round cap. A run
of the Metal2 setting without the setup gate (one repair round, setup
-1.392 ns at global route) went on to detailed routing in a scratch build, at
14 threads, to see whether the router converges better on it:

================================  ==============  ===============
Detailed-route round              Full layers     Half of Metal2
================================  ==============  ===============
first pass                        42,446          28,015
round 1                           22,450          12,078
round 2                           21,174          11,734
markers on Metal2 after round 2   11,705 (79%)    6,533 (56%)
================================  ==============  ===============

The counts halve, but the rounds take as long, and the run was not taken
further. The Metal2 relief is the next run's starting point once its setup
is held.

Spread placement and Metal2 relief
----------------------------------

The markers of the first detailed route sat where the placer had packed the
merger's FIFOs and CRC to its density target of 0.70, on both sides of the
banks (x = 2,000 to 2,500 um and 4,250 to 5,250 um), while the strip as a
whole is about a third full and 1.5 mm of it west of the merger held under
15%. The placement density was lowered to 0.55, and the global route again
holds back half of Metal2. Three runs from the same floorplan, five threads
each:

==========================================  ========  ========  ========
Run                                         T15a      T15b      T15c
==========================================  ========  ========  ========
placement density                           0.55      0.45      0.55
Metal2 held back in the global route        none      none      half
setup after placement (ns)                  -0.051    -0.834    -0.051
setup after the clock tree (ns)             -0.133    -1.609    -0.133
global route before repair (ns)             -0.522    -0.639    -0.526
global route after repair (ns)              -0.246    -0.202    -0.012
TNS after repair (ns)                       -0.72     -0.79     -0.03
hold after repair (ns)                      -0.056    -0.017    -0.123
overflow                                    0         0         0
==========================================  ========  ========  ========

At 0.45 the placer stretched the merger's paths (-0.834 ns at placement),
so 0.55 was kept. With Metal2 relieved, the repair closed setup to within
12 ps, and the global route with its repair took 106 s against 420 to 790 s
before. The hold misses left are on FIFO 2's entry flops (fast corner,
-0.12 ns), which the finishing stage repairs with its 0.08 ns margin.

Run T15c then went through detailed routing at ten threads
(``flow/top/droute.tcl``, capped at twenty rounds):

=====================  ==========  ==========  ==========
Round                  T14         T15c        T15c time
=====================  ==========  ==========  ==========
first pass             42,446      24,871      5.5 min
1                      22,450      8,647       4.5 min
2                      21,174      8,202       4.9 min
3                      3,469       671         3.0 min
4                      2,049       328         1.7 min
5                      1,647       217         2.0 min
6                      1,460       186         6.9 min
7                      1,351       89          1.2 min
8 (guide tiles)        not run     89          8.9 min
9 (stubborn tiles)     not run     6           20.7 min
10 (guide tiles)       not run     6           0 min
11 (stubborn tiles)    not run     0           2.3 min
=====================  ==========  ==========  ==========

The last markers (round 8) were all in FIFO 1's cells at the west bank's
north-west corner (x = 2,500 to 2,650 um, y = 200 to 300 um), Metal2 shorts
and spacing between neighbouring pins, which the stubborn-tile rounds
cleared. The router finished with 0 violations in 62 minutes.

Antennas after detailed routing
-------------------------------

The routed top has 57 nets over the antenna ratio, 86 pins in all, every one
on a long Metal3 run above the limit of 200 (cumulative ratios of 202 to 735;
an earlier edition of this record gave 423, read from the first lines of the
report only). The
global route's own repair (151 jumpers and 76 diodes) had left none by its
estimate, and a ratio margin of 50 in place of 30 gave a bit-identical
database. Two repairs on the routed top were tried:

=====================================  =================  ==================
Repair of the 57 nets                  run T15c           run T17
=====================================  =================  ==================
diodes, then legalization              all cells free     placed cells locked
new cells                              not counted        109
reroute, first pass                    5,757              1,528
reroute, last optimization round       92 (round 4)       82 (round 2)
guide-tile round                       hung 100 min       hung, stopped at 15
=====================================  =================  ==================

In both runs the guide-tile round put the long nets of the remaining
violations (for example ``net5763``, from x = 3,132 to 3,763 um, and
``u_buffer/capture_data[63]``) into one worker, which ran on a single thread
and grew to 9.6 GB. The routing stage therefore stops after the first
detailed route and its antenna check (run T16, the same global route with 9
threads, which repeated T15c's counts to 0), and the antenna nets stay open
for sign-off's antenna check.

Run T16 timed with parasitics extracted from its routed wires (before the
finishing stage): setup +0.774 ns, TNS 0, hold -0.516 ns at
``u_buffer/g_bank[1].u_sram/u_sram/A_DIN[11]`` and the bank's other data pins,
where the global route's estimate had given -0.12 ns, and
``clkbuf_0_hclk`` drives 16 loads against the fanout limit of 8. The
finishing stage now repairs on extracted parasitics and legalizes only its
new and resized cells.

Finishing without a timing repair
---------------------------------

The finishing stage was meant to repair the routed top on extracted
parasitics and reroute the changed nets. Four attempts on run T16's routed
database, all through ``make top-final``:

===========================================  ==========================================
Attempt                                      Outcome
===========================================  ==========================================
full global route, incremental route,        ``repair_timing -hold`` stalled on the bank
repair on extracted parasitics               pins (1 buffer, WNS -0.516 ns), and the
                                             incremental route ended congested (GRT-0116)
the same with a delay cell before each       93 delay cells, again 1 hold buffer; the
bank input that misses hold                  detailed router stopped (DRT-1010)
repair first, no global route before it      ``insert_buffer`` crashed in the global
                                             router's net callback (signal 11)
hold repair first, then the incremental      95 delay cells and 270 hold buffers (hold
route of the 719 changed nets                +0.081 ns in a trial session); the detailed
                                             router stopped (DRT-1010)
===========================================  ==========================================

The router's error named nets with a pin off the track grid (``scan_out[2]``,
lane pins on the lanes' south edge at y = 313.74 um, bank pins at
y = 231 um), for example::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(750.72, 313.74)
   end=(751.2, 313.32), layer Metal2 on net lane_cfg_addr\[0\]

None of the changed nets held a wire after the incremental route. A fifth
trial left the global router out altogether, with the new nets unrouted, and
the detailed router stopped with the same errors on the same nets. A
detailed route of the same database without extraction in the session
(run T17) read these wires without complaint, so it is the extraction in the
same session that rewrites the router's patches at pins off the track grid
into diagonal segments. The finishing stage of run T16 therefore filled,
checked and wrote the routed top as it was, and its hold misses went to
sign-off.

Repair on extracted parasitics (runs T18 and T19)
--------------------------------------------------

Run T18 was a finishing stage that took the parasitics from a session of its
own (an extraction script wrote ``5_route.spef``), read them with
``read_spef`` per corner, and then put delay cells before the bank inputs
that missed hold, repaired hold, slew, capacitance and setup, legalized only
the new and resized cells, and rerouted the changed nets incrementally.
Its first run stopped after the router's fourth round::

   Error: u_merger/u_crc/net6225 1 pin not visited #guides = 23
   [ERROR DRT-0206] checkConnectivity error.

The setup repair had swapped pins on 37 cells, which changes neither their
master nor their place, so their nets kept the old wires. With
``-skip_pin_swap`` the stage ran through:

=====================================  ==============================
Step of the finishing stage (T18)      Result
=====================================  ==============================
delay cells at bank inputs             4
hold repair                            108 buffers, -0.121 to +0.080 ns
slew and capacitance repair            185 buffers, 258 nets
setup repair                           108 cells resized, -0.942 to
                                       +0.052 ns
nets rerouted                          851
detailed route                         4,155 to 0 violations
antenna nets after the reroute         71
stage report (SPEF per corner)         setup +0.064 ns, hold -0.200 ns
                                       at three bank 1 data pins
=====================================  ==============================

The router's 0 violations hid an open: sign-off's parasitics check found
297 of 28,294 loaded nets without parasitics, at every corner::

   fail slow_1p08V_125C: 297 of 28294 loaded nets have no or partial
   parasitics (unrouted or open?): u_buffer/g_bank\[1\].u_sram/bank_hold_net_08715, ...

In the database, 85 of the 111 nets named after the new delay and hold cells
had no wire at all. The incremental global route had been started after the
repairs, when the new nets already existed, and most likely gave guides only
to the nets that it restored from the routed database, so the detailed
router never saw the others.
The sign-off of run T18 was stopped there. Its other figures (setup
-0.475 ns, hold -0.175 ns at four bank 1 data pins, fanout of
``clkbuf_0_hclk`` 16 against 8, 71 antenna nets) count the unrouted nets
as ideal and are not kept, and the committed finishing stage stays the one
of run T16, without a repair.

Run T19 started the incremental global route before the repairs, so that
the new nets are routed too (hold repair again 108 buffers). Its detailed
route did not converge in 18 rounds of about six minutes each and was stopped::

   6,638, 1,513, 1,335, 637, 574, 520, 492, 430, 391, 325, 203, 171, 153, 132,
   116, 114, 97, 245

T18 went from 4,155 to 0 in seven rounds, but it routed only the nets that had
wires before. Where T19's last markers lay was not read. The picture below is run T20a's finished top (``scripts/layout_png.py`` on its GDS;
run T20a is recorded further down):


.. image:: top_routed.png

Where the top stands: sign-off of run T16
-----------------------------------------

Run T16 was the first top through every stage to GDS. The whole sign-off
(``signoff run signoff/menard_top.toml -j 12``) on it, stopped after its
drc check had run 60 minutes so that run T18 could be judged, gave:

==============================  ==========  ===================================
Check                           Result      Figure
==============================  ==========  ===================================
lock, design, size, bench,      pass
coverage, mutants, goals
gatesim, placement, macros,     pass        LVS clean with the lane and banks
grid, routing, power, ir, lvs,              as black boxes, static IR within
parasitics, corners, sdc,                   its share
constrained, exceptions
structure, crossings            pass        after the bridge's crossings, the
                                            lanes' reset pins and htrans[0]
                                            were listed (``--only`` rerun)
antenna                         open        57 nets, ratios up to 735
electrical                      open        59 slew, 34 capacitance, 1 fanout
slack                           open        setup -1.597 ns, hold -0.147 ns,
                                            recovery -0.209 ns
clocks                          open        port skew 0.676 ns, clock slew
                                            305 ps at typical
equiv, rtl                      open        4 rewired lane 0 scan inputs
drc                             not ended   stopped after 60 minutes
==============================  ==========  ===================================

Flat timing across both levels on run T16 (``make so-flat``, both netlists
with the parasitics that sign-off extracted) gave the same worst setup path
as the top's own sign-off:

======  ======  ==========  ==========  ========  ========
Mode    Corner  Setup WNS   Setup TNS   Hold WNS  Hold TNS
======  ======  ==========  ==========  ========  ========
func    slow    -1.597      -129.067    -0.141    -0.860
func    fast    +3.044      0           -0.039    -0.141
shift   slow    +26.043     0           -0.146    -0.904
shift   fast    +28.314     0           -0.042    -0.156
======  ======  ==========  ==========  ========  ========

On run T16 the scan shift simulation passed through all five top chains
(13,122 flops) and the lane's four, and TopMetal2 kept its TM2.bR spacing on
the final GDS. The open timing and electrical items came from the missing
repair after routing, which runs T18 and T19 set out to add.


Run T20: wire capacitance fitted to the extraction, a tree for the port registers, two routes
---------------------------------------------------------------------------------------------

Run T16's global route read setup -0.012 ns and its extraction -0.97 ns
(sign-off -1.597 ns). The worst path ended on a bank data flop whose driver,
``u_buffer/_558_`` (``sg13g2_o21ai_1``), carried 88 fF in the global route's
estimate and 207 fF extracted; its edge at the flop was 0.86 ns and 1.99 ns.
``scripts/fit_layer_caps.py`` fitted each net's extracted capacitance in run
T16's ``6_final.spef`` to its routed length per layer in ``6_final.def``:

==========  ==========================  ===============  ==============
Layer       Platform figure (fF/um)     Signal nets fit  Clock nets fit
==========  ==========================  ===============  ==============
Metal2      0.169                       0.152            0.148
Metal3      0.183                       0.206            0.205
Metal4      0.166                       0.167            0.189
Metal5      0.086                       0.207            0.169
==========  ==========================  ===============  ==============

(13,639 signal nets and 1,342 clock nets of 20 um or more, median misfit 11%
and 9%; too few nets run on TopMetal1 to fit it.) Metal5 runs between the
grid's straps at the top. ``set_wire_parasitics`` now takes the larger fit
per layer and the fits' length-weighted means for placement (0.194 and
0.190 fF/um), scaled by 1.12 at the slow corner and 0.88 at the fast one,
as sign-off scales the extraction. Every top stage from placement on reads
them.

With the new figures the tree as built spread the top flops from 3.43 to
4.71 ns (slow corner, on T20's placement), and the drain's 171 port
registers, all within 142 by 257 um between the banks, came 0.4 to 0.9 ns
after the mean. Three steps were added to the clock-tree stage:

* the tree nets that may feed a hung pin are now only those reached from
  ``core_clk`` through buffers, never a net behind a clock gate;
* clock nets over eight loads are split by place (the ``hclk`` root had 16),
  and each clock buffer whose sinks see more than 0.18 ns at the slow corner
  is taken a size up (50, then 13 buffers), before the lanes and banks are
  hung, since sizing moves arrivals;
* the port registers get a tree of their own (a root, four columns, 24
  leaves of up to eight), whose root is hung where the registers' mean comes
  nearest the mean of the other top flops.

Two trials were dropped: balancing each clock gate's branch by hanging the
gate on a chosen net, with up to three buffers in series, did not narrow the
spread (3.33 to 4.74 ns), and splitting the loads of buffers already at the
largest size, to meet a 0.15 ns limit, added levels and spread the top flops
from 3.51 to 5.45 ns.

The full global route after the repair moved wires and left setup
-0.197 ns and hold -0.090 ns (the links' scan data pins), so a second repair
follows on the final global route, with an incremental route:

========================================  =========  =========  ==========  ========
Step (run T20)                            WNS (ns)   TNS (ns)   Hold (ns)   Overflow
========================================  =========  =========  ==========  ========
placement                                 -0.025     -0.06      -0.655      n/a
clock tree                                +0.001     0          +0.040      n/a
global route, before repair               -0.422     -13.31     -0.113      0
global route, after repair and reroute    -0.197     -0.24      -0.090      0
global route, after the second repair     +0.045     0          +0.052      0
========================================  =========  =========  ==========  ========

After the tree the top flops arrive from 3.33 to 4.18 ns at the slow corner
and the port registers within 0.35 ns of the mean; at global route the top
flops arrive from 3.23 to 4.04 ns.

Antennas are now handled by routing twice. The global route's antenna check
does not foresee the detailed router's wiring: for run T16's 57 nets over the
ratio, the global route's worst ratio against the limit was 0.008 to 0.99,
and below 0.1 for 39 of them, so no margin there would have caught them. A third
repair on the routed T16 top, as an ECO round (``repair_antennas``, 109
diodes on the 57 nets, other cells locked, the nets' wires destroyed,
incremental global route, detailed route), went 1,528, 91, 82 violations and
then hung in the router's third round like the two before, and was stopped
after 15 minutes. The flow now routes the top once to find the gate pins over
the ratio (``5_route_first.odb``), puts a diode beside each of them on the
global-route database (``flow/top/diodes.tcl``; 63 pins on T16's report) and
routes again from there.

The first detailed route of run T20 (9 threads, as ``make`` runs it) went
26,711, 9,253, 9,143, 1,396, 664, 315, 206, 169, 97, 40, 7, 7, 7 to 0
violations. One worker of its tenth round ran alone for about 35 minutes
before the round ended; this looked like the hangs of the repair reroutes
(one of which was stopped after 100 minutes), and a second route at 10 threads
was started beside it and then stopped when the first went on. The first
route left 63 nets over the antenna ratio, at 67 gate pins.

Run T20a: the first route finished and signed off
-------------------------------------------------

Run T20a is T20's first route (``5_route_first.odb``) taken through the
finishing stage and the GDS stream in a folder of its own, and signed off
whole with a copy of ``signoff/menard_top.toml`` whose ``[files]`` name it
(``signoff run ... -j 6``, 6,022 s, SIGNOFF FAIL with 24 checks passed). It
has no diodes from the second route. Its ``record`` check failed only
because ``runs/signoff.csv`` has no row under the copy's name. The
finishing stage's own report, with parasitics extracted in its session, read
setup +0.288 ns and hold -0.237 ns.

==============================  ==========  =========================================
Check (run T20a)                Result      Figure
==============================  ==========  =========================================
lock, design, size,             pass        LVS clean (lane and banks as black
structure, placement, grid,                 boxes); drc passed, its run took 100
bench, parasitics, corners,                 minutes (density not checked, lane
crossings, constrained, sdc,                and banks as black boxes)
exceptions, coverage, power,
gatesim, macros, routing, ir,
mutants, lvs, drc, levels,
goals
slack                           open        setup -0.109 ns (6 endpoints, FIFO read
                                            pointer to ``u_merger/word1_q``), hold
                                            -0.233 ns (3 endpoints, worst a scan hop
                                            into ``u_drain/queue_data[72]``)
clocks                          open        clock slew 182 ps against 150 at the
                                            typical corner on 1 of 4,398 pins
                                            (``u_merger/word1_q[2]``); port skew
                                            passes
electrical                      open        1 pin over capacitance (310.7 fF against
                                            300, ``u_sequencer/started_q[58]``); 40
                                            pixel ports reach the lanes with no
                                            buffer between
antenna                         open        63 nets, ratios up to 1,176
equiv                           open        the same 4 rewired lane 0 scan inputs
==============================  ==========  =========================================

The project's own scripts on run T20a (``make so-scan so-tm2 so-clock-slew
so-flat so-figures`` with ``SO_TOP_DB``, ``SO_TOP_GDS`` and ``SO_SIGNOFF``
pointed at it): the scan shift passed through all five top chains (13,122
flops) and the lane's four, TopMetal2 kept its TM2.bR spacing, clock-tree slew
is N/A (no clock-path limit in the SDC), and the figures passed (IR drop 0.09%
at the top and 0.13% over both levels, 14 SRAMs, lane channels 29.76 um,
core_clk insertion 2.92 to 3.99 ns over both levels; 28,786 top cells after
layout against the estimate of about 12,000). Flat timing across both levels
failed with the same paths as the top's sign-off:

======  ======  ==========  ==========  ========  ========
Mode    Corner  Setup WNS   Setup TNS   Hold WNS  Hold TNS
======  ======  ==========  ==========  ========  ========
func    slow    -0.109      -0.386      -0.233    -0.358
func    fast    +3.027      0           -0.160    -0.470
shift   slow    +25.968     0           -0.236    -0.365
shift   fast    +28.225     0           -0.163    -0.509
======  ======  ==========  ==========  ========  ========

Against run T16 this is setup -1.597 to -0.109 ns (229 to 6 endpoints),
hold -0.147 to -0.233 ns (12 to 3 endpoints), slew misses 59 to 0,
capacitance misses 34 to 1, fanout misses 1 to 0, port skew 0.676 ns to a
pass, and clock slew misses 95 to 1 pin.

The pixel ports' buffers: sign-off's electrical check wants a buffer or pad
at each port that switches. The 40 pixel ports sit on the north edge over
the lanes, and the nets run straight into the lanes' pins; the top has rows
only in the strip, 530 um to the south, where a buffer once made hold repair
string each pixel net down through its lane. Where these buffers should go
(inside the lane at its pins, or rows at the top's north edge) is a floorplan
question that is open.

Run T20: the second route
-------------------------

``flow/top/diodes.tcl`` put 67 diodes beside the 67 gate pins of the first
route's report, legalized them with every other cell locked, and routed
their nets incrementally (0 overflow; every net kept its guides). Its own
timing line (setup +1.030 ns, hold -0.455 ns) is not a figure of the design:
in that session only the rerouted nets had global routes to estimate from.
The second detailed route went 27,127, 9,845, 9,241, 1,562, ... 178, 132, 107,
59, 14, 14 to 0 violations in about 73 minutes, and left 48 nets over the
antenna ratio. Only 6 of them were among the first route's 63; the other 42
are nets that the second route wired differently. The finishing stage read
setup +0.265 ns and hold -0.250 ns. Sign-off on it (``signoff run
signoff/menard_top.toml --only antenna,parasitics,slack,electrical,clocks,routing``):

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
parasitics      pass
routing         pass
antenna         open    48 nets (cumulative ratios up to 1,102)
slack           open    setup -0.179 ns (7 endpoints, ``u_merger/word1_q`` to
                        the bank write data), hold -0.240 ns (4 endpoints at
                        slow, 9 at fast; the same scan hop into
                        ``u_drain/queue_data[72]``)
clocks          open    clock slew 176 ps on 1 pin (``u_merger/word1_q[2]``)
electrical      open    1 pin 315.2 fF against 300, the 40 pixel ports
==============  ======  ====================================================

LVS and drc were not run on the second route's GDS in this session; on run
T20a's, which differs by the 67 diodes and the rerouting, both passed.

Routing twice therefore took the antenna nets from 63 to 48 and changed the
rest little. The few timing and electrical misses that remain are the work
of a small repair on the routed top, which now has a handful of endpoints to
fix rather than hundreds.

Repair rounds on the routed top (trials on run T20)
---------------------------------------------------

Earlier repairs on the routed top failed for two reasons: the extraction in
the same session as the router (DRT-1010), and an incremental global route
started after the repairs, which gave the new nets no guides. A round in
``flow/top/repair.tcl`` now reads the routed database with parasitics
extracted in a stage of their own (``flow/top/extract.tcl``), starts the
incremental global route first, puts a diode beside each gate pin over the
antenna ratio, repairs slew, load, setup and hold, legalizes the new and
changed cells with every other cell locked, destroys the wires of each net
whose pins changed or moved, ends the incremental route and runs the
detailed router on the whole top.

Three trials ran on T20's second route (``build/t20``, its own copy of the
sign-off configuration, ``--only antenna,routing,parasitics,slack,electrical,clocks``):

=========================================  ===========  ===========  =========  ===========  ============
Trial                                      Antenna      Setup (ns)   Hold (ns)  Load (pins)  Clock checks
=========================================  ===========  ===========  =========  ===========  ============
T20 second route, no repair                48 nets      -0.179 (7)   -0.243     1            slew 1 pin
round on the nominal extraction            0            -0.216 (18)  pass       4            slew 1 pin
round on the scaled extraction, with       11 nets      -0.074 (4)   -0.114     4            port skew
clock buffers resized and moved                                      (45)                    0.516 ns
=========================================  ===========  ===========  =========  ===========  ============

The first trial's router went 1,049, 178, 184, 36, 24, 23, 23, 8, 8, 6, 6 to
0 violations in 11.5 minutes, and every antenna net was gone. Its setup
repair found nothing to do, since its session read setup +0.265 ns where
sign-off reads -0.179 ns: sign-off times the slow corner with 1.12 times the
extracted capacitance and the fast corner with 0.88 times (the ``*C_UNIT``
line of its SPEF files). The extraction stage now writes the two scaled
copies, and the session that reads them gives -0.179 and -0.240 ns, as
sign-off does.

The second trial also took each clock buffer whose sinks saw over 0.18 ns of
slew at slow a size up, or halfway toward its sinks when it was already the
largest (8 and 8). That met the clock slew limit but moved the port
registers' arrivals (port skew 0.516 ns against 0.5) and left 45 hold misses
at fast, so the clock edits were taken out. The rerouted nets broke the
antenna rule on 11 nets, so a round now adds diodes and routes again, up to
three times, while nets that only gain a diode keep their wires.

Two more findings shaped the round:

* With a placement or global-route estimate loaded beside the extracted
  parasitics, the repairs stopped with EST-0104 once the incremental global
  route had begun. The nets that the repairs change are therefore seen
  without wires (EST-0027), and the slew and load margins are 20%.
* A 16x leaf buffer stood 780 um from its only flop
  (``clknet_leaf_171_core_clk_regs``), the cause of the one clock slew miss.

Run T21: a clear bank edge, a padded placement, one route and a repair round
----------------------------------------------------------------------------

Run T20's detailed routes spent their last rounds on shorts within 60 um of
the banks' north edges, where the bank pins face the merger (``-10`` and
``-12`` marker files: 40 of 45 markers between x = 2,950 and 3,950 um and
y = 230 and 300 um, Metal2 shorts between merger cells and Metal4 signals
against the banks' supply pins). Run T21 changes the placement for that and
replaces the second detailed route by repair rounds:

* a placement blockage over the first 15 um above each bank;
* one site of padding on each side of every cell in global placement;
* one detailed route, then the repair round described above.

========================================  =========  =========  ==========  ========
Step (run T21)                            WNS (ns)   TNS (ns)   Hold (ns)   Overflow
========================================  =========  =========  ==========  ========
placement                                 -0.866     -26.76     -0.566      n/a
clock tree                                -0.831     -4.05      +0.011      n/a
global route, before repair               -0.500     -14.73     -0.570      0
global route, after repair and reroute    -0.038     -0.04      +0.005      0
global route, after the second repair     +0.015     0          +0.050      0
routed, scaled extraction                 -0.512     -3.88      -0.253      n/a
========================================  =========  =========  ==========  ========

The detailed route (9 threads) went 22,708, 7,067, 6,808, 577, 71, 31, 26,
15, 15, ... 1, 1 to 0 violations in 62.5 minutes (T20's routes took 103 and
70). Its last markers still lie at the banks' pin edge, inside the banks'
outline (Metal4 and Metal5 signals against the supply pins and stripes). It
left 71 nets over the antenna ratio.

The repair round (31.7 minutes) put 73 diodes, inserted 31 buffers and
resized 3 cells for slew and load, resized 10 cells and swapped pins on 16
for setup, and inserted 9 hold buffers; it unrouted 105 nets. The router
went 2,705, 330, 251, 19, 4, 4 to 0, and the antenna rounds found 11, 1 and
then 0 gate pins over the ratio. Sign-off on the result
(``--only antenna,routing,parasitics,slack,electrical,clocks``):

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
antenna         pass    0 nets (lane inputs not checked: no gate area in
                        the abstract)
routing         pass
parasitics      pass
clocks          pass    clock slew and port skew
slack           open    setup -0.146 ns (5 endpoints, ``u_merger/word1_q``
                        to the bank write data), hold -0.047 ns at fast (2
                        scan data pins)
electrical      open    1 pin 302.6 fF against 300 (a buffer of the repair),
                        the 40 pixel ports
==============  ======  ====================================================

The whole sign-off of run T21 (``signoff run signoff/menard_top.toml -j 6``,
97 minutes, most of them in drc at 5,818 s) ended SIGNOFF OPEN: 26
checks passed, among them LVS (clean), drc, crossings, IR drop, gate-level
simulation, mutants, port skew and clock slew; open were slack and
electrical (above), ``equiv`` and ``rtl`` (the 4 rewired ``u_lane0``
scan pins, as on run T20a) and ``record``.

Rows above the lanes for the pixel port buffers
-----------------------------------------------

The 11.34 um between the lanes and the north edge could hold two rows for
the pixel port buffers, with the die unchanged. The power grid did not
build over them: pdngen stopped with PDN-0179 and a channel on TopMetal1 for
VSS across the whole band. In the present grid the TopMetal1 straps end at
their last via to a TopMetal2 strap (the channel pairs at y = 821 and 801 um),
below the band. These variants all failed the same way: one or two rows,
the core to 1 um above the rails or to the die edge, narrow TopMetal2 straps
along the band's rails (2 um, by net), a Metal1 to TopMetal2 connection,
``-skip_trim``, no halo on the lanes' grid, and no TopMetal1 obstructions
over the lanes. Moving the die-wide TopMetal2 straps down by 2 or 6 um, so
that a strap of each net lies at or above the band's rails, moved the
missing channel from one net to the other but never cleared both. The
floorplan is unchanged, and the 40 ports stay open.

Run T21b: a second repair round
-------------------------------

The first round repairs the nets that it changes without their wires, and
its own report had setup at +0.035 ns where sign-off then read -0.146 ns. A
second round on a fresh extraction of T21's repaired top
(``TOP_REPAIR_INPUT=5_3_repair``, 8 threads, 15 minutes, run by hand in
``build/t21b`` with the committed scripts) read -0.146 and -0.046 ns, as
sign-off had. It inserted 5 buffers for load and slew, resized 3 cells and
swapped pins on 8 for setup, and inserted 7 hold buffers (15 cells, 34 nets
rerouted). The router went 337, 35, 32 to 0, and the antenna round 69, 2 to 0
(2 gate pins, then none). ``make`` now runs both rounds. The round named
its two diodes ``5_5_repair_diode_0`` and ``_1``, and the netlist written
with them stopped sign-off's Yosys (a name may not start with a digit); the
two cells were renamed in the database to the names that the corrected
script gives (``routed_diode_5_5_repair_0`` and ``_1``) and the finishing
stage and the GDS stream were run again.

==============  ==============================  ===============================
Check           Run T21 (one round)             Run T21b (two rounds)
==============  ==============================  ===============================
antenna         pass                            pass
routing         pass                            pass
clocks          pass                            pass
setup           -0.146 ns, 5 endpoints          -0.131 ns, 3 endpoints
hold            -0.047 ns at fast, 2 endpoints  pass (+0.020 ns)
capacitance     1 pin, 302.6 fF                 pass
port buffers    40 pixel ports                  40 pixel ports
==============  ==============================  ===============================

The whole sign-off of run T21b (its own copy of the configuration, ``-j 5``,
98 minutes) passed the same 26 checks as run T21, LVS (clean) and drc
among them. What failed is what ``signoff/pending`` lists for the top (the
copy's name is not covered by its rows): slack (setup only), electrical (the
pixel ports only), ``equiv`` and ``rtl`` (the 4 rewired lane scan pins) and
``record``. The project's scripts on it: ``so-scan`` and ``so-tm2`` pass,
``so-figures`` passes (IR drop 0.15% at the top, 0.18% across both levels;
29,519 top cells after layout, 98,531 in all), ``so-clock-slew`` is N/A,
and ``so-flat`` fails on setup -0.131 ns (func, slow) and hold -0.016 and
-0.017 ns at fast, from lane 3's ``code_data`` outputs into the top's link
registers, which the top's sign-off on the lane's timing views passes.

The three setup misses end at the bank write data registers. The worst
starts at ``u_merger/crc_restart_q`` and crosses the CRC
(``u_merger/u_crc/_2223_``, an ``sg13g2_xnor2_1`` with 76.5 fF and 1.0 ns of
slew at slow), and the repair could not rebuffer that driver on the routed
top (RSZ-0075, ``makeBufferedNet failed``); the kit has no larger XNOR.

Run T22: pixel port buffers, lane-first chains and an honest repair estimate
-----------------------------------------------------------------------------

Run T22 rebuilds the top from the floorplan with three changes, each from a
report of runs T21 and T21b.

*Pixel port buffers.* The 40 pixel ports had no buffer (``electrical``,
``port_buffers``). The two rows between the lanes and the north edge now hold
one buffer per port, fixed under its pin. The power grid that stopped there
before (PDN-0179) was a trimming problem: pdngen cuts each TopMetal1 strap at
its last TopMetal2 via, which lies below the band, and the lanes'
obstructions split the straps over the band from their lower parts. The
straps are now laid with ``-extend_to_boundary``, so the straps in the
channels between the lanes reach the band and join its rails to the strip's
grid. pdngen still reports a strip of TopMetal1 without VSS over the band
(PDN-0178), which is no longer an error (``pdn::allow_repair_channels 1``);
``check_power_grid`` finds every shape of both nets joined. A trial floorplan
(``build/band3``) gave the band's VDD rail 91 via stacks to the straps, its
upper VSS rail 91 and its lower VSS rail 3, one in each channel. The VSS
straps over the band reach no TopMetal2, so both VSS rails draw from the
channels.

The band needed three further fixes that the trials showed:

* A placement blockage over the band, made with the floorplan, made the
  global placer diverge (GPL-0305): it counts every blockage into each
  region's fixed area, which drove the drain region's free area below zero.
  The blockage is now made after global placement.
* A buffer fixed on a blocked site fails the legalizer's row check
  (DPL-0004), so the blockage leaves a window 5 um wider than each lane's
  pixel pins.
* pdngen makes a supply pin of every TopMetal1 strap that reaches the die's
  edge, which the placed-top check caught (supply pins must be on
  TopMetal2). Those pin shapes are dropped after pdngen (364 of them).

*Lane-first scan chains.* The tool rows for ``equiv`` and ``rtl`` came from
the chain order, not from the command: the top's chains fed ``u_lane0``'s
``scan_in`` pins from the top's last flops, where the RTL feeds them from the
ports. Each chain now runs from its port through the four lanes and then
through the top's flops to ``scan_out``, so only the ``scan_out`` ports gain
a driver. On T22's placed top both checks pass (``signoff run --only
equiv,rtl``, ``build/signoff/t22-place-equiv``): ``rtl`` with 53 of 14,169
compare points on 20,000 random cycles rather than a proof, the bank write
data among them.

*Repair over a placement estimate.* A repair round drops the extracted
parasitics of every net it changes. Without an estimate loaded those nets
had no wire at all, so T21b's second round read +0.029 ns in the session
where the extraction after it read -0.131 ns. With ``estimate_parasitics
-placement`` before ``read_spef``, the changed nets get the fitted per-layer
figures. The same second round on T21b's input, run again this way
(``build/estx``, 4 threads), read +0.023 ns in the session and -0.011 ns
setup, -0.001 ns hold after extraction at sign-off's scaling. The round's
margins are now 0.05 ns for setup and hold.
