=============
Design review
=============

Before design work started, the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the level boundary and the corners, the clock and power
plans, and the hazards of the design itself. Each fault below was shown with a
failing case, and the plan was fixed before the RTL was written. No
requirement was eased.

Each row names the testbench run or sign-off run that covers it. The bench
runs are ``menard_top_tb`` (workload, litband, disk, key1, counts, single,
registers, stop, stop_lead, resets, rings, arbiter) and ``menard_lane_tb`` (workload, litband, key1,
counts, disk, hold_limit, uneven, reset, carry). The status is "to be run"
until the run has passed. The bench results are recorded in the run record
*Testbench runs* under ``runs/``.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - Both tables shared one valid bit per context. After a key frame a zero
       pixel in context 176 set that bit, and a later nonzero pixel in the
       same context read a greater-than-one entry that had never been
       written. Encoder and decoder then diverged until the next key frame.
     - high
     - Each table has a separate set of 256 valid bits, set by its write-back
       and forwarded with its data.
     - ``menard_lane_tb`` key1, ``menard_top_tb`` key1, with the code
       compared to the model and decoded by the model's decoder
     - passed
   * - 2
     - A key frame started while the frame before it was still in the back
       end. When the last pixel of frame 3 and the first pixel of key frame 4
       shared a context, forwarding gave frame 3's estimate to the key frame.
     - high
     - The first pixel of a key frame waits before the context fetch until
       the last write-back has landed, and nothing is forwarded across the
       boundary.
     - ``menard_lane_tb`` key1 (K = 1) and workload (K = 4),
       ``menard_top_tb`` key1
     - passed
   * - 3
     - A beam-centre or radius write during an acquisition reached lanes
       that were at different frames. No packet recorded where the change
       took effect, so frames up to the next key frame could not be decoded.
     - high
     - Lane configuration can be written only while no acquisition is in
       progress, and a write during one gets ERROR. Each lane decides its key
       frames from its frame count, and the header carries a key-frame flag.
     - ``menard_top_tb`` registers (each configuration register written
       while busy) and stop (lanes a frame apart, key flags checked)
     - passed
   * - 4
     - A reset of one domain in the middle of a crossing left the bridge out
       of step. After a core reset during a write, the held request was
       executed although the master had received ERROR. After an
       ``hresetn`` pulse during a read, the first access returned the data of
       the cut read.
     - high
     - Four-phase handshake. Each side ignores the other after its own reset
       until it has seen it low, each side clears its bridge state on the
       other reset, and the minimum reset length covers both.
     - ``menard_top_tb`` resets (each reset alone and both, at minimum
       length, in each cycle of a crossing, with an access in the first
       cycle after each reset ends), ``menard_lane_tb`` reset
     - passed
   * - 5
     - ``code_ready`` is registered in the lane, so words are still in
       flight when the FIFO lowers it. With ready meaning "not full" the
       final word of a frame was lost at a full FIFO. With one slot kept
       free, the FIFO stopped below full and was never granted.
     - high
     - The FIFO has skid entries for all words in flight and lowers
       ``code_ready`` early. The arbiter serves a lane at a threshold that
       the FIFO always reaches, or when it holds a last word.
     - ``menard_top_tb`` litband (frame ends at nearly full FIFOs while the
       buffer is full, all words and CRCs checked)
     - passed
   * - 6
     - The FIFOs sat under the lane pins, 2.5 mm from the arbiter. At a frame
       end with the merger idle, the arbiter saw counts two cycles old and
       granted the last words twice, the second time under a correct CRC.
     - high
     - The FIFOs sit at the merger, fed by a registered pipeline from each
       lane, so the arbiter reads exact counts.
     - ``menard_top_tb`` single (one active lane, idle merger, packets
       compared with the model)
     - passed
   * - 7
     - A lane was served only with a full FIFO and stalled while it waited.
       A 25% frame with counts of 255 took 5,237 to 5,254 cycles in a cycle
       model.
     - high
     - The arbiter serves a lane at half of ``FIFO_DEPTH`` or with its last
       word. The throughput run reports the cycles each lane waits on
       ``code_ready``, and ``FIFO_DEPTH`` is not set below what it needs.
     - ``menard_top_tb`` workload (``frame_cycles`` and stall cycles per
       lane), ``menard_lane_tb`` workload
     - passed
   * - 8
     - The merger was sized on frame averages. A 25% frame with rows 48 to
       79 lit in all lanes at counts of 129 or more needs 1.18 to 1.25
       buffer writes a cycle for about 2,048 cycles, and took about 5,490
       cycles in a cycle model.
     - high
     - The merger writes up to two words a cycle into the two interleaved
       buffer banks, the CRC advances by 64 bits a cycle, and the next
       packet is prepared while the current one streams.
     - ``menard_top_tb`` litband, against the 5,200-cycle limit
     - passed
   * - 9
     - A 25% frame gathered under the beam (a centred disk) puts 1,958
       nonzero pixels into each middle lane, about 6,070 cycles.
     - medium
     - None. Columns cannot be shared between lanes under this floorplan.
       The limit is read per lane at 25% of its pixels, and the
       specification states the centred figure.
     - ``menard_top_tb`` disk and ``menard_lane_tb`` disk, reported as a
       figure and not judged
     - passed
   * - 10
     - The kit has no SRAM Liberty at ``fast_1p32V_m40C``.
     - note
     - The fast corner reads the SRAMs' ``fast_1p32V_m55C`` view.
     - fast-corner timing run of sign-off for ``menard_lane`` and
       ``menard_top``, which lists the SRAM views it read
     - passed at both levels (run T24)
   * - 11
     - A stop left the lanes on different frames, since they run
       independently. With the centred disk, lane 1 needs about 6,070 cycles
       a frame and lane 0 about 4,200. A stop with lane 0 in frame 11 and
       lane 1 in frame 10 left frame 11 incomplete, and the next acquisition
       joined columns of different exposures under valid CRCs.
     - high
     - On STOP each lane holds at its next frame boundary. The sequencer
       reads the four frame counts and lets all lanes finish the highest
       frame started, and it reports the end only when all last words are
       in the buffer.
     - ``menard_top_tb`` stop (uneven lane loads, lane 0 ahead) and
       stop_lead (lanes 1, 2 and 3 ahead in turn), ``menard_lane_tb``
       hold_limit
     - passed
   * - 12
     - A reset of one domain cleared bridge flops asynchronously that feed
       running logic in the other domain. The write enable of a 24-bit
       radius register could fall inside its setup window, and ``hreadyout``
       and ``hresp`` could change at any point of the ``hclk`` cycle.
     - high
     - Each domain sees the other reset only through a two-flop data
       synchronizer and clears its bridge state synchronously. The delay is
       part of the minimum reset length.
     - ``menard_top_tb`` resets and the crossings check of sign-off
     - passed (bench, and crossings at both levels in run T24)
   * - 13
     - With ``FIFO_DEPTH`` at 8, lanes are served at 4 words, so a lit band
       gives 6-word packets in 3 cycles and 1.5 buffer writes a cycle. The
       excess is 1,024 words a band, twice the planned figure, and two
       adjoining bands give about 5,500 cycles, over the limit.
     - high
     - ``FIFO_DEPTH`` is 14, the smallest depth at which the litband run
       passes with the adjoining pair coded at KEY_INTERVAL 0, 1 and 2
       (5,130 cycles, against 5,224 at 12 and 5,214 at 13 as key frames,
       and 5,269 at 10 and 5,442 at 8 without). The arithmetic is in the
       specification, section Throughput.
     - ``menard_top_tb`` litband (with the adjoining pair of frames, also
       as key frames)
     - passed

