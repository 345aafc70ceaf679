====================
Menard-CMP interface
====================

Menard-CMP takes pixel counts on four 8-bit valid/ready ports, one for each
lane, and delivers CRC-protected packets on one 32-bit valid/ready port. It is
programmed and observed over AHB-Lite. Inside, the top ``menard_top``
connects the four copies of the lane partition ``menard_lane`` along the
strip. This document gives what you see at the ports of both levels and at the
registers. The function behind them is defined in the Menard-CMP
specification, and the rules there are not repeated here.

Top-level ports
===============

In the reset column, "not specified" means that the value carries no meaning
until the matching valid or response signal says so.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 48 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Value in reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 117.6 MHz
     -
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
     -
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``core_clk``
     -
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
     -
   * - ``pix_data``
     - in
     - 32
     - ``core_clk``
     - pixel count of lane ``i`` on bits ``8i+7`` to ``8i``
     -
   * - ``pix_valid``
     - in
     - 4
     - ``core_clk``
     - bit ``i``: count of lane ``i`` is valid
     -
   * - ``pix_ready``
     - out
     - 4
     - ``core_clk``
     - bit ``i``: lane ``i`` can accept a count
     - 0
   * - ``out_data``
     - out
     - 32
     - ``core_clk``
     - packet word
     - not specified
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - ``out_data`` holds a word
     - 0
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - the serializer can take a word
     -
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
     -
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
     -
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
     -
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
     -
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 2 (word) is accepted
     -
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
     -
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - bus ready, the previous transfer has ended
     -
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
     - not specified
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - this slave ends the data phase
     - 1
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR
     - 0
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
     - 0
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable, 0 in functional mode
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - holds the resets inactive, 0 in functional mode
     -
   * - ``scan_in``
     - in
     - 5
     - shift clocks
     - scan chain inputs, chains 0 to 3 on ``core_clk``, chain 4 on ``hclk``
     -
   * - ``scan_out``
     - out
     - 5
     - shift clocks
     - scan chain outputs
     - not specified

``FIFO_DEPTH`` is the only parameter of ``menard_top`` (default 14, range 4 to
16). It sets the depth of each lane's FIFO in the merger. A smaller depth
misses the limit of 5,200 cycles a frame in lit bands (specification, section
Throughput).

Lane ports
==========

Each lane input is registered at the pin, and each lane output comes from a
flop.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 12 46 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Value in reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
     -
   * - ``core_rst_n``
     - in
     - 1
     - async
     - asynchronous reset, active low, synchronized inside the lane
     -
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - scan shift enable, also the test enable of the clock gates
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - holds the resets inactive
     -
   * - ``scan_in``
     - in
     - 4
     - shift clocks
     - scan chain inputs
     -
   * - ``scan_out``
     - out
     - 4
     - shift clocks
     - scan chain outputs
     - 0 before scan insertion
   * - ``lane_id``
     - in
     - 2
     - static
     - lane number, tied to 0 to 3 by the top
     -
   * - ``pix_data``
     - in
     - 8
     - ``core_clk``
     - pixel count
     -
   * - ``pix_valid``
     - in
     - 1
     - ``core_clk``
     - ``pix_data`` is valid
     -
   * - ``pix_ready``
     - out
     - 1
     - ``core_clk``
     - the lane can accept a count
     - 0
   * - ``code_data``
     - out
     - 32
     - ``core_clk``
     - code word
     - not specified
   * - ``code_valid``
     - out
     - 1
     - ``core_clk``
     - a word is sent in this cycle
     - 0
   * - ``code_last``
     - out
     - 1
     - ``core_clk``
     - the word is the final word of a frame
     - not specified
   * - ``code_ready``
     - in
     - 1
     - ``core_clk``
     - the top can take more words (credit rule below)
     -
   * - ``cfg_valid``
     - in
     - 1
     - ``core_clk``
     - one configuration write in this cycle
     -
   * - ``cfg_addr``
     - in
     - 5
     - ``core_clk``
     - configuration register
     -
   * - ``cfg_data``
     - in
     - 24
     - ``core_clk``
     - configuration value
     -
   * - ``ctl_start``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse that starts an acquisition
     -
   * - ``ctl_hold``
     - in
     - 1
     - ``core_clk``
     - level, stop at the next frame boundary
     -
   * - ``ctl_limit_en``
     - in
     - 1
     - ``core_clk``
     - level, the frame limit is in force
     -
   * - ``ctl_limit``
     - in
     - 16
     - ``core_clk``
     - frame limit
     -
   * - ``sts_frames``
     - out
     - 16
     - ``core_clk``
     - frames whose first pixel was accepted since ``ctl_start``, wraps at
       2^16
     - 0
   * - ``sts_held``
     - out
     - 1
     - ``core_clk``
     - the lane holds at a frame boundary
     - 0

