========================
Menard-CMP specification
========================

Menard-CMP compresses the count frames of a 128 x 128 pixel counting detector
without loss. It sits on the readout chip between the end-of-column logic and
the serializer, and it is built in IHP SG13G2 for a core clock of 117.6 MHz.

The pixel matrix is split into four groups of 32 columns. Each group feeds a
copy of the lane partition ``menard_lane``, which codes the 4,096 pixels
of the group in each frame with a context-adaptive binary arithmetic coder.
The four lanes are placed in one row under their column groups and run
independently of each other. The top level ``menard_top`` holds the AHB-Lite
register file, the frame sequencer and a merger. The merger packs the four
code streams into packets protected by a CRC-32 and writes them into a
1,024-word buffer, which drains to the serializer one 32-bit word a cycle.

Pixel counts enter each lane from the north on a valid/ready port, one pixel
a cycle. For each pixel the lane forms a context from its ring around the
beam centre, its left and above neighbours and the same pixel in the previous
frame. It then codes a zero flag and, for a nonzero count, a greater-than-one
flag and a bypass suffix. The resulting 32-bit code words leave the lane at
its south edge and travel along the strip below the lanes to the merger at the
centre of the die. The packets leave the top at the centre of its south edge.

The ports, the register map and the packet format are given in the interface
specification (Menard-CMP interface). This document gives the function, the
pipeline, the budgets and the physical design.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Top
     - ``menard_top``
     - one
     - ``signoff/menard_top.toml`` with ``design.json``
   * - Lane partition
     - ``menard_lane``
     - ``u_lane0`` to ``u_lane3``, west to east
     - ``signoff/menard_lane.toml`` with ``designs/menard_lane.json``

The lane is hardened once and placed four times. Its number comes from
the ``lane_id`` pins, which the top ties to 0 to 3.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Logic in the domain
   * - ``core_clk``
     - 8.5 ns (117.6 MHz)
     - 40 ns
     - lanes, register file, sequencer, merger, buffer, drain
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns
     - AHB-Lite slave, its side of the bridge, ``irq`` synchronizer

There are two modes. In ``func`` both clocks run at their functional
periods. In ``shift`` (scan shift at 25 MHz) ``scan_en`` and ``test_mode`` are
both 1. Scan capture is timed with the functional constraints.

Both modes use a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold,
and 5% OCV derates. Setup and hold are closed at ``slow_1p08V_125C`` with
maximum RC and at ``fast_1p32V_m40C`` with minimum RC, and timing is reported
at ``typ_1p20V_25C``.

Resets
======

There are two resets, ``core_rst_n`` for the core domain and ``hresetn`` for
the AHB domain. Both are active low and asserted asynchronously. Each level
releases them synchronously through a two-flop reset synchronizer
(``menard_reset_sync``) at its pin. The lanes therefore synchronize
``core_rst_n`` themselves, and no reset recovery path crosses the strip. Note
that a lane and the top can leave reset one ``core_clk`` cycle apart. This is
harmless because nothing moves until an acquisition is started. In scan shift,
``test_mode`` holds the synchronized resets inactive.

A reset of the core domain alone (``core_rst_n``) returns the lanes, the
merger, the buffer, the register file and the sequencer to their reset state.
The registers then read their reset values, a running acquisition ends without
a DONE interrupt, and the words in the buffer are discarded. The AHB side
keeps running. It sees the core reset through a two-flop synchronizer, and
while it sees it, it answers all transfers with ERROR and sends nothing
across.

A reset of the AHB domain alone (``hresetn``) resets the AHB slave, the AHB
side of the bridge and the ``irq`` synchronizer. The core domain keeps
running, so the registers keep their values and an acquisition goes on. The
core side sees ``hresetn`` through a two-flop synchronizer and drops a request
that it has not yet served.

A transfer cut by a reset of either domain is either completed exactly once or
answered with ERROR. It is never replayed. Each domain clears its side of the
bridge synchronously, on its clock, when its synchronizer shows the other
reset. An asynchronous clear would be simpler, but it would change flops that
feed running logic at any point of the clock cycle (for example the write
enable of a 24-bit radius register inside its setup window). Both clocks must
therefore run while either reset is asserted.

No port accepts a transfer while the logic behind it is in reset. The values
seen at the ports during each reset are listed in the interface
specification.

Minimum reset length
--------------------

Each reset must stay asserted for at least 80 ns, which is four ``hclk``
periods and 9.4 ``core_clk`` periods. The longest sequence that a reset must
complete is the AHB side noticing a core reset:

#. Allowing the first sampling edge to miss it, the reset is sure to be in
   the first synchronizer flop within two ``hclk`` periods.
