Change patches
==============

A change after a release is carried by patches of the sources in this
folder. make applies them to a copy of ``rtl/``, ``model/``, ``tb/``,
``tests/gen_cases.py``, ``tests/cases`` and ``design.json`` under
``build/eco/src``, so that the sources of the release stay as they are and
make still rebuilds its database. The change's stages then build the
changed logic from spare cells on the metal layers of the release's final
database (the physical design guide, section A metal-only change), or copy
the changed cones into it with new cells (same guide, section Functional
ECO).

The folder holds the change of release 1.4 (the specification's section
Length-error pass), made on the metal layers of release 1.3 alone:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - ``CTRL`` bit 2 in the core registers, the pass rule in the output
       unit, ``METAL_REV`` at 1
   * - ``model.patch``, ``gen_cases.patch``
     - The model and the case generator of release 1.4
   * - ``cases/``
     - The generated cases of the runs that change (``errors``,
       ``tracker``, ``backpressure``, ``axi``, ``core_reset``,
       ``axi_reset``), written by the patched generator
   * - ``design.patch``, ``design_bench.patch``
     - The copy's ``design.json``, which names the copy's sources and runs
   * - ``faults/``
     - Deliberate bugs of the change, which the bench must catch on the
       patched copy
   * - ``plant_fault.sh``
     - Plants a fault of the sources (``tests/faults``) in the patched copy
   * - ``base_layers_1_3.txt``
     - Fingerprint of release 1.3's base layers, written by
       ``scripts/base_fingerprint.py`` from the final DEF of a rebuild of
       ``v1.3``

The flush of release 1.2 was the last change made with new cells, and its
patches, cases, deliberate bugs and sign-off configuration stay in the
commits of release 1.2. From release 1.3 the flush is part of the sources.

To write the cases again, make the patched copy and run its generator:
``make eco-src``, then ``python3 build/eco/src/tests/gen_cases.py RUN ...
--out eco/cases`` for each run that changes.

Patches
-------

A patch is a unified diff for ``patch -p1`` at the root of the copy, and
make applies every ``eco/*.patch`` in name order. The targets of
``eco/eco.mk`` exist only while at least one patch is here. A patch that
changes the bench cases is paired with the generated cases of the changed
runs in ``eco/cases/``, which make copies over the copy's ``tests/cases``.
The copy's ``design.json`` must then name the copy's RTL, testbench, model
and cases, because the bench runs from the project's root. Its runs read
``+test=../../build/eco/src/tests/cases/<run>``, and the sign-off names a
run after the last part of that path.

The change's sign-off configuration is ``signoff/scid_metal.toml`` unless
``ECO_CONFIG`` names another. It includes the locked limits of the change,
starts its ``[frozen]`` table from ``build/flow/final/scid.def``, lists
the change's own goals and its deliberate bugs, and names the copy's
``design.json``. ``ECO_KIND`` chooses the stages: ``metal`` (the default)
builds the change from spare cells on M1 to M4, ``cones`` copies the
changed cones with new cells as the flush of release 1.2 did.
