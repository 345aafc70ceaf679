===========================
Fourth previous-frame class
===========================

The ECO takes the previous-frame class of stage C from min(prev, 2) to
min(prev, 3), which raises the contexts from 144 to 192. The context index
keeps its width (``{ring[3:0], prev[1:0], neighbour[1:0]}``), and its highest
value stays 191. The store, the pipeline, the loops, the ports, the registers,
the ID value and the packet format do not change.

The design in ``rtl/``, ``tb/`` and ``tests/cases/`` stays without the ECO,
so that ``make`` builds the pre-ECO lane and top as well as the ECO'd ones. The
ECO is applied to a copy instead.

Patches
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``menard_context.patch``
     - ``previous_class`` in ``rtl/menard_context.sv`` becomes 0 in a key
       frame, else min(prev, 3)
   * - ``benches.patch``
     - ``PREV_CLASSES`` of both testbenches becomes 4, and ``CASES_DIR``
       becomes ``build/eco/src/tests/cases/``

Both are unified diffs for ``patch -p1``, applied in the copy's root.

Building the copy
=================

Run::

   make eco-src

It copies ``rtl/``, ``tb/`` and ``tests/cases/`` to ``build/eco/src/``,
applies the patches, and then writes every case again with
``model/menard_model.py cases --prev-classes 4``. It checks the new cases with
``check --prev-classes 4``, which compares every stored word with the model
and decodes the words back to the pixels. The logs are
``build/eco/cases.log`` and ``build/eco/check.log``. The target reruns only
when one of its inputs changes, which a content stamp in
``build/eco/stamps/src`` records. The copy must lie in ``build/eco/src``
whatever ``BUILD`` is, because the ECO's design files and the patched benches
name that path.

A patch that no longer applies, a case whose class coverage falls short and a
model check that fails each stop the target.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Design file
     - Configuration
   * - Lane
     - ``designs/menard_lane_eco.json``
     - ``signoff/menard_lane_eco.toml``
   * - Top
     - ``design_eco.json``
     - ``signoff/menard_top_eco.toml``

The design files are those of the signed-off design with every RTL, bench and
case path moved into ``build/eco/src/``. The configurations include the same
locked limits files and keep the modes, port budgets, crossings and scan
entries of the signed-off ones. Their layout paths name
``build/menard_lane_eco/`` and ``build/menard_top_eco/``.

The function checks of both levels run with::

   make ci-eco