Findings after the first full pass
==================================

The sign-off records of the first full pass were read against the design, and
these faults were shown with a failing case. Rows 14 and 15 change the flow
and the lane's views, row 16 the top's register file. The lane's RTL and
layout do not change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 14
     - Flat timing missed hold by 0.026 ns at the fast corner on 8 paths
       from the top's link registers into lane 1's configuration registers,
       which the top passed on the lane's timing views (+0.038 ns). The fast
       view was 0.067 ns optimistic there: ``write_timing_model`` leaves the
       5% derates out of its check arcs (0.055 ns of the lane's 0.85 ns clock
       latency and input delay), and the view's parasitics were the nominal
       extraction, where sign-off scales the capacitance to 0.88 at fast
       (0.021 ns). The top repairs hold with 0.05 ns of margin on the views,
       so its repair could not see the miss.
     - high
     - The lane's views are written with the capacitance scaled to the
       corner, before any timing update, and with the derated check margin
       of each input measured in the same session added to its arc
       (``flow/lane/abstract.tcl``). The top is repaired on these views.
       The view-to-flat difference of every lane pin class is measured by
       ``so-flat`` and listed in the integration notes.
     - ``so-flat``, both modes, slow and fast
     - passed (run T24: flat hold +0.048 ns, ``cfg`` +0.070 ns; runs S7 and
       S8: flat hold +0.052 ns, ``cfg`` +0.073 ns, on both assemblies)
   * - 15
     - The placed top was at -1.36 ns with ideal clocks, against a target of
       -0.43 ns. The placer spread the merger's own logic along the strip,
       pulled by the lane FIFOs toward their lanes: one path from a FIFO's
       eligible flag to the next header ran from x = 2,070 µm to 4,180 µm,
       back to 1,520 µm and on to 4,980 µm. The sequencer's walk over the
       four frame counts was spread the same way. The top then closed only
       through two repair rounds, with 0.044 ns left.
     - medium
     - A box over the banks' pin edge for global placement, holding the
       arbiter, the merger's header and word logic and the sequencer, placed
       at -0.13 ns, but crowded the routing above the banks, and the detailed
       route stalled (run T24). Boxes for the FIFOs, the CRC or the buffer
       control made the placer diverge or split a FIFO across a bank. With one
       pixel buffer row and no box the top places at -0.23 ns, within the
       target, and the repairs after the tree and at global route recover the
       spread (``runs/top_placement.rst``).
     - Top placement report against the placed-setup target, then sign-off
     - passed (run T24: -0.23 ns placed, sign-off setup +0.092 ns; runs S7 and
       S8: -0.23 ns placed, sign-off setup +0.101 ns)
   * - 16
     - A ``FRAME_COUNT`` above 32,768 was accepted, then read as already
       reached by the lanes' signed 16-bit compare, so the acquisition took
       no pixel and only STOP ended it.
     - medium
     - A write of a value above 32,768 to ``FRAME_COUNT`` is answered with
       ERROR and changes nothing. This is the reason for the change to the
       top's RTL after the freeze; the lane does not change.
     - ``menard_top_tb`` registers (32,768 accepted and read back; 8001h,
       FFFFh, 1_0000h, 1_7FFFh, 8000_0000h and FFFF_FFFFh refused, value
       kept) and stop (an acquisition at the limit of 32,768)
     - passed