Pixel port
==========

The pixel ports of the top connect straight to the lane pins, so both levels
follow the same rules:

* A count is transferred at a rising ``core_clk`` edge where ``pix_valid``
  and ``pix_ready`` are both 1.
* ``pix_ready`` comes from a flop and does not depend on ``pix_valid`` in
  the same cycle. It can be 1 while ``pix_valid`` is 0, and then nothing is
  transferred.
* The source may change ``pix_valid`` and ``pix_data`` at any edge. Only
  transferred values count.
* After ``ctl_start`` (START at the top), the first count transferred is
  pixel 0 of frame 0. The lane counts the pixels itself, so the source must
  deliver whole frames in raster order of the column group, 4,096 counts a
  frame, with no marker between frames.
* ``pix_ready`` can be 0 in any cycle. It is 0 in reset, before the first
  START, after the lane has accepted its last frame, for a few cycles at each
  frame boundary, and under back-pressure.
* ``pix_ready`` is 0 for one cycle for each nonzero count, up to 15 cycles
  after the count is accepted, because the front end is elastic. Two nonzero
  counts can therefore be accepted in consecutive cycles.

In steady state with no back-pressure, a lane accepts ``z`` zero counts and
``m`` nonzero counts in ``z + 2m`` cycles, to within 15 cycles.

Output port
===========

* A word is transferred at a rising ``core_clk`` edge where ``out_valid`` and
  ``out_ready`` are both 1.
* ``out_data`` and ``out_valid`` come from flops. While ``out_valid`` is 1 and
  ``out_ready`` is 0, both hold their values.
* ``out_ready`` may change at any edge.
* ``out_valid`` can be 0 between any two words, also inside a packet. A
  receiver must not rely on gaps or on their absence.

The words form a stream of packets (section Packets). Words leave in the order
in which the merger wrote them.

Lane code port
==============

``code_valid`` is not a handshake. A word is transferred at each rising edge
where ``code_valid`` is 1, and ``code_ready`` gives credit as follows:

#. The lane samples ``code_ready`` into a flop at each rising edge.
#. ``code_valid`` is loaded with 1 only at an edge before which that flop
   holds 1.
#. After the edge at which ``code_ready`` is first sampled as 0,
   ``code_valid`` can therefore still be 1 for exactly one more cycle. It is 0
   from the following cycle until ``code_ready`` has been sampled as 1 again.

The receiver must hold room for all words that the lane can still send,
including the words in the flops between them (see the specification, section
Merger). ``code_last`` is 1 on the final word of each frame, and each frame
has at least one word. The words of a frame are defined in the specification,
section Lane function and bitstream.

Configuration bus
=================

A configuration write is one cycle with ``cfg_valid`` at 1. The lane applies
it after registering it at the pin. Addresses that are not listed are ignored.
All lane configuration registers reset to 0.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Register
     - Bits of ``cfg_data``
   * - 0
     - CENTER_X
     - [11:0]
   * - 1
     - CENTER_Y
     - [11:0]
   * - 2 to 12
     - RADIUS_SQ[0] to RADIUS_SQ[10]
     - [23:0]
   * - 13
     - KEY_INTERVAL
     - [15:0]

The configuration must stay constant from ``ctl_start`` until the lane has
sent the last word of its final frame. The top sends a write on the bus in the
cycle after the register file accepts it, which it does only while no
acquisition is in progress.

Acquisition control
===================

* ``ctl_start`` is a one-cycle pulse. It clears ``sts_frames`` and makes the
  next accepted count pixel 0 of frame 0, which is a key frame. It is sent
  only while the lane has no frame in progress, that is after reset or after
  the lane has sent the last word of its final frame.
* ``ctl_hold``, ``ctl_limit_en`` and ``ctl_limit`` are levels. They are valid
  from the cycle of ``ctl_start`` on and act at each frame boundary.
* At a frame boundary the lane accepts the first pixel of the next frame only
  if ``ctl_hold`` is 0 and the limit is not reached. The limit is reached when
  ``ctl_limit_en`` is 1 and the 16-bit difference
  ``sts_frames - ctl_limit``, read as a signed number, is 0 or more.
* A frame whose first pixel has been accepted is always completed. Its pixels
  are accepted whatever ``ctl_hold`` and the limit say.