#. The second synchronizer flop takes it one period later.
#. The synchronous clear of the AHB side of the bridge takes one more period,
   after which the request line is low.

This takes four ``hclk`` periods (80 ns). The request is then low before the
core can leave reset, so the core does not serve a request that the AHB side
has abandoned. The same sequence in the other direction takes four
``core_clk`` periods (34 ns), after which the acknowledge is low before the
AHB side leaves reset. The flops of each level are cleared asynchronously, and
the two cycles that a reset synchronizer needs for the release come after the
pin is released, so neither adds to the minimum.

Lane function and bitstream
===========================

This section defines the code bit for bit. The Python model in ``model/``
implements it, and the testbenches compare against the model.

Pixels and frames
-----------------

A lane frame is 4,096 pixels in raster order of the column group. Pixel index
``p`` runs from 0 to 4095, with row ``y = p >> 5`` and column ``c = p & 31``.
The global column is ``x = 32*lane_id + c``. The lane counts accepted pixels
itself, so the pixel port carries no frame marker.

Frames are numbered from 0 at the start of an acquisition. Frame ``n`` is a
key frame when ``n`` is 0, or when the key interval ``K`` is not 0 and ``n mod
K`` is 0. ``K`` is 16 bits wide.

Ring
----

The beam centre ``(cx, cy)`` is given in 1/16 pixel as two 12-bit unsigned
values. The lane forms ``dx = 16*x - cx`` and ``dy = 16*y - cy`` (signed,
13 bits) and ``d2 = dx*dx + dy*dy`` as a 25-bit unsigned value. A centre far
outside the matrix (``cx = cy = 4095``) gives up to 33,538,050, so ``d2`` is
never cut to 24 bits. The ring is
the number of the eleven squared radii ``radius_sq[0..10]`` (24 bits unsigned
each) for which ``d2 >= radius_sq[i]``. The ring is thus 0 to 11 for any
programming, and ascending radii give the usual concentric rings. With all
registers at their reset value of 0, all pixels are in ring 11.

Context
-------

The context of a pixel combines three values:

* ``left`` is the count at ``(y, c-1)`` of the current frame, and 0 when ``c``
  is 0. Lanes do not share their edge columns.
* ``above`` is the count at ``(y-1, c)`` of the current frame, and 0 when
  ``y`` is 0.
* ``prev`` is the count at ``(y, c)`` in the previous frame of this lane, read
  from the previous-frame store. It is taken as 0 in a key frame.

The previous-frame class is ``min(prev, 3)`` in the released post-ECO lane
(192 contexts) and ``min(prev, 2)`` in the pre-ECO design (144 contexts). The
neighbour class is ``min(3, min(left, 2) + min(above, 2))``. The context index
``ctx`` is ``16*ring + 4*prev_class + neighbour_class``, which is the bit field
``{ring[3:0], prev_class[1:0], neighbour_class[1:0]}``. The contexts that are
used all lie below index 192.

The previous-frame store holds 512 words of 64 bits. The count of pixel ``p``
is in bits ``8*(p&7)+7`` down to ``8*(p&7)`` of word ``p >> 3``. Each frame,
key frames included, writes its counts to the store.

Binarization
------------

A pixel is coded as up to three parts:

#. The zero flag ``z = (count != 0)`` is coded in context ``ctx`` of the zero
   table.
#. If the count is not 0, the greater-than-one flag ``g = (count >= 2)`` is
   coded in context ``ctx`` of the greater-than-one table, in the next cycle.
#. If the count is 2 or more, ``count - 2`` follows as an order-0 Exp-Golomb
   code in bypass bins, in the same cycle as ``g``. With ``v = count - 1``
   (1 to 254), this is ``v`` written MSB first in
   ``k = 2*floor(log2(v)) + 1`` bits, that is ``(k - 1)/2`` zeros followed by
   the binary value of ``v``.

A zero pixel therefore takes one bin cycle and a nonzero pixel two.

Probability estimate and LPS range
----------------------------------

The estimate follows ITU-T H.266, clause 9.3.4.3.2, with the two adaptation
shifts fixed at 4 and 7. Each table entry holds a fast estimate ``p0``
(10 bits) and a slow estimate ``p1`` (14 bits). An entry whose valid bit is
clear reads as ``p0 = 512`` and ``p1 = 8192``.

For a coding range ``R`` (9 bits, 256 to 510) the coder derives:

* ``pState = p1 + 16*p0`` (15 bits) and ``mps = pState >> 14``,
* ``q = R >> 5`` (8 to 15),
* ``lpsp = (mps ? 32767 - pState : pState) >> 9`` (0 to 31),
* ``rLPS = ((q * lpsp) >> 1) + 4``.