Review of the ECO and release plan
==================================

The plan for the ECO, the reassembled top and the release was reviewed in
the same way against the requirements and the design as built. Each fault
below was shown with a failing case, and the plan was fixed before its
scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 17
     - A class setting in the frozen RTL changes the files that the
       signed-off lane is built from, so ``make`` rebuilds the base and the
       ECO no longer starts from the signed-off database.
     - high
     - The ECO's RTL, bench and case changes are a patch in ``eco/``, which
       ``make eco-src`` applies to a copy in the build folder. The ECO'd lane
       and the top above it have their own design files and sign-off
       configurations with the same limits.
     - Base lane rebuilt from the frozen files by ``make signoff``; ECO
       ``equiv`` against the patched netlist
     - passed (run T24 rebuilt the base lane to its recorded figures; run E1 ``equiv`` passed)
   * - 18
     - A new ID value would fail every top bench run, which reads the ID
       before choosing its case, and the bench is at its limit of twelve runs.
     - medium
     - The ID keeps its value, since only the post-ECO design is built into
       silicon. The four-class cases go inside the existing runs.
     - Both benches on both class functions
     - passed (both benches, both class functions)
   * - 19
     - The benches read their cases by a fixed path and ignored the class
       count, so a three-class bench could run against four-class code words
       or the reverse.
     - medium
     - Each bench checks the class count in its cases against its own
       ``PREV_CLASSES`` and fails on a mismatch.
     - A bench run on a mismatched case set, which fails
       (``tb/README.rst``)
     - passed
   * - 20
     - The top's flow, sign-off configuration and scripts all read the lane
       from one build folder, so the post-ECO top would either hold the
       three-class lanes or, with the views overwritten, be implemented anew
       from synthesis instead of reassembled.
     - high
     - The top variant starts from a copy of the signed-off top's routed
       database, and every lane path is a variable, so each assembly reads
       its own lane's views and GDS under a ``[frozen]`` table.
     - The top variant's ``lvs`` and ``drc`` on its merged GDS, and an XOR of
       the lane cell in it against the ECO'd lane's GDS
     - passed (run R1: XOR clean, ``lvs`` and ``drc`` on the merged GDS pass)
   * - 21
     - Four configurations, each with a first recorded run, and flat timing
       on two assemblies make a sequential ``make signoff`` run far past six
       hours.
     - medium
     - ``make signoff`` runs independent steps side by side at pinned thread
       counts within the machine's cores, and the final whole runs of the
       post-ECO pair are the release runs.
     - The clean ``make signoff``, its time recorded in the run table
     - passed in run S8, uninterrupted from an empty folder at commit
       2185b9f in 3 h 29 min: all four configurations SIGNOFF PASS, the
       post-ECO pair also in its release runs, flat timing on both
       assemblies and the hand-off (run S7 had taken 4 h 44 min with a
       stop and a resume after the fix of row 23)