* ``sts_held`` is 1 when the registered ``ctl_hold`` is 1 and no frame is
  partly accepted at the pixel port. The back end may still be coding the
  last frame.

AHB-Lite slave
==============

The slave follows the AMBA AHB-Lite protocol specification with the
restrictions below. A transfer is taken at a rising ``hclk`` edge where
``hsel``, ``htrans[1]`` and ``hready`` are all 1. NONSEQ and SEQ transfers are
treated alike, so a burst is taken as a series of single transfers. IDLE and
BUSY transfers get a zero-wait OKAY response. ``hwdata`` is taken in the data
phase.

Responses
---------

Each transfer that is taken ends with one of these responses:

* OKAY. ``hreadyout`` is 0 with ``hresp`` 0 for the wait states, then 1 with
  ``hresp`` 0 for one cycle. For a read, ``hrdata`` is valid in that cycle.
* ERROR. After any wait states, ``hreadyout`` is 0 with ``hresp`` 1 for one
  cycle, then 1 with ``hresp`` 1 for one cycle.

The slave checks a transfer in this order:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Response
     - Crossing
   * - ``hsize`` other than 2, or ``haddr[1:0]`` other than 0
     - ERROR, no wait states
     - none
   * - The AHB side sees the core domain in reset
     - ERROR, one wait state
     - none
   * - Address not in the register map
     - ERROR
     - may cross
   * - Write to FRAME_COUNT, KEY_INTERVAL, CENTER_X, CENTER_Y or RADIUS_SQ
       while STATUS.BUSY is 1
     - ERROR, nothing changes
     - crosses
   * - Write of a value above 32,768 (all 32 bits compared) to FRAME_COUNT
     - ERROR, nothing changes
     - crosses
   * - Write to a read-only register
     - OKAY, ignored
     - crosses
   * - Any other read or write
     - OKAY
     - crosses

``hrdata`` is not specified outside the last cycle of an OKAY read.

Wait states
-----------

All registers live in the ``core_clk`` domain, so a transfer that crosses
holds ``hreadyout`` low until the bridge answers. The number of wait states is
not fixed. It depends on the phase between the two clocks and on the return of
the previous handshake, and while both domains run and no reset is asserted it
is at most 16 ``hclk`` cycles. Only one transfer is in progress at a time,
because the master holds the next address phase until ``hready`` is 1.

A register write takes effect in the core domain before its OKAY response, so
the next transfer sees its effect. Read data are sampled in one ``core_clk``
cycle and held stable across the crossing, so a value is not torn.

Register map
============

Offsets are byte addresses on ``haddr``. Bits not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 40 14

   * - Offset
     - Name
     - Access
     - Contents
     - Reset
   * - 0x000
     - CTRL
     - W, reads 0
     - [0] START, [1] STOP
     - 0
   * - 0x004
     - STATUS
     - R
     - [0] BUSY, [1] STOPPING, [5:2] HELD
     - 0
   * - 0x008
     - FRAME_COUNT
     - RW
     - [15:0] frames per acquisition, 0 for no limit, at most 32,768
     - 0
   * - 0x00C
     - KEY_INTERVAL
     - RW
     - [15:0] key interval ``K``, 0 for key frame 0 only
     - 0
   * - 0x010
     - CENTER_X
     - RW
     - [11:0] beam centre column in 1/16 pixel
     - 0
   * - 0x014
     - CENTER_Y
     - RW
     - [11:0] beam centre row in 1/16 pixel
     - 0
   * - 0x020 + 4i
     - RADIUS_SQ[i], i = 0 to 10
     - RW
     - [23:0] squared ring radius in (1/16 pixel)²
     - 0
   * - 0x050
     - IRQ_ENABLE
     - RW
     - [0] DONE, [1] FRAME
     - 0
   * - 0x054
     - IRQ_STATUS
     - R, W1C
     - [0] DONE, [1] FRAME
     - 0
   * - 0x060 + 4i
     - LANE_FRAMES[i], i = 0 to 3
     - R
     - [15:0] frames of lane ``i`` complete in the buffer
     - 0
   * - 0x070
     - BUFFER_LEVEL
     - R
     - [10:0] words in the buffer, 0 to 1,024
     - 0
   * - 0x07C
     - ID
     - R
     - 0x4D43_0100
     - 0x4D43_0100

All other word addresses from 0x000 to 0xFFC are unmapped and gets ERROR.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Bit
     - Field
     - Write 1
   * - 0
     - START
     - Starts an acquisition when the sequencer is idle. Ignored while
       STATUS.BUSY is 1.
   * - 1
     - STOP
     - Stops a running acquisition at a common frame (specification,
       section Frame sequencer). Ignored when idle and while STATUS.STOPPING
       is 1.

