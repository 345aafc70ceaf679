.. Written by make handoff (scripts/handoff.py) on 2026-12-29 19:24 UTC.
   Do not edit: make handoff writes it anew.

=================
Hand-off manifest
=================

The hand-off views of the post-ECO assembly, the lane ``menard_lane_eco`` and the top
``menard_top_eco``, as ``make handoff`` wrote them to ``build/handoff/``. They were
written at commit ``7b44167666f44e8946f5ae70edeb20daac7cd074``, with 1 tracked files changed in the working tree. The sizes are in bytes.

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
     - 2026-12-29 19:07 UTC
     - 1 of these views, all equal
   * - ``menard_top_eco``
     - PASS
     - yes
     - 2026-12-29 19:20 UTC
     - 6 of these views, all equal

The sign-off run log begins: ``2026-12-29T14:31:38Z start at commit 7b44167 --record``.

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
     - ``5c89f89c3e1498fcada7027c0f839ffce662d6e246cbdcdc1ef785a09124aa98``
     - top timing view, slow (``build/handoff_views/menard_top_slow.lib``)
   * - ``menard_top_typ.lib``
     - 136,590
     - ``0056b7e5fd6cedae70c7c84fb82312cff8c2ac371f7981550356b963cf2dc61c``
     - top timing view, typ (``build/handoff_views/menard_top_typ.lib``)
   * - ``menard_top_fast.lib``
     - 136,593
     - ``31f8393b73aec241e689a4d08473db376c8fc62487e73157a7aee273d932f87a``
     - top timing view, fast (``build/handoff_views/menard_top_fast.lib``)
   * - ``menard_top.gds``
     - 71,361,870
     - ``7c5b0c1911a145d03eb107c02d71fb7bfa8726d3f33d41e5c2767170f1b93ca8``
     - top layout, lanes merged, 452 dates set to 1970-01-01 00:00:00 (``build/menard_top_eco/6_final.gds``)
   * - ``menard_top.v``
     - 6,619,485
     - ``74b18781fb2ed7f53482c60925b4941597cc26466800e6cc407d8b3188ec49a7``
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
     - 38,969,728
     - ``d7a57dfd4392e858c6dff045aee74307d6af72236a5b47aa53dad34acb85f728``
     - top parasitics, slow, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_top_typ.spef``
     - 38,969,725
     - ``3073ef2637411026f91fa18403cdafce89d0fdc8873666791f981462af742bc1``
     - top parasitics, typ, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_top_fast.spef``
     - 38,969,728
     - ``a239186be6c08d0b6d31ca7e9a021fd7995863c733636405c6f4f4d98edf36ad``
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
     - ``a6f3c23a1bd1f0b420521656c2f4ad3c291c60a041995a067feccbee04767ec6``
     - top constraints, func, slow (``constraints/menard_top.sdc``)
   * - ``menard_top_func_typ.sdc``
     - 6,902
     - ``e5a0adcda2c5143bfb335689efbe908138cbc7b7d1dd457a488793a2e725323e``
     - top constraints, func, typ (``constraints/menard_top.sdc``)
   * - ``menard_top_func_fast.sdc``
     - 7,062
     - ``a457f1b0ac51e34d157ffc01f5e66e8155c50f0d9c40f8b028f3b5c257df9def``
     - top constraints, func, fast (``constraints/menard_top.sdc``)
   * - ``menard_top_shift_slow.sdc``
     - 4,287
     - ``e2ad6d68f96cb2f57c4e35ce0e00ff0d06d2597d417cd98ec801b1950ccd211e``
     - top constraints, shift, slow (``constraints/menard_top_shift.sdc``)
   * - ``menard_top_shift_typ.sdc``
     - 4,286
     - ``73d010e4e6bb09b795ff2caa4b553be89f6ca79674cd3978f45d5d6a3981df68``
     - top constraints, shift, typ (``constraints/menard_top_shift.sdc``)
   * - ``menard_top_shift_fast.sdc``
     - 4,342
     - ``9c505e2dc35a40691cd517d12e7a5de7d87f5ded2928f0c878bce4c232ec0294``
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
top   func  slow   setup +0.098469     +0.098469      +0.000
top   func  slow   hold  +0.126964     +0.126964      +0.000
top   func  typ    setup +2.018220     +2.018220      +0.000
top   func  typ    hold  +0.115327     +0.115327      +0.000
top   func  fast   setup +2.948501     +2.948501      +0.000
top   func  fast   hold  +0.032591     +0.032591      +0.000
top   shift slow   setup +25.656245    +25.656246     +0.001
top   shift slow   hold  +0.126983     +0.126983      +0.000
top   shift typ    setup +27.316020    +27.316020     +0.000
top   shift typ    hold  +0.115320     +0.115320      +0.000
top   shift fast   setup +28.247324    +28.247325     +0.001
top   shift fast   hold  +0.031408     +0.031408      +0.000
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