Findings of the clean rebuild
=============================

The ``make signoff`` runs of all four configurations (``runs/clean_signoff.rst``)
showed these faults.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 22
     - The top's detailed route is not repeatable from run to run, and the
       top closes only through repair rounds whose new nets are estimated
       from placement. In run S2 the second round put in a ``sg13g2_buf_1``
       whose net the incremental route laid over 1,989 µm for sinks 381 µm
       apart (352 fF), and the top ended at -2.346 ns with no further
       timing in the flow. Run T24 had closed at +0.092 ns on the same
       placement.
     - high
     - After the second round the top is extracted and checked, and at most
       two further rounds run where setup, hold, slew or load misses. In
       those rounds ``repair_timing -setup`` crashed (signal 11 in the global
       router's net callback, with pin swapping and with sizing alike), so
       they size up weak drivers on the failing paths instead. A trial of
       that on run S4 left 6 router violations in the band above the banks.
       Every round's extraction reads far below its session (run S5: first
       round -0.777 ns, second -1.888 ns, third +0.084 ns in its session and
       -0.292 ns extracted, fourth -0.310 ns and a Metal5 short), because the
       incremental global route detours nets that are laid anew only for a
       resized or moved cell (111 to 313 fF on a FIFO 1 read-select net).
       Keeping such nets' global routes stalled the detailed route at 29
       violations and still read -0.707 ns, and was taken back
       (``runs/clean_signoff.rst``). A check now also starts a round on
       router violations, and the sizing rounds buffer slow drivers that
       have no stronger variant. In run S6 (commit df54771, from empty)
       that round took the top from -1.337 ns to +0.130 ns extracted, with
       no router violation, and the top's sign-off read setup +0.130 ns and
       hold +0.050 ns. Still open: the resizer rounds before it lose slack
       to the same detours (-0.099 ns to -1.337 ns in run S6's second
       round), the router violations that trials left on bank 0's north
       edge, and a placement that keeps each merger FIFO's read logic
       together (FIFO 1 spreads over 2.4 mm) or a register stage between
       the FIFOs and the merger's word registers.
     - The top's check after each round, then its sign-off
     - mitigated in runs S6, S7 and S8 (top sign-off +0.130 ns, +0.101 ns
       and +0.101 ns). In runs S7 and S8 the resizer's second round gained
       slack, -0.091 ns to +0.101 ns. The resizer rounds' losses in other
       runs stay open.
   * - 23
     - A repair round's incremental detailed route ended with no violation
       in the router's count, and sign-off's routing check then found three
       TopMetal1 spacing markers between ``net5950``, laid anew in run S7's
       second round, and ``u_merger/net4403`` beside it over bank 0. The
       router counts only the regions that it worked on, and the top went
       to sign-off on that count.
     - high
     - Each check round runs the router's DRC check over the whole routed
       top and asks for another round where it finds a marker, and that
       round lays the nets of every marker anew (commit 7f1b377).
     - The check rounds, then the top's ``routing`` check
     - fixed in run S7: the check found the 3 markers on the second
       round's database, the third round laid the 2 nets anew, and the
       check after it found none. Run S8 met the same markers and cleared
       them the same way, uninterrupted
   * - 24
     - A reading of run S7's post-ECO GDS that counts a diffusion only where
       it is joined at the layer being etched finds four SRAM read-address
       gates over the cumulative ratio of 200: ``B_ADDR[7]`` (220.8) and
       ``B_ADDR[5]`` (204.0) of each lane's greater-than-one table, and
       ``B_ADDR[1]`` (234.4) and ``B_ADDR[5]`` (223.9) of buffer bank 0.
       Their drivers, and bank 0's diode on ``B_ADDR[5]``, are joined only
       above the layer where the ratio passes 200 (Metal4 in the lane,
       Metal3 at bank 0). The repair round placed that diode at the bank's
       origin, 345 µm west and 220 µm south of the pin. The kit's deck and sign-off's ``antenna`` check pass
       them.
     - medium
     - In the ECO stages, so that the pre-ECO design stays as released.
       The lane ECO puts a diode beside each driven SRAM input (164) and
       runs antenna rounds, which place a macro pin's diode at the pin. The
       top ECO puts a diode at each driven bank input inside the banks'
       clearance (103) and moves bank 0's ``B_ADDR[5]`` repair diode from
       the bank's origin to its pin. The stricter reading is the project
       script ``so-antenna``, which fails above 200 and runs in ``make
       signoff`` on the post-ECO assembly.
     - Run A1, trials A2 and A3, runs E6, TE1 and A5
       (``runs/antenna_reading.rst``), ``so-antenna`` failing on the
       pre-ECO layouts
     - fixed in runs E6 and TE1: ``so-antenna`` finds no marker in either
       post-ECO layout (run A5). On release 1.1's new top the top ECO also
       puts a diode beside each gate over 98% of the limit without its
       diodes, and ``so-antenna`` finds no marker (run A6).