Writing 0 to a bit has no effect. Both bits are judged against the state
before the write, so writing 3 while idle starts an acquisition, and while
running it stops it.

START sets the frame limit from FRAME_COUNT, clears LANE_FRAMES and the
merger's frame numbers, and starts the lanes. A following read of STATUS
returns BUSY = 1.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Bit
     - Field
     - Meaning
   * - 0
     - BUSY
     - 1 from START until the acquisition ends and DONE is set
   * - 1
     - STOPPING
     - 1 from an accepted STOP until the acquisition ends
   * - 5:2
     - HELD
     - ``sts_held`` of lanes 0 to 3 (bit 2 is lane 0), as seen at the
       sequencer

FRAME_COUNT
-----------

With FRAME_COUNT at ``N`` (not 0), each lane codes frames 0 to ``N - 1``
and the acquisition then ends by itself. With 0, it runs until STOP. The
largest limit is 32,768, because the lanes compare frame numbers by 16-bit
signed difference (section Acquisition control). A write of a larger value,
with the whole 32-bit word read as unsigned, is answered with ERROR and leaves
FRAME_COUNT unchanged, whether or not an acquisition is running.

LANE_FRAMES and BUFFER_LEVEL
----------------------------

LANE_FRAMES[i] counts the frames of lane ``i`` whose last word has been
written into the buffer since the last START. It wraps at 2^16. BUFFER_LEVEL
is the number of words written into the buffer and not yet read out of it.
BUFFER_LEVEL does not count the up to five words that the drain has read
from the buffer and not yet delivered, the word on ``out_data`` included.
The merger writes only while two words are free, so a full buffer holds
1,023 or 1,024 words.

Acquisition
===========

To run an acquisition, you follow these steps:

#. With STATUS.BUSY at 0, write CENTER_X, CENTER_Y, RADIUS_SQ, KEY_INTERVAL,
   FRAME_COUNT and IRQ_ENABLE.
#. Write CTRL.START.
#. Supply whole frames on all pixel ports and take the packets from the
   output port.
#. Either wait for DONE, or write CTRL.STOP and then wait for DONE.

After STOP, each lane goes on until it has the same number of frames as the
lane that had started the most. Each pixel source must therefore be able to
supply frames until its ``pix_ready`` stays 0. When DONE is set, all lanes
have coded the same frames and all packets are in the buffer or already sent.
A STOP before any lane has accepted a pixel ends the acquisition with no
frames.

Packets
=======

A packet is a header word, 1 to 255 payload words and a CRC word, in this
order on ``out_data``. The payload is code words of one lane and one frame, in
the order the lane sent them. A frame of a lane is carried by one or more
packets, and only the last of them has the last flag. Packets of different
lanes interleave in the order of the merger's round-robin grants. A checker
should therefore follow each lane's packets on their own.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Header bits
     - Field
     - Meaning
   * - 31:30
     - lane
     - lane 0 to 3
   * - 29
     - last
     - the packet holds the final word of the frame
   * - 28
     - key
     - the frame is a key frame
   * - 27:24
     -
     - 0
   * - 23:16
     - length
     - payload words, 1 to 255
   * - 15:0
     - frame
     - frame number of the lane, 0 for the first frame after START, wraps
       at 2^16

The key flag follows the rule for key frames in the specification (frame 0,
and each frame whose number is a multiple of a nonzero KEY_INTERVAL).

CRC
---

The CRC word is the CRC-32 of IEEE 802.3 over the header and the payload,
with reflected input and output, an initial value of 0xFFFFFFFF and a final
XOR with 0xFFFFFFFF. Each word is taken as four bytes, least significant byte
first. This is the value of Python's ``zlib.crc32`` over the bytes:

.. code-block:: python

   zlib.crc32(b"".join(word.to_bytes(4, "little") for word in words))

Example
-------

After reset all configuration registers are 0, so all pixels are in ring 11
and, in a frame of zero counts, in context 176. Suppose you write
FRAME_COUNT = 2, START, and send two frames of zero counts to lane 2. The
rules of the specification code frame 0, a key frame, into 160 bits and
frame 1 into 96 bits. Only three words of frame 0 are complete before its
flush, so with ``FIFO_DEPTH`` of 8 or more each frame leaves in one packet.
The CRC of the first packet is taken over the bytes
``00 00 05 B0 00 00 80 44`` followed by 16 zero bytes.

