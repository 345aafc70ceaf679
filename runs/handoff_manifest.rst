.. Written by make handoff (scripts/handoff.py) on 2026-12-27 13:31 UTC.
   Do not edit: make handoff writes it anew.

=================
Hand-off manifest
=================

The hand-off views of the post-ECO assembly, the lane ``menard_lane_eco`` and the top
``menard_top_eco``, as ``make handoff`` copied them to ``build/handoff/``. They were
copied at commit ``2185b9fda7af6308afef8d97bd705b9d99cad70b``. The sizes are in bytes.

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
     - 2026-12-27 13:18 UTC
     - 3 of these views, all equal
   * - ``menard_top_eco``
     - PASS
     - yes
     - 2026-12-27 13:29 UTC
     - 8 of these views, all equal

The sign-off run log begins: ``2026-12-27T10:02:25Z start at commit 2185b9f --record``.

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
     - ``93d1a36c4c0bdb5a794b1280156f630e314f55ff18dc7370e383101fef4372cb``
     - lane layout (``build/menard_lane_eco/6_final.gds``)
   * - ``menard_top.lef``
     - 28,826
     - ``92c0a0e99c92114e82ba0d1bec3b682973fda9aff9a7eaf1655f0c7d77b8c13e``
     - top abstract (``build/handoff_views/menard_top.lef``)
   * - ``menard_top_slow.lib``
     - 136,592
     - ``f6318b57c394f8b488297748ca6764a626a03eb60c52f1cc59d08e82eed3b87a``
     - top timing view, slow (``build/handoff_views/menard_top_slow.lib``)
   * - ``menard_top_typ.lib``
     - 136,590
     - ``15e9ad9c92948cb6dfb5b0c8d1ecbace0edd8ce4810e9627b518ac66c98918dd``
     - top timing view, typ (``build/handoff_views/menard_top_typ.lib``)
   * - ``menard_top_fast.lib``
     - 136,594
     - ``2c83d9d02316b665a90b68683ca5b17acc5e6ca56e35c255c01fdcdc9d764c60``
     - top timing view, fast (``build/handoff_views/menard_top_fast.lib``)
   * - ``menard_top.gds``
     - 68,678,670
     - ``8b1259f3af9bbc150b305e103348f4ed3f79671bd7db510d76c16fb7f815aeaa``
     - top layout, lanes merged (``build/menard_top_eco/6_final.gds``)
   * - ``menard_top.v``
     - 6,096,829
     - ``789dbd86dd47f7f4ea21e793d4d8d657ff2d3378add4eae0fd073b2a0e645120``
     - top netlist with scan (``build/menard_top_eco/6_final.v``)
   * - ``menard_lane_slow.spef``
     - 15,997,402
     - ``9a53d9c0c652e6c64512a208f0c3232f1b426a126f8eb881f7943e01daa973f8``
     - lane parasitics, slow, from sign-off (``build/signoff/menard_lane_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_lane_typ.spef``
     - 15,997,399
     - ``1e389cdaa8769469cad4080e5cb668d59ca7960fd5dcb69153f4091e4e0086cb``
     - lane parasitics, typ, from sign-off (``build/signoff/menard_lane_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_lane_fast.spef``
     - 15,997,402
     - ``6e4f894101decff19fcc0a84ec17cdcc0acf44db78e979fd25f65ba3d618162c``
     - lane parasitics, fast, from sign-off (``build/signoff/menard_lane_eco/parasitics/fast_1p32V_m40C.spef``)
   * - ``menard_top_slow.spef``
     - 36,571,844
     - ``d5266eb1d9989b901f60622a0cf673a4ec152c00079ef1bfa230e14c1f44775a``
     - top parasitics, slow, from sign-off (``build/signoff/menard_top_eco/parasitics/slow_1p08V_125C.spef``)
   * - ``menard_top_typ.spef``
     - 36,571,841
     - ``afc3e0792298774828cd2e424ace3be43044e5ce72d38e3b1887aca50cb16c8a``
     - top parasitics, typ, from sign-off (``build/signoff/menard_top_eco/parasitics/typ_1p20V_25C.spef``)
   * - ``menard_top_fast.spef``
     - 36,571,844
     - ``dced87aef763f4e3a6dcc178b7f5917e45705f1087c6e1427b57bd16e8cf9888``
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
