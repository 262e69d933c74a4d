Change patches
==============

A change after a release is carried by patches of the sources in this
folder. make applies every ``eco/*.patch`` to a copy of ``rtl/``,
``model/``, ``tb/``, ``tests/gen_cases.py``, ``tests/cases`` and
``design.json`` under ``build/eco/src``, so that the sources of the
release stay as they are and make still rebuilds its database. The
change's stages in ``eco/eco.mk`` then build the changed logic from spare
cells on the metal layers of the release's final database (the physical
design guide, section A metal-only change), or copy the changed cones into
it with new cells (same guide, section Functional ECO). Those targets exist
only while at least one patch is here, and no patch is here now.

A patch is a unified diff for ``patch -p1`` at the root of the copy, and
make applies the patches in name order. A patch that changes the bench
cases is paired with the generated cases of the changed runs in
``eco/cases/``, which make copies over the copy's ``tests/cases``. The
copy's ``design.json`` must then name the copy's RTL, testbench, model and
cases, because the bench runs from the project's root. Its runs read
``+test=../../build/eco/src/tests/cases/<run>``, and the sign-off names a
run after the last part of that path. The change's sign-off configuration
is ``signoff/scid_metal.toml`` unless ``ECO_CONFIG`` names another.
``ECO_KIND`` chooses the stages: ``metal`` (the default) or ``cones``.

Earlier changes
---------------

The sources hold the function of every earlier change, and the layout is
built from them. The patches of earlier changes stay in the tree outside
the build and CI, and run at the commits named here:

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Runs at
   * - Length-error pass, ``METAL_REV`` 1, on the metal layers of release
       1.3
     - ``release_1_4/`` (patches, cases, deliberate bugs, the fingerprint
       of release 1.3's base layers), ``signoff/scid_metal.toml``
     - 6007e5d, where they lie directly in ``eco/``
   * - Flush, new cells on the layout of 71856b4
     - In the commits of release 1.2
     - aae40c6