.. list-table::
   :header-rows: 1

   * - Packet
     - Header
     - Payload
     - CRC
   * - lane 2, frame 0
     - 0xB0050000
     - 0x44800000, 0x00000000, 0x00000000, 0x00000000, 0x00000000
     - 0x86F233CD
   * - lane 2, frame 1
     - 0xA0030001
     - 0x00000000, 0x00000000, 0x00000000
     - 0x2DA691FD

The words were computed with Python from the rules of the specification, and
the CRC with ``zlib.crc32``.

Interrupts
==========

``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, passed through two ``hclk``
flops. It is a level and stays 1 until the cause is cleared or disabled.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Set when
   * - DONE
     - the sequencer returns to idle at the end of an acquisition. STATUS.BUSY
       falls one ``core_clk`` cycle, and DONE is set two cycles, after the
       buffer takes the last word of the final frames. After a STOP that
       comes when those words are already in the buffer, both follow the
       stop sequence, within 14 cycles of the STOP write.
   * - FRAME
     - each lane has one more complete frame in the buffer than the last time
       FRAME was set, that is when frame ``f`` of all four lanes is in the
       buffer

You clear a bit by writing 1 to it in IRQ_STATUS. A core reset clears both
bits, and an acquisition ended by it sets neither.

Resets at the ports
===================

Each reset is asserted asynchronously, and its minimum length is given in the
specification, section Minimum reset length. Both clocks must run during
either reset. A reset ends when its level's reset synchronizer releases it,
at the second rising edge of the domain's clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``core_rst_n`` low
     - ``hresetn`` low
   * - ``pix_ready``
     - 0
     - unchanged, the acquisition goes on
   * - ``out_valid``
     - 0, words in the buffer are discarded
     - unchanged
   * - ``hreadyout``, ``hresp``
     - a transfer gets ERROR once the AHB side sees the reset, within three
       ``hclk`` edges
     - 1 and 0, no transfer is taken
   * - ``irq``
     - falls within three ``hclk`` edges, as IRQ_STATUS is cleared
     - 0
   * - lane ``code_valid``, ``sts_frames``, ``sts_held``
     - 0
     - unchanged

After ``core_rst_n`` rises, ``pix_ready`` stays 0 until START and
``out_valid`` stays 0 until there is a packet. The AHB side sees the release
within three rising ``hclk`` edges. A transfer taken at the fourth rising
``hclk`` edge after ``core_rst_n`` rises, or later, is completed normally, and
an earlier one can still get ERROR.

After ``hresetn`` rises, just after a rising ``hclk`` edge as the AMBA
AHB-Lite protocol specification requires, the slave takes transfers from the
third rising ``hclk`` edge on. A transfer presented at the first two edges is
not taken, and ``hreadyout`` stays 1 with ``hresp`` 0. ``irq`` follows the
interrupt state again two edges after the slave leaves reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An AHB address phase while a transfer is crossing
     - Not taken until ``hready`` is 1. Transfers are done one at a time, in
       order.
   * - A configuration or FRAME_COUNT write while STATUS.BUSY is 1
     - ERROR, and the register keeps its value.
   * - START while STATUS.BUSY is 1
     - Ignored, with OKAY.
   * - STOP while idle, or while STATUS.STOPPING is 1
     - Ignored, with OKAY.
   * - START and STOP in one write
     - Judged against the state before the write (section CTRL).
   * - A hardware event and a write of 1 to the same IRQ_STATUS bit in one
       cycle
     - The bit stays set, so no event is lost.
   * - A register read while the hardware changes the register
     - The value of one ``core_clk`` cycle, not a mix of two.
   * - A core reset during an AHB transfer
     - ERROR if the AHB side sees the reset before the OKAY begins, even
       where the core has already served the transfer; otherwise OKAY. A
       write that was done is then cleared by the reset like the other
       registers.
   * - ``hresetn`` during an AHB transfer
     - The response is lost with the bus. The core side drops a request it
       has not yet served, so a write is done once or not at all. The first
       transfer after the reset returns its own data, not that of the cut
       transfer.
   * - A core reset during pixel or output transfers
     - Transfers stop at once. The frame in progress and the words in the
       buffer are lost, and the acquisition ends without DONE.
   * - Two or more lanes with packets ready in one cycle
     - Round robin (specification, section Requests that meet on one
       resource).
   * - ``out_ready`` held at 0
     - The buffer fills, then the lane FIFOs, then the lanes stop and
       ``pix_ready`` falls. No word is lost.
