.. Written by make handoff (scripts/handoff.py) on 2026-12-29 03:30 UTC.
   Do not edit: make handoff writes it anew.

=================
Hand-off manifest
=================

The hand-off views of the post-ECO assembly, the lane ``menard_lane_eco`` and the top
``menard_top_eco``, as ``make handoff`` wrote them to ``build/handoff/``. They were
written at commit ``925371e2c8bcb604054a4944104d3c89de3fd435``, with 2 tracked files changed in the working tree. The sizes are in bytes.

Sign-off runs
=============

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 24 30

   * - Configuration
     - Verdict
     - Release run
     - Report written
     - Files recorded by the run
   * - ``menard_lane_eco``
     - PASS
     - yes
     - 2026-12-28 22:26 UTC
     - 1 of these views, all equal
   * - ``menard_top_eco``
     - PASS
     - no
     - 2026-12-28 23:23 UTC
     - 6 of these views, all equal

The sign-off run log begins: ``2026-12-28T20:45:27Z start at commit 5f29a75 --record``.

Views
=====

The GDS and SPEF files are copies whose dates are set to 1970-01-01 00:00:00 UTC (the BGNLIB and
BGNSTR records of the GDS, the ``*DATE`` line of the SPEF), so that equal layouts give equal files.
Every other byte is that of the source, which ``make handoff`` compares after each copy, and
``strmxor`` finds no difference between each GDS copy and its source. The other views are copied
unchanged. Each SDC file is one mode at one corner, written from the file in ``constraints/`` that
sign-off read for it, which equals the one that its run recorded. It reads no other file, and its
port budgets count from the register that sign-off found nearest the mean clock arrival at that
corner.

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - File
     - Size
     - SHA-256
     - Contents and source
   * - ``menard_lane.lef``
     - 26,654
     - ``4f9a43d3d73e77d83f2b49bf9f5c419656c179ee75139ec52e4214a126085f4c``
     - lane abstract (``build/menard_lane_eco/views/menard_lane.lef``)
   * - ``menard_lane_slow.lib``
     - 98,287
     - ``e194277dd907b9b1e6053a62c0d7520a4ecbd096a369974a1927e9d2ad133d6a``
     - lane timing view, slow (``build/menard_lane_eco/views/menard_lane_slow.lib``)
   * - ``menard_lane_typ.lib``
     - 98,283
     - ``f837249df65aabbb2e3eca16234b558dbdb5b7093e64a484e756a522fe3053ff``
     - lane timing view, typ (``build/menard_lane_eco/views/menard_lane_typ.lib``)
   * - ``menard_lane_fast.lib``
     - 98,279
     - ``200be3b90353cb80e2cdbe09ec90574327a303f8380dc357cb57a93ce1b699ed``
     - lane timing view, fast (``build/menard_lane_eco/views/menard_lane_fast.lib``)
   * - ``menard_lane.gds``
     - 21,425,176
     - ``83b772eb89a9a4601c308f1380e9dbda88a1296db97929c614c54bdadbc6fae4``
     - lane layout, 335 dates set to 1970-01-01 00:00:00 (``build/menard_lane_eco/6_final.gds``)
   * - ``menard_lane.v``
     - 3,119,488
     - ``072e70d9c36366a99f896cd77a41bf46ba84fa51cd4b9a0842c9e854285c7018``
     - lane netlist with scan (``build/menard_lane_eco/6_final.v``)
   * - ``menard_top.lef``
     - 28,826
     - ``92c0a0e99c92114e82ba0d1bec3b682973fda9aff9a7eaf1655f0c7d77b8c13e``
     - top abstract (``build/handoff_views/menard_top.lef``)
   * - ``menard_top_slow.lib``
     - 136,592
     - ``d1a0ea691e330b81eb017fded5db8f75c835f3923cfa3cb871a72eccf3bab2c8``
     - top timing view, slow (``build/handoff_views/menard_top_slow.lib``)
   * - ``menard_top_typ.lib``
     - 136,590
     - ``42d3624750ed51b1f4f34382e988693c5be1c31194df7140846d5a3962e629e1``
     - top timing view, typ (``build/handoff_views/menard_top_typ.lib``)
   * - ``menard_top_fast.lib``
     - 136,593
     - ``2b12deffccdb2722cba38533599e1ac165cbf9b293b0e7f9a1b90f0391447256``
     - top timing view, fast (``build/handoff_views/menard_top_fast.lib``)
   * - ``menard_top.gds``
     - 71,317,004
     - ``07ac7cd775aebf673cd4776a62f46d505153ddce3c8852e9b0bacbafdda9b868``
     - top layout, lanes merged, 452 dates set to 1970-01-01 00:00:00 (``build/menard_top_eco/6_final.gds``)
   * - ``menard_top.v``
     - 6,618,808
     - ``43aa7ec7bcc7fdfc7e9e2ceb84d597f0e0ba93b3412548ace154276e37ecf30a``
     - top netlist with scan (``build/menard_top_eco/6_final.v``)
   * - ``menard_lane_slow.spef``
     - 16,097,106
     - ``3c4c279539a0dcdd24f93fe6eeb7ba96151e5f742539840b71ad0d80c0e3a69f``
     - lane parasitics, slow, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_lane_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_lane_typ.spef``
     - 16,097,103
     - ``3245f3f4e405438d68456b60c55829e842c4fa215f3cd5b8386ee2621249bf32``
     - lane parasitics, typ, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_lane_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_lane_fast.spef``
     - 16,097,106
     - ``95d124d13a901a9f972a97404a804654a0ddc7d4a707821c2e7121c510f5ebe1``
     - lane parasitics, fast, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_lane_eco/parasitics/fast_1p32V_m40C.spef``)
   * - ``menard_top_slow.spef``
     - 38,923,951
     - ``a2c6685b011022ece4938b2940fb10cdc646f11e681ab46bc65963a06f2a9972``
     - top parasitics, slow, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_top_typ.spef``
     - 38,923,948
     - ``92d7346bc6b5d16790a9856dc40536e75bdcbb2a5f8a119ed75d1d9f0f0e03e9``
     - top parasitics, typ, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_top_fast.spef``
     - 38,923,951
     - ``0b0570d9022509d51208b75af1f62b56a8e38035b15ec29768b77c44c8d5fe53``
     - top parasitics, fast, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/fast_1p32V_m40C.spef``)
   * - ``menard_lane_func_slow.sdc``
     - 5,373
     - ``b489e9786696d6296a2138b8d9c11349c8ffeaf81fa8e945f9427fef50dd0cb3``
     - lane constraints, func, slow (``constraints/menard_lane.sdc``)
   * - ``menard_lane_func_typ.sdc``
     - 5,372
     - ``f6fa76ff8f5ca679d255d8b4c71e91bc9ecf364e2a45197c2a327ed4d7f05d6e``
     - lane constraints, func, typ (``constraints/menard_lane.sdc``)
   * - ``menard_lane_func_fast.sdc``
     - 5,069
     - ``386574ddf625b9bd4a1a8934dc3cfb2e15e0afe999b070a1b5a98e470c04e270``
     - lane constraints, func, fast (``constraints/menard_lane.sdc``)
   * - ``menard_lane_shift_slow.sdc``
     - 3,873
     - ``8a80adb773860d8086aad03304d4d5af7c4155a7c740545881956819901d9dd0``
     - lane constraints, shift, slow (``constraints/menard_lane_shift.sdc``)
   * - ``menard_lane_shift_typ.sdc``
     - 3,872
     - ``60ba2153c7c8884756490f6f2c1fe5d79df574ca48424d5c4945b341d91fcc4c``
     - lane constraints, shift, typ (``constraints/menard_lane_shift.sdc``)
   * - ``menard_lane_shift_fast.sdc``
     - 3,697
     - ``c50e9c64dab3e85f32939a5c563cf54b41cce4446ba0fc3ca55d80cadb2d268e``
     - lane constraints, shift, fast (``constraints/menard_lane_shift.sdc``)
   * - ``menard_top_func_slow.sdc``
     - 6,903
     - ``6f1f82387c269673f8284845197e5ead3eee25c5b3ebf312e7f722b5cd769466``
     - top constraints, func, slow (``constraints/menard_top.sdc``)
   * - ``menard_top_func_typ.sdc``
     - 7,084
     - ``161a6d39c0dca4d0335c6ea747a51e63e812010878ab3760c6e93b46ca39f1e7``
     - top constraints, func, typ (``constraints/menard_top.sdc``)
   * - ``menard_top_func_fast.sdc``
     - 7,052
     - ``cea942ec8efa434258e8fc9fb0c27c2911f85f6d964bc61d45b1a2a03a8b1275``
     - top constraints, func, fast (``constraints/menard_top.sdc``)
   * - ``menard_top_shift_slow.sdc``
     - 4,287
     - ``4ebcfe9db539bb75b3813a211ae00711da1134a59e87cd5c66b8ec8442aa5352``
     - top constraints, shift, slow (``constraints/menard_top_shift.sdc``)
   * - ``menard_top_shift_typ.sdc``
     - 4,356
     - ``9d9ec7a9d6958062290c3763a82d8c57f07174b6202fc43e9124670f92106806``
     - top constraints, shift, typ (``constraints/menard_top_shift.sdc``)
   * - ``menard_top_shift_fast.sdc``
     - 4,332
     - ``9cb31b2e5eb3f91b3a0a499a89c84bb1bb8e89b9c13a3c0ddf73da7fcbdcc518``
     - top constraints, shift, fast (``constraints/menard_top_shift.sdc``)

