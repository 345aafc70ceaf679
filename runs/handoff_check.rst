Hand-off constraints that stand alone
=====================================

Release 1.0 handed over the files of ``constraints/``, which source the
sign-off command's own ``sdc.tcl``. That file sets each port budget against
the clock pin of the register nearest the layout's mean clock arrival, and a
chip integrator does not have it (design review, finding 26). Its GDS and
SPEF also carried the date of their run, so that a rebuild from a clean
checkout at commit 183b188, equal to run S8 in every sign-off figure, in the
netlist, LEF, Liberty, SDC and layout picture, still gave other SHA-256
values for them.

Fix
---

``make handoff`` now evaluates each constraint file for each mode and corner
as sign-off did, with sign-off's mode settings and the reference register
that sign-off chose at that corner (read from its run folder), and writes
the commands that resulted as plain SDC (``flow/handoff/plain_sdc.tcl``).
No single register lies within 2 ps of the mean arrival at both slow and
fast (the best misses by 3.4 ps in the lane and by 13 ps for the top's
``core_clk``), so each corner has its own file: 12 files for two levels, two
modes and three corners. Each ends with ``set_propagated_clock`` and
on-chip-variation analysis, which sign-off applies, and keeps the reason of
every exception as the comment above it.

A plain OpenSTA session (``flow/handoff/timing.tcl``) then reads only the
hand-off's netlist, Liberty, SPEF and the new SDC with the kit's cell and
SRAM Liberty, and ``make handoff`` fails where its worst setup or hold
slack differs from sign-off's by more than 2 ps, or where a figure is
missing or cannot be read. The GDS copies get a fixed date in every BGNLIB
and BGNSTR record and the SPEF copies a fixed ``*DATE`` line. Every other
byte is compared with the source, and ``strmxor`` finds no difference
between each GDS copy and its source.

Run H1
------

Run H1 is ``make handoff`` on a copy of run S8's build folder with the
hand-off scripts of commit 3436ac0, four sessions side by side.

=====  =====  ======  ==================  ==================  ===========
Level  Mode   Corner  Setup, sign-off /   Hold, sign-off /    Largest
                      plain (ns)          plain (ns)          difference
=====  =====  ======  ==================  ==================  ===========
lane   func   slow    +0.432051 /         +0.186980 /         0
                      +0.432051           +0.186980
lane   func   fast    +3.078875 /         +0.055294 /         0
                      +3.078875           +0.055294
lane   shift  slow    +5.843215 /         +0.186999 /         0
                      +5.843215           +0.186999
lane   shift  fast    +7.395174 /         +0.055320 /         0
                      +7.395174           +0.055320
top    func   slow    +0.101061 /         +0.089690 /         0
                      +0.101061           +0.089690
top    func   fast    +3.072445 /         +0.052191 /         0
                      +3.072445           +0.052191
top    shift  slow    +25.979645 /        +0.086032 /         0.001 ps
                      +25.979646          +0.086032
top    shift  fast    +28.339247 /        +0.052185 /         0.001 ps
                      +28.339248          +0.052185
=====  =====  ======  ==================  ==================  ===========

The typical corner agreed as well. ``make handoff-fault`` raises the lane's
functional setup uncertainty from 0.25 ns to 0.26 ns at the slow corner,
and the check fails as it must::

   fault caught: 1 slacks differ from sign-off by over 2 ps: lane func slow setup +0.422051 against +0.432051 ns

Two runs of ``make handoff`` on that folder, the second after the top's
views had been written again, gave equal SHA-256 values for all 30 files
(``menard_top.gds`` ``90d8ab35…af46``, ``menard_top_slow.spef``
``9a0ae397…51fa``). Both runs copied the same layout, so this shows that
the copies no longer depend on the date of the run, not that two builds
lay out equally. The release run's manifest lists the files.

After a rename inside the SDC writer, ``make handoff`` and ``make
handoff-fault`` were run again on the same folder and gave the same
slacks and the same caught fault. On the build of runs E6 and TE1,
``make handoff`` stops before it writes anything, as it must, because the
release runs in that folder are run S8's and do not match the new
layouts::

   handoff: FAIL build/menard_lane_eco/6_final.gds has changed since build/signoff/release/menard_lane_eco/report.json recorded it

The hand-off of release 1.1 therefore comes from its ``make signoff``,
which has not been run.

Found on the way
----------------

The flow and sign-off read the standard-cell Liberty of the IHP platform of
OpenROAD-flow-scripts, revision 0.1.3. The kit's ``libs.ref`` holds revision
0.1.4, whose tables differ. A plain OpenSTA run of run S8's hand-off with the
0.1.4 files, outside ``make handoff``, gave the top's functional setup at
slow as -0.137 ns (against +0.101 ns), its shift hold at fast as +0.010 ns
(against +0.052 ns), and the lane's functional setup at slow as +0.333 ns
(against +0.432 ns). The block is closed on revision 0.1.3 only, and the
integration notes say so (design review, finding 28). The check was not run
on the ``make signoff`` flow with 0.1.4, and no closure on it was tried.