After a bin ``b`` is coded, the entry is updated to
``p0 = p0 - (p0 >> 4) + ((1023*b) >> 4)`` and
``p1 = p1 - (p1 >> 7) + ((16383*b) >> 7)``, written back, and its valid bit is
set.

Encoder
-------

Each frame is one arithmetic codeword. At the start of a frame the range is
``R = 510`` and the 10-bit low register is ``L = 0``. The code of the frame is
a bit string ``S``. Appending ``n`` bits with a possible carry means
``S = S * 2^n + out`` with ``out < 2^(n+1)``, where the top bit of ``out``, if
set, is a carry into the bits already written.

A context-coded bin ``b`` with ``mps`` and ``rLPS`` is coded as follows:

#. ``Rm = R - rLPS``. If ``b == mps``, then ``R1 = Rm`` and ``add = 0``.
   Otherwise ``R1 = rLPS`` and ``add = Rm``.
#. ``s`` is the number of left shifts (0 to 6) that bring ``R1`` into 256 to
   511. Then ``X = (L + add) << s`` and ``R = R1 << s``.
#. A bypass suffix of ``k`` bits with value ``v`` in the same cycle gives
   ``X = (X << k) + v*R``, with the range after renormalization. Without a
   suffix, ``k`` is 0.
#. With ``n = s + k``, the coder appends ``out = X >> 10`` as ``n`` bits with
   carry and keeps ``L = X & 1023``.

A cycle appends at most 6 + 15 = 21 bits.

Flush, padding and words
------------------------

After the last bin of pixel 4095 the coder appends ``L`` as 10 bits, then
zero bits until the length of ``S`` is a multiple of 32. The string is split
into 32-bit words with the first bit of ``S`` in bit 31 of the first word.
``code_last`` marks the final word of the frame. ``S`` does not overflow its
length, and the model asserts this for each frame it codes.

Because a carry can still reach a completed word, the packer holds the most
recent complete word until no carry can reach it. The words of all ones that
follow it are only counted, since a carry turns each of them into zeros. At
21 bits a cycle at most one word completes in a cycle.

Key frames and valid bits
-------------------------

Probabilities carry over from frame to frame. In a key frame the
previous-frame class is 0 for all pixels, and both tables start from their
initial estimate. Each table has a separate array of 256 valid bits, one per
context index, set by the write-back of that table and forwarded with its
data. A key frame clears both arrays in one cycle before its first bin, so no
SRAM initialization loop is needed (256 writes would not fit the frame
budget).

The first pixel of a key frame waits before the context fetch until the last
write-back of the previous frame has landed, and nothing is forwarded across
that boundary. A frame that is not a key frame costs only its flush cycle at
the boundary, and a key frame a few cycles more.

Decoder
-------

The model decodes with the inverse steps. It starts with ``D`` set to the
first 10 bits of ``S`` and ``R = 510``. For a context-coded bin it derives
``rLPS`` and ``Rm = R - rLPS`` as the encoder does. If ``D >= Rm`` the bin is
``!mps``, ``D`` is reduced by ``Rm`` and ``R = rLPS``. Otherwise the bin is
``mps`` and ``R = Rm``. While ``R < 256`` it doubles ``R`` and sets
``D = 2*D + next bit``. For a bypass bit it sets ``D = 2*D + next bit``, and
if ``D >= R`` the bit is 1 and ``D`` is reduced by ``R``, else the bit is 0.

Lane pipeline
=============

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Stage
     - Unit
     - Work in the cycle
   * - I
     - input register
     - ``pix_data`` and ``pix_valid`` are registered at the pin. ``pix_ready``
       comes from a flop.
   * - R1, R2
     - radial-ring unit
     - ``d2`` from the global column, the row and the beam centre, then the
       eleven comparisons that give the ring.
   * - P
     - previous-frame store
     - One read of the 512 x 64 single-port SRAM per word of eight counts,
       one word ahead of use. The counts of the current frame are collected
       into a write word and written once per word. The read data are
       captured in flops at the SRAM pins.
   * - C
     - context former
     - Previous-frame class, neighbour class from the left count and a
       32-entry line buffer of 2-bit classes for the row above, context index.
   * - F1, F2
     - context fetch
     - Both 256 x 32 two-port tables are read on port B at the context index.
       The read data are captured in flops at the pins.
   * - U
     - probability stage (loop 1)
     - Update of the bin just coded, same-context forwarding, valid-bit
       select, and the ``mps`` and ``lpsp`` of the next bin. The update is
       written back on port A one cycle later.
   * - A
     - range stage (loop 2)
     - ``q * lpsp`` product, LPS range, subtraction, MPS/LPS select and
       renormalization shift.
   * - L
     - low register and bypass
     - Low update with carry, and the bypass suffix coded in the cycle of the
       greater-than-one bin.
   * - K
     - packer
     - Bits into 32-bit words, carry resolution, ``code_last``.