Review of release 1.0
=====================

Release 1.0 (run S8) was read as a chip integrator would read it, from its
records, scripts and constraints, and rebuilt once from a clean checkout at
commit 183b188. The rebuild matched run S8 in every sign-off figure. These
faults were found besides finding 24, and the fixes go into the ECO stages,
the hand-off and the tests, so that the pre-ECO design stays as released.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 25
     - The lane ECO's router rewrote the wires of 127 nets that the ECO did
       not touch (run E1, and again in run S8), 96 of them clock-tree nets
       near its work, so the signed-off clock tree's wiring changed.
       ``[frozen]`` keeps the tree's cells, places and sinks, not its wires.
     - medium
     - The lane ECO routes only the nets whose pins change, with every
       other routed net held as a special net whose wires the router
       cannot move (``flow/eco/``). The top ECO routes its diode nets
       incrementally, since holding diverged above the banks. A held net is released only where the
       router names it in a violation that it cannot clear, or lies within
       1.5 µm of one, and never when it is a clock net or on a port path.
       The lane's edit list reports the rerouted nets by kind and every
       clock net's segments and vias before and after, and fails when a
       clock net's wiring changed.
     - The lane ECO's edit list, runs E2 to E6 (``runs/lane_eco.rst``)
     - fixed in runs E4 and E6 (0 of 735 clock nets rewired); the ECO'd
       lane of release 1.1 gives SIGNOFF PASS in its release run (run S11)
   * - 26
     - The hand-off SDC files source the sign-off command's own
       ``sdc.tcl``, which a chip integrator does not have, and the GDS and
       SPEF carry the date of their run, so two equal builds give other
       SHA-256 values.
     - medium
     - ``make handoff`` writes plain SDC for each level, mode and corner,
       as sign-off evaluated the constraints, times the hand-off in a plain
       OpenSTA session and fails beyond 2 ps from sign-off's slack, and
       writes GDS and SPEF with a fixed date.
     - ``make handoff``, ``make handoff-fault``, run H1
       (``runs/handoff_check.rst``)
     - fixed in run H1; ``make handoff`` writes release 1.1's hand-off in
       run A6 (``runs/handoff_manifest.rst``)
   * - 27
     - Five surviving mutants are listed as not reached, two of them by
       cases that the test plan itself describes: a key frame whose last
       pixel before it lies in ring 9, and an all-ones run that ends a few
       bins before a frame end under back-pressure.
     - medium
     - A ``boundary`` case in the key1 runs of both benches sets the beam
       center so that every lane's last pixel before a key frame lies in
       ring 9, and blocks the packer with an all-ones run a few bins before
       a frame end. It kills the zero-table row 9 clear, both first-bin
       flags and the FIFO last-flag mutant. The ``frames`` bit 10 mutant
       stays not reached, and the word-queue fill mutant is shown
       equivalent.
     - Mutant draws at both levels on both class functions, default and
       ``--seed 2`` (``tb/README.rst``)
     - fixed: lane 29 and 30 of 30, top 29 and 27 of 30, against a bar of
       26
   * - 28
     - The flow and sign-off read the standard-cell Liberty of the IHP
       platform of OpenROAD-flow-scripts, revision 0.1.3, while the kit's
       ``libs.ref`` holds revision 0.1.4. Timed with 0.1.4, run S8's
       hand-off misses setup at the top by 0.137 ns (func, slow).
     - medium
     - None in the design. The integration notes state the revision that
       the block is closed on. Closure on revision 0.1.4 was not tried.
     - Run H1, a plain OpenSTA reading outside ``make handoff``
     - open

