.. Written by make handoff (scripts/handoff.py) on 2026-12-26 14:41 UTC.
   Do not edit: make handoff writes it anew.

=================
Hand-off manifest
=================

The hand-off views of the post-ECO assembly, the lane ``menard_lane_eco`` and the top
``menard_top_eco``, as ``make handoff`` copied them to ``build/handoff/``. They were
copied at commit ``c441c5fe4d319a4e8053c07e3159e00d9c7fc6c8``. The sizes are in bytes.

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
     - 2026-12-26 14:04 UTC
     - 3 of these views, all equal
   * - ``menard_top_eco``
     - PASS
     - yes
     - 2026-12-26 14:33 UTC
     - 8 of these views, all equal

Views
=====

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
     - ``60984dae2a5a27aefbc1f230eed10e4f0c72c537b18c1a7c13c545b6235ca93a``
     - lane timing view, slow (``build/menard_lane_eco/views/menard_lane_slow.lib``)
   * - ``menard_lane_typ.lib``
     - 98,283
     - ``7f4e68343468d081ccd7a1c3923c2fe3105b94de84d8ca4b0da1e5a04f53515f``
     - lane timing view, typ (``build/menard_lane_eco/views/menard_lane_typ.lib``)
   * - ``menard_lane_fast.lib``
     - 98,279
     - ``d628e1ba80e2390606899ebaf8bf5b5724511683521d53d5f6ae611a868e337c``
     - lane timing view, fast (``build/menard_lane_eco/views/menard_lane_fast.lib``)
   * - ``menard_lane.gds``
     - 21,308,166
     - ``e8494570ce0215119030da24599dd39f9350e9a73c81a5c537afd7b0fde5eae3``
     - lane layout (``build/menard_lane_eco/6_final.gds``)
   * - ``menard_top.lef``
     - 28,826
     - ``92c0a0e99c92114e82ba0d1bec3b682973fda9aff9a7eaf1655f0c7d77b8c13e``
     - top abstract (``build/handoff_views/menard_top.lef``)
   * - ``menard_top_slow.lib``
     - 136,591
     - ``9b335882efc27cf2ff9bab9fe5478c77552418e5c73115a3218edbe0c93bb28c``
     - top timing view, slow (``build/handoff_views/menard_top_slow.lib``)
   * - ``menard_top_typ.lib``
     - 136,590
     - ``8e8490a3211a9bb9c61dc8bf33c5a33bd1f2adf5afa6f27b84d8a80514f153e6``
     - top timing view, typ (``build/handoff_views/menard_top_typ.lib``)
   * - ``menard_top_fast.lib``
     - 136,594
     - ``deafe055535fcd7aa73df4aa99456f91ffe52637373ec9f605b3278845a35179``
     - top timing view, fast (``build/handoff_views/menard_top_fast.lib``)
   * - ``menard_top.gds``
     - 68,696,808
     - ``be2a142e602ee6924e5f856d7fdd2f8ec6ef7648c3336dc123138196692fe604``
     - top layout, lanes merged (``build/menard_top_eco/6_final.gds``)
   * - ``menard_top.v``
     - 6,096,894
     - ``0983a840c3356cc8a644c77e9cba3b2645f59c6147d32d377207819fa6953741``
     - top netlist with scan (``build/menard_top_eco/6_final.v``)
   * - ``menard_lane_slow.spef``
     - 15,997,404
     - ``b879c4f60b1f3dfd5ba7647cfee0b4323a543ebb85681558e74b252fcbfbcef9``
     - lane parasitics, slow, from sign-off (``build/signoff/menard_lane_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_lane_typ.spef``
     - 15,997,401
     - ``4c24975bd1502cd8860c7893d4250835dd7b471b09bcd1f5896161447f16f67e``
     - lane parasitics, typ, from sign-off (``build/signoff/menard_lane_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_lane_fast.spef``
     - 15,997,404
     - ``36fffb91c4e5710d23ed1f2171aa5c93037f717dc08ad5ec1a6de49923947111``
     - lane parasitics, fast, from sign-off (``build/signoff/menard_lane_eco/parasitics/fast_1p32V_m40C.spef``)
   * - ``menard_top_slow.spef``
     - 36,591,342
     - ``3ff328d72f95acf661f7accfa88e6c563f800f8f26bfc219dd81a6b3c93ef2fe``
     - top parasitics, slow, from sign-off (``build/signoff/menard_top_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_top_typ.spef``
     - 36,591,339
     - ``ae1f8fa6e37b122aae565042779aacb6859d60ed42e7538f6b205e2711834e0e``
     - top parasitics, typ, from sign-off (``build/signoff/menard_top_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_top_fast.spef``
     - 36,591,342
     - ``3758506c926d3262357d54297cb6639fdf1be8f64dbae306cdadca5a097bd85c``
     - top parasitics, fast, from sign-off (``build/signoff/menard_top_eco/parasitics/fast_1p32V_m40C.spef``)
   * - ``menard_lane.sdc``
     - 3,484
     - ``6668d9bb9c2263b24bd07712afe2cb803983b1e3f62dbd3ab446e7b7a6b0a13d``
     - constraints (``constraints/menard_lane.sdc``)
   * - ``menard_lane_shift.sdc``
     - 2,391
     - ``79ba6da66e2c5b68c35756478a454957e9724470deb74e5072432cd417b50420``
     - constraints (``constraints/menard_lane_shift.sdc``)
   * - ``menard_top.sdc``
     - 4,992
     - ``3046e6595b96cab076504e8dafea0b101d4d92d78769b3f981e585e99f0e21e7``
     - constraints (``constraints/menard_top.sdc``)
   * - ``menard_top_shift.sdc``
     - 2,813
     - ``a7afac6bc8c7a5101bae2aebd07fd9c5bbd6de2c8ba1e2ae5a232f17d5e244d2``
     - constraints (``constraints/menard_top_shift.sdc``)