The two coder loops, U and A, are each closed in one cycle. Both sit between
the two table SRAMs, beside their pins. The reduced 4 x 6 bit product of the
LPS range keeps loop 2 free of a wide multiplier.

The tables are written on port A and read on port B. The SRAM returns the old
data when one address is read and written in the same cycle, so any update
that a read issued earlier cannot have seen is forwarded into stage U. This
includes a read and a write of one context in one cycle.

The front end, from I to C, is elastic with valid/ready between its stages.
The pixel port stalls for one cycle for each nonzero pixel, up to 15 cycles
after the pixel is accepted, as the elastic front end fills. It also stalls
for the wait at a frame boundary and for back-pressure from the code port.

Throughput
==========

At 25% occupancy a lane codes 4,096 zero flags and 1,024 greater-than-one
flags, which is 5,120 bins. A frame at 25% occupancy of the pixels of the lane
must take at most 5,200 ``core_clk`` cycles, which leaves 80 cycles for the
frame start, the pipeline drain, the key-frame wait and the flush. The figure
is measured from the acceptance of a frame's first pixel to the acceptance of
the next frame's first pixel on one lane, in steady state, with all pixel
sources valid and the serializer always ready. At 117.6 MHz, 5,200 cycles give
22,600 frames a second.

The limit applies to each lane at 25% of its pixels. A frame whose hits
gather under the beam loads the middle lanes more. A centred disk of 4,096
pixels puts 1,958 nonzero pixels into each of lanes 1 and 2, which need about
6,070 cycles a frame, while lanes 0 and 3 need about 4,200. The 6,070 cycles
are a figure to report, not a limit, and the disk runs of both testbenches
report it. Columns cannot be shared between lanes
under this floorplan, so the design does not balance this load.

Averages do not bound the merger. A band of rows lit in all four lanes with
counts of 129 or more gives each count a 15-bit suffix, about 16 bits for two
bin cycles, so each lane produces 0.25 payload words a cycle for about 2,048
cycles. The merger therefore writes up to two words a cycle into the buffer,
and the drain reads one. The buffer takes the excess.

A lane is served when its FIFO holds ``h = FIFO_DEPTH/2`` words, so in such a
band a packet carries about ``h`` payload words plus its header and CRC. The
buffer then receives ``(h + 2)/h`` words a cycle and gains ``2/h`` words a
cycle over the drain:

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Payload words a packet
     - Buffer writes a cycle
     - Excess over one band (2,048 cycles)
     - Excess over two adjoining bands (4,096 cycles)
   * - 4
     - 2
     - 2.0
     - 2,048 words
     - 4,096 words
   * - 8
     - 4
     - 1.5
     - 1,024 words
     - 2,048 words
   * - 12
     - 6
     - 1.33
     - 683 words
     - 1,365 words
   * - 14
     - 7
     - 1.29
     - 585 words
     - 1,170 words
   * - 16
     - 8
     - 1.25
     - 512 words
     - 1,024 words

A single band (rows 48 to 79) fits the 1,024-word buffer at a depth of 8 or
more, at 8 only just. Two adjoining bands, the last 32 rows of one frame and
the first 32 rows of the next, overflow it at a depth of 8. The lanes are then
slowed to the drain rate, and by estimate the second frame takes about 5,500
cycles, which breaks the limit. A depth of 4 fills the merger's two writes a
cycle and overflows the buffer even in a single band. At a depth of 16 the
excess just equals the buffer, so the margin rests on the payload rate
staying below 0.25 words a cycle.

A key frame restarts the probability estimates of both tables, so the same
band costs more code bits when it is coded as a key frame, and the buffer's
excess grows. ``FIFO_DEPTH`` (4 to 16) is therefore chosen from the
``litband`` run of the top testbench, which codes the adjoining pair with
KEY_INTERVAL 0, 1 and 2, as the smallest depth at which that run passes. It
is 14. Without key frames the second frame of the pair took 5,442 cycles at a
depth of 8, 5,269 at 10 and 5,141 at 12. As a key frame it took 5,224 at 12,
5,214 at 13 and 5,130 at 14. The buffer does fill at 14 (1,170 excess words),
but the stall is shared by the two frames of the pair and both stay under the
limit. The run record *Merger FIFO depth* under ``runs/`` has the figures.

Frames denser than 25% slow the lanes through back-pressure, and no data is
lost.

Top units
=========

AHB-Lite slave and bridge
-------------------------

