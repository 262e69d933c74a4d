Functional ECO patches
======================

A functional change after a release is carried by patches of the sources in
this folder. make applies them to a copy of ``rtl/``, ``model/``, ``tb/``,
``tests/gen_cases.py``, ``tests/cases`` and ``design.json`` under
``build/eco/src``, so that the sources of the release stay as they are and
make still rebuilds its database. The ECO stages then copy the changed
cones into the release's final database (the physical design guide,
section Functional ECO). A change that spare cells can carry on the metal
layers alone needs no patch here (same guide, section Spare cells and
metal-only changes).

The folder holds no patch in this release. The flush of release 1.2 was
the last change made this way, and its patches, cases, deliberate bugs and
sign-off configuration stay in the commits of release 1.2. From release
1.3 the flush is part of the sources.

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

The ECO's sign-off configuration is ``signoff/scid_eco.toml`` unless
``ECO_CONFIG`` names another. It includes a locked copy of the block's
limits, starts its ``[frozen]`` table from ``build/flow/final/scid.def``,
lists the ECO's own goals and its deliberate bugs, and names the copy's
``design.json``.
