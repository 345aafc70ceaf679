Lane placement runs
===================

These runs took the lane from synthesis through global and detailed placement
with the stages in ``flow/lane``. Timing is at the slow corner
(``slow_1p08V_125C`` with the SRAMs' slow view), ideal clocks, placement
parasitics, 0.25 ns setup uncertainty and 5% derates on cells and nets. Scan
flops and the RTL's clock gates are in. Hold is not repaired before the clock
tree, so the hold figures below are only recorded.

Run A: packer chain
-------------------

The first placement used a working copy of the coder before its packer was
restructured, the plan's outline of 1,660.32 x 529.20 um and global placement
without timing. It missed setup by about 12% of the period::

   WNS -1.03 ns, TNS -138.7 ns, 900 failing endpoints before repair_timing, 287 after
   u_coder/u_packer/pending_count[4] -> word_data[55], about 40 stages

All but one failing endpoint were in the packer, where the carry into the
held word rippled through a nand4/nor3 chain with rebuffer chains added by
repair. Two fixes followed. The packer now adds the carry to pre-incremented
words and keeps an all-ones flag for its pending bits, so the carry-out is
known at the start of the cycle (its worst path in a unit synthesis fell from
11.4 ns to 5.4 ns). Global placement is now timing-driven, which on the same
database alone gave +0.03 ns.

Runs 1 to 3: outline and grid
-----------------------------

Run 1 placed the complete RTL on the plan's outline at 49.5% utilization and
met setup with +0.92 ns. Run 2 moved to the outline derived from the
synthesized cell area (1,643.04 x 521.64 um, see the specification's
floorplan section) at 51.8%. It met setup with +0.84 ns, and a global-route
trial had no overflow (Metal2 58%, Metal3 56%), but the estimated static drop
on VDD was 2.52%::

   pdngen dropped the core vias on the first rail above each context table

The halos kept the vias off that rail, so it was fed from the gap between the
tables, 700 um away. Run 3 records the halos only after the grid is built.
The estimated drop fell to 0.13% on VDD and 0.15% on VSS (activity 0.2, fed
at every TopMetal1 pin), with timing and utilization as in run 2.

Worst setup paths of run 3:

=========  ======  ==================================================================
Slack      Stages  Path
=========  ======  ==================================================================
+0.845 ns  12      u_coder/u_fetch/slot_ctx[0] to u_coder/u_fetch/read_entry_valid
+1.156 ns  0       previous-frame SRAM A_DOUT to u_prev_store/fetched_word
+1.522 ns  23      u_coder/u_packer/pending_count[2] to u_coder/u_packer/word_data[46]
+1.981 ns  33      u_coder/u_prob/bin_lps_probability[2] to u_coder/u_range/range_q[5] (loop 2)
+2.127 ns  25      u_coder/u_fetch/fetched_ctx[6] to u_coder/u_prob/bin_lps_probability[1] (loop 1)
=========  ======  ==================================================================

``signoff run --early`` on the run 3 database gave SIGNOFF PARTIAL with lock,
constrained, exceptions and sdc passing in both modes. The clock tree, hold
repair and routing were not run in these runs.