The AHB-Lite slave runs on ``hclk``. All registers live in the ``core_clk``
domain, so each mapped access crosses a request/acknowledge bridge and holds
``hreadyout`` low until the bridge answers. The handshake is four-phase, with
a two-flop synchronizer (``menard_sync``) in each direction. The AHB side
raises a request only while its synchronized acknowledge is low. After its
own reset, each side ignores the other until it has seen it low. The write
data and address are held stable from the request to the acknowledge, and the
read data from the acknowledge until the request falls, so no multi-bit value
is sampled while it changes. Accesses with a wrong size or alignment are
answered on the AHB side without crossing.

Register file
-------------

The register file holds the control and status registers, the frame count,
the key interval, the beam centre, the eleven squared radii, the interrupt
enable and status, and the lane and buffer status. Lane configuration (beam
centre, radii and key interval) and the frame count can be written only while
no acquisition is in progress. A write during an acquisition gets ERROR and
changes nothing, so all lanes code a whole acquisition with one
configuration.

Configuration bus
-----------------

The register file sends each accepted configuration write to all lanes in the
following cycle on ``cfg_valid``, ``cfg_addr`` and ``cfg_data``. The bus is
registered at both ends and carries one write per cycle. The lanes ignore
addresses that they do not use.

Frame sequencer
---------------

The sequencer starts and stops acquisitions. The lanes count their pixels
and frames themselves, so a slow lane does not stall the others.

On START, with the sequencer idle, it sends ``ctl_start`` to all lanes and
sets the frame limit from FRAME_COUNT (no limit when it is 0). The merger's
frame numbers restart at 0. A lane accepts the first pixel of a frame only
when ``ctl_hold`` is 0 and its frame count has not reached the limit.

Because the lanes run at different speeds, a plain stop would leave them on
different frames, and the next acquisition would join columns of different
exposures. STOP therefore works as follows:

#. The sequencer raises ``ctl_hold``. Each lane stops at its next frame
   boundary and reports ``sts_held``. A lane can still accept the first
   pixel of a frame up to six ``core_clk`` cycles after the register file
   takes the STOP write.
#. When all four lanes report ``sts_held``, with a wait that covers the strip
   latency so that no value from before the hold is used, it reads the four
   ``sts_frames``.
#. It sets the limit to the highest of the four counts, enables it and
   releases ``ctl_hold``. The lanes then finish the highest frame that any
   lane has started, and all lanes end on the same source frame.
#. The acquisition ends when the last frame of each lane is complete in the
   buffer, that is when the count of frames with their last word in the
   buffer equals the limit for all four lanes.

The sequencer then returns to idle and sets the DONE interrupt. An
acquisition with a nonzero FRAME_COUNT ends by the same rule without a STOP.
Frame numbers are 16 bits and wrap, and all comparisons use the 16-bit
difference, taking the lanes to be within 32,767 frames of each other.

Merger
------

Each lane has a flop FIFO at the merger, beside the arbiter at the centre of
the strip, fed by a registered pipeline from the lane's code pins. The
arbiter reads the counts of the FIFOs directly, so no status crosses the
strip and a grant does not use old counts.

A lane's ``code_valid`` is not a handshake. The lane samples ``code_ready``
into a flop and can send one more word after it first samples it low (the
credit rule of the interface specification). The top places ``P`` pipeline
flops on the strip in each direction between a lane and its FIFO, and it has
one in each direction for each lane (``P = 1``). The loop from the FIFO's
decision back to the FIFO then holds ``2P + 4`` flops: the top's ready flop,
``P`` ready stages, the lane's ready flop, the lane's output flop, ``P`` data
stages and the top's capture flop. The FIFO keeps ``code_ready`` high while
the words it holds plus the word in its capture flop are fewer than
``FIFO_DEPTH``. Each other flop of the loop can still deliver one word after
the decision, so each FIFO has ``2P + 3`` skid entries (5 for ``P = 1``)
beyond ``FIFO_DEPTH``, each of 33 bits (``{last, data}``). No word is lost,
and a FIFO that receives words always reaches the grant threshold below.

The round-robin arbiter serves lanes whose FIFO holds at least
``FIFO_DEPTH/2`` words or a last word. On a grant, the packet takes the words
from the head up to and including the first last word, or all words present if
there is no last word. It writes a header, the payload and a CRC-32 (IEEE
802.3 polynomial) over header and payload, and it prepares the next packet
while the current one streams. It writes up to two words a cycle into the
buffer, and the CRC advances by up to 64 bits a cycle to match. The key-frame
flag of the header comes from the frame number that the merger keeps per lane
and the key interval, by the rule of the section on frames. The header and CRC
formats are given in the interface specification.