Top faults after release 1.0
============================

Two faults of the top's RTL were shown after release 1.0, in the pre-ECO and
the post-ECO assembly alike. Both fixes change the top, so the top is laid
out anew and both assemblies need sign-off again. The lane does not change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 29
     - A write to IRQ_ENABLE taken at the second to fourth rising ``hclk``
       edge after ``core_rst_n`` falls, with an 80 ns core reset, is
       answered OKAY after 8 to 10 wait states and is served after the
       reset (IRQ_ENABLE reads 2). The host side of the bridge let a new
       access wait four cycles for a core that had just left reset, and
       launched it when the core came back within them.
     - high
     - The host side refuses every access with ERROR, after one wait
       state, in every cycle in which its synchronizer shows the core in
       reset, whatever the state of the bridge (commit 667da01).
     - ``menard_top_tb`` resets: the write at the second, third and fourth
       edge, with the fall in each quarter of the ``hclk`` cycle, and its
       read-back. With the host side as it was before commit 667da01, at
       commit 140be87, ``make bench-top`` fails this case: the write
       taken at edge 4 gets OKAY after 8 cycles with ``hready`` low, and
       IRQ_ENABLE then reads 2 where ERROR and 0 are expected
     - fixed in the RTL and the bench. Both assemblies of the new top give SIGNOFF PASS (run S11 and, for the reassembled top with its diodes beside gates near the antenna limit, run A6), and the stricter antenna reading finds no gate over 200 (run A6). Run S12 signs off both assemblies in one run from an empty build folder
   * - 30
     - The lit-band frames coded as key frames (KEY_INTERVAL 1 and 2) take
       up to 5,224 cycles at ``FIFO_DEPTH`` 12 for the second frame of the
       adjoining pair. The depth had been sized on a litband case with
       KEY_INTERVAL 0, whose pair is never a key frame, and a key frame
       restarts both tables' estimates, so the band costs more code bits.
     - high
     - ``FIFO_DEPTH`` is 14, the smallest depth at which the litband run
       passes with the pair coded at KEY_INTERVAL 0, 1 and 2 (5,130
       cycles). 120 random centred ring programmings of the same frames at
       KEY_INTERVAL 1 to 4 stay at or under 5,130 cycles at 14
       (``runs/fifo_depth.rst``).
     - ``menard_top_tb`` litband with the cases ``litband_key1`` and
       ``litband_key2``
     - fixed in the RTL and the bench. The top at depth 14 gives SIGNOFF PASS in run S11 (+0.101 ns, +0.034 ns), and so does the reassembled top in run A6 (+0.098 ns, +0.031 ns); run S12 repeats both from an empty build folder

