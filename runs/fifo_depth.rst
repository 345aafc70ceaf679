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