Buffer and drain
----------------

The buffer is 1,024 x 32 in two 512 x 32 two-port SRAMs, with even word
addresses in bank 0 and odd ones in bank 1. Two consecutive words are written
in one cycle on port A, and one word is read a cycle on port B. The buffer is
circular, and a word is counted as present only from the cycle after its
write, so a read does not meet a write of the same address. Read data are
captured at the SRAM pins and pass through a skid buffer to ``out_data``.
Words leave in the order in which they were written.

Requests that meet on one resource
==================================

The table gives the outcome where two requests can meet on one address or
resource inside the design. The cases seen at the ports and registers are
listed in the interface specification, section Requests that meet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Read and write of one context in one table in one cycle
     - The SRAM returns the old entry. The write data are forwarded into
       stage U, so the bin uses the new entry.
   * - Context read of the first pixel of a key frame and a pending
       write-back of the previous frame
     - The read waits until the write-back has landed. Nothing is forwarded
       across the boundary, and the cleared valid bits give the initial
       estimate.
   * - Read and write of the previous-frame store in one cycle
     - The store is single-ported and serves one access a cycle. Within a
       frame the read of a word always comes before the write of that word,
       so the order of other accesses is free.
   * - Two or more lanes eligible for a grant in one cycle
     - Round robin. The grant goes to the first eligible lane after the one
       granted last, in the order 0, 1, 2, 3. Packets of one lane keep their
       order, and the interleaving between lanes is otherwise free.
   * - Merger write and a full buffer
     - The merger waits with the packet in progress. Its FIFOs fill, the
       lanes stop on ``code_ready`` and the pixel ports stall. Nothing is
       dropped.
   * - Buffer write and drain read in one cycle
     - Both proceed. A word is read no earlier than the cycle after its
       write.

Memories
========

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Count
     - Macro
     - Size (µm)
     - Clock to output at ``slow_1p08V_125C``
   * - Lane
     - previous-frame store
     - 1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.5 x 191.3
     - 6.4 to 6.6 ns
   * - Lane
     - zero and greater-than-one tables
     - 2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.8 x 137.0
     - 5.3 to 5.4 ns
   * - Top
     - buffer banks
     - 2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8
     - 6.6 to 6.7 ns

There are 14 SRAMs in all, 3 in each lane and 2 in the top. Each sits behind a
wrapper module (``menard_sram_prev``, ``menard_sram_table`` and
``menard_sram_buffer``). ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST
ports are tied off. The signal pins are on Metal2 along one long edge (the
south edge in R0), and the macros block Metal1 to Metal4.

Read data arrive less than 1.6 ns before the end of an 8.5 ns cycle, so each
SRAM output goes straight into a flop beside its pin. Input hold at the slow
corner is 0.85 ns for the address and 1.05 ns for the data, so the SRAM clock
pins are fed about 0.5 ns ahead of the flops around them, which also helps the
read path.

The kit has no SRAM Liberty at ``fast_1p32V_m40C``. The fast corner therefore
reads the SRAMs' ``fast_1p32V_m55C`` view with the standard cells at
``fast_1p32V_m40C``, and the fast-corner timing run lists the SRAM views it
read. The slow and typical corners use the SRAM views of the same name.

Floorplan and clocking
======================

Outline
-------

The die is a strip about 8:1, as wide as the pixel matrix, between the column
periphery to the north and the serializer to the south. Neither long edge
moves. The lanes sit in one row along the north edge, each under its column
group, with channels of 30 µm between them. A strip along the south edge holds
the top logic and the buffer.

The figures below are an estimate made before the first synthesis. They are
recomputed from the synthesized area, and the outline joins the
specification's limits at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Lane standard cells after scan insertion
     - 260,000 µm²
   * - Free area at 52% utilization (cell area over the core less macros and
       halos)
     - 500,000 µm²
   * - Lane macros (784.5 x 191.3 + 2 x 702.8 x 137.0)
     - 342,600 µm²
   * - Lane halos
     - 35,000 µm²
   * - Lane area, sum of the three rows above
     - 880,000 µm²
   * - Die, 8:1 with a 300 µm strip
     - 6,750 x 845 µm (5.7 mm²)
   * - Lane, 1,687.5 µm of column pitch less a 30 µm channel
     - 1,660 x 530 µm
   * - Matrix column pitch (6,750 µm over 128 columns)
     - 52.7 µm

The lane height holds the previous-frame store (191.3 µm), a logic band of
about 170 µm and a table (137.0 µm), with their halos, in about 522 µm of the
530 µm. The die height is the 530 µm lane row, the 300 µm strip and about
15 µm of margin.