Antenna faults of the pre-ECO layouts
=====================================

Release 1.1 left its pre-ECO lane and top without the diodes of finding
24, which only the ECO stages put in, and ``so-antenna`` read only the
post-ECO layouts. The pre-ECO pair is signed off and handed over as well,
so its layouts must meet the rule too.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 31
     - The stricter reading of release 1.1's pre-ECO GDS, with the metal
       and gates inside the SRAMs, finds SRAM address gates over the
       cumulative ratio of 200: ``B_ADDR[7]`` of each lane's
       greater-than-one table (222, Metal4), and at the top bank 1's
       ``B_ADDR[5]`` (260, Metal3) and bank 0's ``A_ADDR[4]`` (252),
       ``B_ADDR[6]`` (252, Metal3) and ``A_ADDR[7]`` (251, Metal4). The
       SRAM's own wire takes up to 41% of the limit, and ``repair_antennas``
       leaves some of these even with a ratio margin of 45. These figures
       were reported with the layouts of commit 932f350 and were not read
       again by ``so-antenna`` before the fix.
     - high
     - The base flows put the ECO stages' diodes in. The lane's routing
       stage puts a diode at each input pin, beside each gate that an input
       net drives and at each driven SRAM input before the global route.
       The top runs the margin and bank-pin diode stage
       (``flow/top/diodes.tcl``) on its routed database before finishing,
       which the top ECO then starts from. ``so-antenna`` runs in ``make
       signoff`` on both assemblies, and its fault case is a one-gate
       sample whose diode is joined only through Metal4.
     - ``so-antenna`` on both assemblies in ``make signoff``, and
       ``so-faults``
     - fixed in the flows. In run S15 the stricter reading finds no gate
       over 200 in the lane or top of either assembly, and every
       configuration gives SIGNOFF PASS

Layout changes after the last timed repair
==========================================

