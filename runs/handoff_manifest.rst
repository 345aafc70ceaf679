.. Written by make handoff (scripts/handoff.py) on 2027-01-01 17:26 UTC.
   Do not edit: make handoff writes it anew.

=================
Hand-off manifest
=================

The hand-off views of the post-ECO assembly, the lane ``menard_lane_eco`` and the top
``menard_top_eco``, as ``make handoff`` wrote them to ``build/handoff/``. They were
written at commit ``532eaba7e58766b2c6c1ae42894e85356b70ede7``, with 1 tracked files changed in the working tree. The sizes are in bytes.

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
     - 2027-01-01 16:58 UTC
     - 1 of these views, all equal
   * - ``menard_top_eco``
     - PASS
     - yes
     - 2027-01-01 17:21 UTC
     - 6 of these views, all equal

The sign-off run log begins: ``2027-01-01T10:37:13Z start at commit 532eaba --record``.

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
     - ``1577700bd7df57c131df91571d4c473a18f4c71dec3c3c79a1f0f3f2181b10de``
     - lane timing view, slow (``build/menard_lane_eco/views/menard_lane_slow.lib``)
   * - ``menard_lane_typ.lib``
     - 98,280
     - ``b3c7411b51547aef99a1b4e2f2102e09ebc6a4ec183b840308bb0c4a6b3002f8``
     - lane timing view, typ (``build/menard_lane_eco/views/menard_lane_typ.lib``)
   * - ``menard_lane_fast.lib``
     - 98,279
     - ``3de5e37a1984afa7bba8f7fe9456db47740844386ec039f0570b317fea465b9e``
     - lane timing view, fast (``build/menard_lane_eco/views/menard_lane_fast.lib``)
   * - ``menard_lane.gds``
     - 21,425,308
     - ``58febd45e0d674467b477e88fde0d1afccbf77b36a4918649d5858dd1559830d``
     - lane layout, 335 dates set to 1970-01-01 00:00:00 (``build/menard_lane_eco/6_final.gds``)
   * - ``menard_lane.v``
     - 3,122,121
     - ``ef9db8ae236da64b1bd7bc432442eb1654d1f2affbcfb3ba5aa85f022cffdde4``
     - lane netlist with scan (``build/menard_lane_eco/6_final.v``)
   * - ``menard_top.lef``
     - 28,826
     - ``92c0a0e99c92114e82ba0d1bec3b682973fda9aff9a7eaf1655f0c7d77b8c13e``
     - top abstract (``build/handoff_views/menard_top.lef``)
   * - ``menard_top_slow.lib``
     - 136,592
     - ``af7511c9bd6a7d7dc88068e99abf04036e42fe9f718d27db4781e1adf2a43bd7``
     - top timing view, slow (``build/handoff_views/menard_top_slow.lib``)
   * - ``menard_top_typ.lib``
     - 136,590
     - ``f2f80dbc5a3563f57ea122121c89e4535d9f3975b8f13653939a16d5c9a202bc``
     - top timing view, typ (``build/handoff_views/menard_top_typ.lib``)
   * - ``menard_top_fast.lib``
     - 136,592
     - ``bef5b2afc1168657bcf52a4beb80e336d6a9de49e51c2a2b7a59b001d3140d5d``
     - top timing view, fast (``build/handoff_views/menard_top_fast.lib``)
   * - ``menard_top.gds``
     - 71,241,540
     - ``5df428587cce59e3c00e36e3f9e885ba7a885b2c5b7203e04f6dd2488c595150``
     - top layout, lanes merged, 452 dates set to 1970-01-01 00:00:00 (``build/menard_top_eco/6_final.gds``)
   * - ``menard_top.v``
     - 6,607,681
     - ``2ee7da717039c35736b8541e0e7fc90014dfeddb8be41355b2012890bd426cee``
     - top netlist with scan (``build/menard_top_eco/6_final.v``)
   * - ``menard_lane_slow.spef``
     - 16,122,839
     - ``81bb14482295dbaf0ee7fbdfa021e3abad226db47ace416aa7fc4d444dba57f5``
     - lane parasitics, slow, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_lane_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_lane_typ.spef``
     - 16,122,836
     - ``d53c39a69c467c6b3d17993dee1d24bc6610577986a349a34ef610f3e6dc95e0``
     - lane parasitics, typ, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_lane_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_lane_fast.spef``
     - 16,122,839
     - ``0e37104a4a7006853422e2d48d4123ad6376847289c61497421c7a7afc54e375``
     - lane parasitics, fast, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_lane_eco/parasitics/fast_1p32V_m40C.spef``)
   * - ``menard_top_slow.spef``
     - 38,819,257
     - ``829cbf4e8fe6a4ceddfa1711dc942028be505c692b5978fc88cea5591debf375``
     - top parasitics, slow, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_top_typ.spef``
     - 38,819,254
     - ``1e45b66824944969e835aaac5662c4a593c67f088d78cdbef88d441b5d859d6e``
     - top parasitics, typ, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_top_fast.spef``
     - 38,819,257
     - ``0eaf7459520acdd333229f38a3c922359137b08c166a21eb7fdd01ae5138e6dc``
     - top parasitics, fast, from sign-off, date set to 1970-01-01 00:00:00 (``build/signoff/menard_top_eco/parasitics/fast_1p32V_m40C.spef``)
   * - ``menard_lane_func_slow.sdc``
     - 5,069
     - ``a4e1f900b68f7189be3edf770dfa891080a44eadbf1042b885ebc8bd379ade76``
     - lane constraints, func, slow (``constraints/menard_lane.sdc``)
   * - ``menard_lane_func_typ.sdc``
     - 5,011
     - ``7d44ffb1dbaac41075f82627db43fe204263441a073c971c5efa570a571546cd``
     - lane constraints, func, typ (``constraints/menard_lane.sdc``)
   * - ``menard_lane_func_fast.sdc``
     - 4,993
     - ``5b9bbb3e4ec778431301619e57daf32cc8530a8bad41ebfeb8b4033829d74dc5``
     - lane constraints, func, fast (``constraints/menard_lane.sdc``)
   * - ``menard_lane_shift_slow.sdc``
     - 3,697
     - ``b523a1bad1ad04ccc4012094c6203e429dbc4d438b77fe2ebc2753b932d84988``
     - lane constraints, shift, slow (``constraints/menard_lane_shift.sdc``)
   * - ``menard_lane_shift_typ.sdc``
     - 3,663
     - ``38b2404d6d10512afe952c97567f3a5e1a3e0244bf9470a2edd3b135539f8453``
     - lane constraints, shift, typ (``constraints/menard_lane_shift.sdc``)
   * - ``menard_lane_shift_fast.sdc``
     - 3,653
     - ``48ee95830b8e5ee999e8b26dba4cb8a3551a9188c9c9ab3b3026f14384044bfc``
     - lane constraints, shift, fast (``constraints/menard_lane_shift.sdc``)
   * - ``menard_top_func_slow.sdc``
     - 7,085
     - ``a6deff78f81654b4e78ef907bbb86103af5b78fdb2df733dd54ed03d4be36ae3``
     - top constraints, func, slow (``constraints/menard_top.sdc``)
   * - ``menard_top_func_typ.sdc``
     - 6,777
     - ``0840bac1d98633d3ca88170ec3da35e768cc2778784b534468103903baf08776``
     - top constraints, func, typ (``constraints/menard_top.sdc``)
   * - ``menard_top_func_fast.sdc``
     - 7,060
     - ``1aa38598bef134bd15e393d2cf7cb774a400369584fde58a58e9786305ba1482``
     - top constraints, func, fast (``constraints/menard_top.sdc``)
   * - ``menard_top_shift_slow.sdc``
     - 4,362
     - ``4b98cef56ec71ed96531b197adcf927975c49666eb95cdaa9c10de5863c85dda``
     - top constraints, shift, slow (``constraints/menard_top_shift.sdc``)
   * - ``menard_top_shift_typ.sdc``
     - 4,361
     - ``f37e266706c587a5ae8b605d5d79773e0e748cc95a145e0e00fa3c72049e7dd7``
     - top constraints, shift, typ (``constraints/menard_top_shift.sdc``)
   * - ``menard_top_shift_fast.sdc``
     - 4,332
     - ``6511fea7b15ca2294fda7fc1704131cfd01e0fff0681726a77414cae059cbb17``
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
lane  func  slow   setup +0.655489     +0.655489      +0.000
lane  func  slow   hold  +0.159962     +0.159962      +0.000
lane  func  typ    setup +2.498278     +2.498278      +0.000
lane  func  typ    hold  +0.090862     +0.090862      +0.000
lane  func  fast   setup +3.074193     +3.074193      +0.000
lane  func  fast   hold  +0.052558     +0.052558      +0.000
lane  shift slow   setup +5.833733     +5.833734      +0.001
lane  shift slow   hold  +0.159962     +0.159962      +0.000
lane  shift typ    setup +6.835565     +6.835565      +0.000
lane  shift typ    hold  +0.090839     +0.090839      +0.000
lane  shift fast   setup +7.389578     +7.389578      +0.000
lane  shift fast   hold  +0.052583     +0.052583      +0.000
top   func  slow   setup +0.043889     +0.043889      +0.000
top   func  slow   hold  +0.119721     +0.119721      +0.000
top   func  typ    setup +1.927377     +1.927377      +0.000
top   func  typ    hold  +0.115076     +0.115076      +0.000
top   func  fast   setup +2.833218     +2.833218      +0.000
top   func  fast   hold  +0.052348     +0.052348      +0.000
top   shift slow   setup +25.495620    +25.495621     +0.001
top   shift slow   hold  +0.119738     +0.119738      +0.000
top   shift typ    setup +27.225948    +27.225948     +0.000
top   shift typ    hold  +0.115047     +0.115047      +0.000
top   shift fast   setup +28.132638    +28.132638     +0.000
top   shift fast   hold  +0.051821     +0.051821      +0.000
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