The RTL is frozen at commit 79df7f9. From that commit on, an RTL change needs
a reason from a report, a review or a failing test. The frozen synthesis gives
the outline below, which joins the limits. The lane's scan netlist fills 51.8%
of the area outside its macros and halos (``make so-figures``).

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
   * - Lane ``menard_lane``
     - 1,643.04 µm
     - 521.64 µm
     - 857,075 µm²
   * - Die ``menard_top`` (four lanes, three 29.76 µm channels, a 302.40 µm
       strip and the margins)
     - 6,681.60 µm
     - 846.72 µm
     - 5.657 mm²

Placement
---------

In the lane, the previous-frame SRAM lies against the north edge, centred, in
R0 so that its pins face south. The pixel pins are on the north edge beside
it. A logic band of about 170 µm below it holds the ring unit, the context
former and the configuration registers. The zero table and the
greater-than-one table lie against the south edge at the west and east
corners, mirrored (MX) so that their pins face north. The context fetch, both
coder loops and the packer sit in the band above the gap between the two
tables, and all other lane pins are on the south edge in that gap.

In the top, the two buffer SRAMs lie against the south edge at the centre,
mirrored (MX) so that their pins face north, with the ``out_*``, ``core_clk``
and ``core_rst_n`` pins in the gap between them. The lane FIFOs, the arbiter,
the CRC and the buffer control sit near the centre. The sequencer sits beside
the merger, whose frame counts it reads. The AHB slave, the bridge and the
register file are at the west end. Every signal that crosses the strip is
registered at both ends, and the configuration and control lines carry
pipeline flops along the strip where one cycle does not reach a lane.

The 11.34 µm between the lanes and the north edge hold one row of the top,
0.84 µm above the lanes so that its lower rail stays clear of their Metal1
obstruction. Each pixel port has one buffer there, fixed under its pin,
between the pin and the lane's pin; no other cell stands in this row. The top's TopMetal1
straps reach over them to the core's north edge, and the straps in the
channels between the lanes carry both supplies down to the strip's grid.

Pins
----

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Count
   * - Top
     - north, above each lane
     - ``pix_data``, ``pix_valid``, ``pix_ready`` of the lane below
     - 4 x 10
   * - Top
     - south, centre
     - ``out_data``, ``out_valid``, ``out_ready``, ``core_clk``,
       ``core_rst_n``
     - 36
   * - Top
     - west, within the strip
     - AHB-Lite and ``irq``, ``hclk``, ``hresetn``, scan and ``test_mode``
     - 101
   * - Lane
     - north, beside the previous-frame SRAM
     - ``pix_data``, ``pix_valid``, ``pix_ready``
     - 10
   * - Lane
     - south, in the gap between the tables
     - code, configuration, control, status, ``lane_id``, clock, reset, scan
     - 115

The south gap of a lane is about 250 µm wide before halos, so its 115 pins
fit at a pitch of about 2 µm. The east edge of the top has no pins.

Lane port budgets
-----------------

Every lane port is registered inside the lane, at its pin, and every lane
output comes straight from a flop. The lane needs only a short path from its
pin to the flop, so the top gets more than half of the cycle for the strip.
The budgets below count from the mean clock arrival at each level's
registers. The top's clock tree delays its strip flops to match the lanes'
insertion delay, so the shares of the two levels add up to one period. The
0.25 ns setup uncertainty is taken from the lane's share.
``signoff/menard_lane.toml`` carries these budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 24 19 19

   * - Lane ports
     - Mode
     - Budget at the lane pin
     - Lane's share
     - Top's share
   * - ``pix_data``, ``pix_valid``
     - func
     - arrive at most 4.0 ns after the clock
     - 4.5 ns from pin to flop
     - 3.4 ns outside the top, 0.6 ns for the top's port buffer and route
   * - ``pix_ready``
     - func
     - valid 4.0 ns before the next edge
     - 4.5 ns from clock to pin
     - 0.6 ns in the top, 3.4 ns outside
   * - ``code_ready``, ``cfg_*``, ``ctl_*``, ``lane_id``
     - func
     - arrive at most 4.5 ns after the clock
     - 4.0 ns from pin to flop
     - 4.5 ns from the top's flop to the lane pin
   * - ``code_data``, ``code_valid``, ``code_last``, ``sts_*``
     - func
     - valid 4.5 ns before the next edge
     - 4.0 ns from clock to pin
     - 4.5 ns from the lane pin to the top's flop, with its setup
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - func
     - 10 ns in and out
     - not timed as data
     - not timed as data
   * - every port
     - shift
     - arrive at most 25 ns after the clock, valid 25 ns before the next
       edge
     - 15 ns
     - 10 ns between the scan pins of adjacent lanes
   * - every port, hold
     - both
     - earliest change 0.0 ns after the clock
     - hold met inside the lane
     - none

