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