The top flow's clock leaf and diode stages move cells and reroute nets
after the rounds that time and repair the routed top. A layout that they
change must be timed again before it is finished and signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 29 20 10

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 32
     - The top of commit de175e3 misses hold at sign-off by 0.297 ns at
       fast (-0.142 ns at slow, -0.262 ns at typ) at the scan inputs of
       FIFO 1's ``g_entry[18]``, whose clock leaf driver the clock leaf
       stage moved 560 µm, and one SRAM output, bank 0's ``B_DOUT[19]``,
       is at 64.26 fF against its 64 fF limit, a load that the diode stage
       adds to. Nothing timed the layout after the clock leaf and diode
       stages. A check round after them that repaired the hold miss left
       setup at -2.097 ns: its ``repair_design`` split two nets that were
       over their fanout limit of 8 only through the diodes, and the
       incremental route laid the new nets as detours above the banks, up
       to 430 fF (finding 22). ``repair_design`` leaves the SRAM output as
       it is.
     - high
     - Each stage that changes the routed top after the last repair round
       is followed by two check rounds (a fresh extraction, the check
       against the libraries' limits at every pin, SRAM pins included, a
       repair round where it misses) and a last check that stops the flow
       where the database still misses. The check counts slews within 1%
       and loads within 5% of their limits, read from the reports of the
       limits, and drivers with more logic loads than their fanout limit,
       antenna diodes not counted. A repair round holds nets that are over
       their fanout limit only through diodes from ``repair_design``, and
       puts a buffer at each SRAM output within 5% of its load limit. A
       round called without a setup miss leaves setup alone, and the
       rounds after the clock leaf and diode stages repair slew and load
       with the check's margins. The reassembled top gets the same after
       its repair and diode stages, and the lane ECO's timing table fails
       on a slew, load or fanout miss as well as on negative slack.
     - ``make top-gate-fault`` (four delay cells before the clock pins of
       ``g_entry[18]``), ``make top-gate-s13`` (the diode stage's database
       of commit de175e3), ``make lane-eco-summary-fault``, and ``make
       signoff``
     - fixed in the flow. In run S15 the check after the diode stage
       reads hold -0.353 ns at ``g_entry[18]``, the round after it meets
       hold, and the last check and sign-off read setup +0.044 ns and hold
       +0.052 ns with no slew, load or fanout miss. In run S14, with the
       rounds of commit bcb5495, the last check had stopped the flow
   * - 33
     - The top of commit f6f1970, built from an empty folder, stops at its
       last check on two flop outputs within 5% of their 300 fF load limit,
       ``u_buffer/bank_write_address[3]`` at 296.5 fF and ``g_link[1]``'s
       ``code_data_q[13]`` at 291.0 fF, so ``make`` writes no top GDS. Both
       routed nets carry about twice the wire of their placement estimate.
       ``repair_design`` plans its buffers on that estimate, so it reports
       both nets and changes neither, in every round from the second, and
       the rounds' own buffer served SRAM outputs only.
     - high
     - Every repair round buffers each driver whose net the check would
       count, with the check's margins (slews within 1%, loads within 5%),
       after ``repair_design`` and again after the timing repairs. An SRAM
       output gets the buffer at its pin. Any other driver has the
       buffer's own load limit, so the buffer goes halfway to the driver's
       far loads and drives only those. The check and the rounds read the
       limits through one procedure (``flow/top/limits.tcl``).
     - ``make top-round-loads`` (the second repair round's database of
       commit f6f1970, whose check must count both pins, then a round,
       after which it must count neither; with that commit's own round it
       must fail), and ``make signoff``
     - fixed in the flow. ``make top-round-loads`` passes, and fails
       with the round of commit f6f1970 (297.5 and 291.0 fF left). In run
       S15 the first round buffers ``g_link[1]``'s ``code_data_q[13]``
       and ``B_DOUT[19]``, and every configuration gives SIGNOFF PASS

Budgets that held
=================

The review also recomputed these budgets and found them met: the lane height
(522 µm of 530 µm), the lane area, the pins in the south gap of a lane and on
the west edge, the SRAM read paths (1.0 to 1.3 ns of slack at the slow corner
with OCV), the SRAM input hold (about one delay cell an input), the output
port slack, both coder loops (about 2 ns of slack by estimate), the top's
share of the IR drop, scan shift at 40 ns, the access count of the
previous-frame store, and the context index range before and after the ECO.
These are estimates until the sign-off runs of each level confirm them.