In ``func`` the reset is asynchronous and synchronized inside the lane, and
the scan and test pins are constant, so their 10 ns is the same loose budget
as at the scan ports of the top. In ``shift`` the scan chains run from lane to
lane without a top flop between them. A lane's ``scan_out`` is valid 15 ns
after the clock and the next lane's ``scan_in`` may arrive up to 25 ns after
it, which leaves 10 ns for the route of about 1.7 mm between them.

A strip output of a lane must reach the first flop of the top within 4.5 ns
of the lane pin, so a lane output flop plus the strip route fits in 8.5 ns.
The longest strip route, from the south gap of lane 0 or lane 3 to the
merger, is about 2.5 mm. The top has one pipeline flop in each direction on
each lane's code path, which halves the longest segment to about 1.3 mm.
Whether a segment fits 4.5 ns is an estimate until the top is first placed.
A further flop in each direction would add two skid entries to the merger's
FIFO.

Power grid
----------

The lane grid has Metal1 rails, Metal5 stripes and TopMetal1 straps. The
Metal5 stripes cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``) and connect to them, and the TopMetal1 straps are the lane's
supply pins. The top adds TopMetal2 straps over the whole die, joined to the
lanes' TopMetal1 straps, and Metal5 and TopMetal1 of its own in the strip.

Any TopMetal2 line wider than 5 µm keeps 5 µm from a parallel neighbour where
the two run side by side for more than 50 µm (the kit's rule TM2.bR). This
applies to straps and rings alike, and it is measured on the final layout.

The static IR drop is at most 3% per rail over both levels, because the drops
of the two levels add. It is shared as 1.5% in the lane and 1.5% in the top,
and each level is checked against its share.

Clock
-----

``core_clk`` enters at the centre of the south edge. A balanced trunk along
the strip feeds the four lane clock pins in the south gaps of the lanes and
the clusters of the top, with the flops of the top delayed to match the
insertion delay of the lanes. Inside each level the SRAM clock pins are fed
about 0.5 ns ahead of the flops around them. ``hclk`` enters at the west edge
and stays in the west end of the strip.

Scan and clock gating
=====================

All flops are scan flops. Clock gates are ``sg13g2_slgcp_1`` cells behind
``menard_clock_gate``, one per group of pipeline stages, and ``scan_en``
opens them in ``shift`` through their test enable. Chains never mix clocks,
and no chain ends on the first flop of a synchronizer. In ``shift``,
``test_mode`` holds both resets inactive.

A lane has four ``core_clk`` chains. Top chain ``i`` (0 to 3) runs from
``scan_in[i]`` through chain ``i`` of ``u_lane0`` to ``u_lane3`` and then
through the ``core_clk`` flops of the top to ``scan_out[i]``. The lanes come
first so that their scan pins stay wired as the RTL wires them, and only the
``scan_out`` ports gain a driver in the layout. Chain 4 holds the ``hclk``
flops.

ECO readiness
=============

The fourth previous-frame class (0, 1, 2 and 3 or more) is added as an ECO
on the signed-off lane database, which raises the contexts from 144 to 192.
The design is prepared for it. The store keeps 8-bit counts, the context
index has two bits for the class, the tables have 256 entries and both valid
arrays cover all 256 indexes. The highest index is 191. The ECO changes only
the class function from ``min(prev, 2)`` to ``min(prev, 3)`` in stage C,
outside both coder loops, and the outline, the pins and the macro placement
stay as they are. The integration notes give the cells that it changes.

Design rules
============

These rules hold for all parts of the design, including those not yet built:

* Each lane input is registered at the lane pin and each lane output comes
  from a flop. The pixel ports of the top connect straight to the lane pins.
* Every signal that crosses the strip is registered at both ends. A pipeline
  flop added on the code path is counted in the skid entries of its FIFO, and
  one added on a control path is counted in the sequencer's wait for
  ``sts_held``.
* Each SRAM output goes into a flop beside its pin, and the SRAM clocks are
  early. Hold buffers on SRAM inputs are allowed for in the placement density.
* SRAMs, clock gates and synchronizers are used only through the wrappers in
  ``rtl/``. Each crossing between the clocks uses ``menard_sync`` and is
  registered in its source domain.
* Each flop has an asynchronous active-low reset from its level's
  synchronized reset, unless it is pure data behind a valid bit.
* A reset of one domain does not clear the other domain asynchronously.
* TopMetal2 straps and rings keep the TM2.bR spacing.
* The ECO keeps the outline, the pins, the macro placement and the one-cycle
  loops.