Timing of the views
===================

``make handoff`` timed each level, mode and corner in a plain OpenSTA session (``sta``, with
``flow/handoff/timing.tcl``) that read only the hand-off's netlist, SPEF and SDC, the lane's
Liberty for the top, and the kit's Liberty that sign-off read. The worst setup and hold slacks
must lie within 2 ps of sign-off's figures, which come from the same parasitics
(``build/signoff/menard_lane_eco/report.json`` and
``build/signoff/menard_top_eco/report.json``). Recovery and removal
checks count as setup and hold, as in sign-off. Every slack below is within that limit.

===== ===== ====== ===== ============= ============== ===============
Level Mode  Corner Check Sign-off (ns) Plain STA (ns) Difference (ps)
===== ===== ====== ===== ============= ============== ===============
lane  func  slow   setup +0.359128     +0.359128      +0.000
lane  func  slow   hold  +0.119805     +0.119806      +0.001
lane  func  typ    setup +2.520511     +2.520511      +0.000
lane  func  typ    hold  +0.129043     +0.129043      +0.000
lane  func  fast   setup +3.098487     +3.098487      +0.000
lane  func  fast   hold  +0.033149     +0.033149      +0.000
lane  shift slow   setup +5.844290     +5.844291      +0.001
lane  shift slow   hold  +0.119825     +0.119825      +0.000
lane  shift typ    setup +6.842868     +6.842869      +0.001
lane  shift typ    hold  +0.129059     +0.129059      +0.000
lane  shift fast   setup +7.395356     +7.395357      +0.001
lane  shift fast   hold  +0.033173     +0.033173      +0.000
top   func  slow   setup +0.099384     +0.099384      +0.000
top   func  slow   hold  +0.148835     +0.148835      +0.000
top   func  typ    setup +2.017048     +2.017048      +0.000
top   func  typ    hold  +0.117713     +0.117713      +0.000
top   func  fast   setup +2.947875     +2.947875      +0.000
top   func  fast   hold  +0.033301     +0.033301      +0.000
top   shift slow   setup +25.652936    +25.652937     +0.001
top   shift slow   hold  +0.148855     +0.148855      +0.000
top   shift typ    setup +27.315048    +27.315049     +0.001
top   shift typ    hold  +0.117695     +0.117695      +0.000
top   shift fast   setup +28.246699    +28.246700     +0.001
top   shift fast   hold  +0.032121     +0.032121      +0.000
===== ===== ====== ===== ============= ============== ===============

The kit's Liberty read with them, the files that sign-off read:

* ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib`` (revision 0.1.3)
* ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.3)
* ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib`` (revision 0.1.3)
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib``
* ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib``
