Merger FIFO depth
=================

The top testbench's ``litband`` run lights rows 48 to 79 of one frame in all
four lanes, then the last 32 rows of the next frame and the first 32 rows of
the one after, with counts of 129 to 255. Every frame has 25% occupancy, so
each must take at most 5,200 cycles. With ``FIFO_DEPTH`` at the planned 8 the
adjoining pair failed::

   BENCH FAIL: litband frame took 5442 cycles, limit 5200

At depth 8 a lane is served in packets of about four payload words, so a
packet of six words carries two words of header and CRC, and two adjoining
bands leave more excess in the buffer than its 1,024 words. The run was
repeated with the default of ``FIFO_DEPTH`` changed in a scratch copy, the
workload run alongside:

==========  =========================  ==============================
FIFO_DEPTH  Worst lit-band frame       Result
==========  =========================  ==============================
8           5,442 cycles               fails
10          5,269 cycles               fails
12          5,141 cycles               passes
14          5,127 cycles               passes
16          5,127 cycles               passes
==========  =========================  ==============================

The workload run gave ``frame_cycles`` 5,124 at every depth. ``FIFO_DEPTH``
is set to 12, the smallest even depth that the lit-band run allows, because
the rule is to come nearest the planned top size without going below what
the throughput run needs.

Key frames
----------

The run above coded the lit bands with KEY_INTERVAL 0, so frame 0 was its
only key frame and the adjoining pair was never coded as key frames. A key
frame restarts both tables' estimates, and the same band then costs more
code bits. The litband run now also codes rows 48 to 79, 96 to 127, 0 to 31
and 96 to 127 (counts 129 + (7 times the pixel index mod 127)) with a
centred ring programming at KEY_INTERVAL 1 and 2 (cases ``litband_key1``
and ``litband_key2``). At depth 12 it failed::

   BENCH FAIL: lit-band frames over the limit of 5200 cycles, litband_key1 frame 2 5224, litband_key2 frame 2 5213 (core cycle 65624, 557808250)

The run was repeated at commit 667da01 with the default of ``FIFO_DEPTH``
changed in a scratch copy. The figures are the second frame of the
adjoining pair, the worst lane:

==========  ===========  ===========  ===========  ===============
FIFO_DEPTH  K = 0        K = 1        K = 2        Result
==========  ===========  ===========  ===========  ===============
12          5,141        5,224        5,213        fails
13          5,137        5,214        5,201        fails
14          5,127        5,130        5,130        passes
16          5,127        5,130        5,130        passes
==========  ===========  ===========  ===========  ===============

The same frames were also coded with random centred ring programmings
(beam centre within 1.5 pixels of the matrix centre, eleven ascending
radii up to 92 pixels), written by the model's encoder into a scratch
case folder and run through the same bench:

========================  ==========  ===================  =================
Programmings              FIFO_DEPTH  Worst frame          Frames over 5,200
========================  ==========  ===================  =================
40 at K = 1, 40 at K = 2  12          5,236 cycles         47
40 at K = 1, 40 at K = 2  14          5,130 cycles         0
40 at K = 1, 40 at K = 2  16          5,130 cycles         0
20 at K = 3, 20 at K = 4  14          5,127 cycles         0
========================  ==========  ===================  =================

``FIFO_DEPTH`` is now 14, the smallest depth at which the litband run
passes. The workload run gives ``frame_cycles`` 5,124 at every depth
tried. Depths above 16 and other band positions were not tried.
