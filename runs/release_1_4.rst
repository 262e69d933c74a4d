Release 1.4: length-error pass as a metal-only change on release 1.3
=====================================================================

Release 1.4 clears ``pass`` on a result whose codeword has a length error,
unless ``CTRL`` bit 2 (``LENERR_PASS``) is set, and reads 1 in
``METAL_REV``. It is made on the metal layers of release 1.3 alone, with
the spare cells of release 1.3's base layers: every cell, its place and
the fill are release 1.3's. The sources under ``rtl/`` stay release 1.3's,
and the change is carried by the patches in ``eco/``. This record gives
the change, its tests, the check of the base layers, the spares that it
uses, the nets that it reroutes and the figures beside release 1.3.

The change
----------

The specification's section Length-error pass (from release 1.4) and the
interface specification's status and register tables define it; they were
edited in place before any RTL (e3630fe), and marked from release 1.4. The
RTL patch (``eco/rtl.patch``) adds one register and two small functions:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - Core registers
     - ``lenerr_pass``, written with ``CTRL`` byte 0 as bits 0 and 1 are,
       reset synchronously by the core reset only, and read in ``CTRL``
       bit 2
   * - Output unit
     - The pass bit that the path scan loads into the result's status is
       ANDed with (no length error or bit 2)
   * - CSR
     - ``METAL_REVISION`` = 1, so bit 0 is driven by its high tie

Tests
-----

The bench keeps its twelve runs. ``eco/gen_cases.patch`` adds cases to
five runs and checks bits 2 to 0 of every ``CTRL`` read, which changes
``tracker`` too (only its read masks). ``errors`` holds codewords that end
early and late in repetition, shortening and puncturing with bit 2 clear
and set, with reads of ``CRC_FAIL``, ``DECODED`` and ``ERRORS``. ``axi``
writes 4, 5, 7, 6 and 0, writes with and without byte 0 strobed, and
flushes with 3, 7, 2 and 6. ``core_reset`` reads bit 2 and ``METAL_REV`` in
and after a core reset and in its first cycle. ``axi_reset`` resets the
AXI domain alone with bit 2 set and a length-error job in flight and one
after it, then reads 5 and writes in the first cycle after. ``backpressure``
writes bit 2 both ways while one length-error result waits on the port,
one in the held slot and a third in the output unit, and while a fourth is
decoded; the third one's scan ends 1,918 cycles before the write takes
effect, and the write lands about 1,100 cycles before the fourth one's
scan ends.

A first version of the backpressure case expected the third waiting result
to take the new bit 2. The RTL kept the pass of its scan end, as the rule
that pass is decided when a result is formed requires, and the
specification now says so for a result that waits while the port and the
held slot are full. The case expects that pass.

The new cases ran first on release 1.3's RTL (``rtl/`` of this commit,
the same as ``v1.3``), in a scratch root with ``tests/run_bench.sh``:

.. list-table::
   :header-rows: 1

   * - Run
     - First failing line on release 1.3
   * - ``errors``
     - ``cycle 4770 ERROR result 21 mismatch`` (status 0013 where 0012)
   * - ``backpressure``
     - ``cycle 44235 ERROR AXI read 004 = 00000001, expected 00000005 under mask 00000007``
   * - ``axi``
     - ``cycle 93 ERROR AXI read 044 = 00000000, expected 00000001 under mask ffffffff``
   * - ``core_reset``
     - ``cycle 8465 ERROR AXI read 044 = 00000000, expected 00000001 under mask ffffffff``
   * - ``axi_reset``
     - ``cycle 24157 ERROR AXI read 004 = 00000001, expected 00000005 under mask 00000007``
   * - ``tracker``
     - Passes (only its read masks changed)

On the patched copy every run passes (``bench`` 16 of 16 on
``signoff/scid_metal.toml``), with the decode interval (2,380 cycles) and
re-decode latency (1,932 cycles) of release 1.3.

Nine faults of the change are ``eco/faults/*.patch``, and release 1.3's 18
are planted in the patched copy by ``eco/plant_fault.sh``. ``faults`` on
``signoff/scid_metal.toml`` caught all 27 (727 s at ``-j 4`` on a loaded
machine, and 27 of 27 in 210 s in the whole run below):

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - ``lenerr_pass_ignored``
     - ``errors``, ``core_reset``, ``backpressure``, ``axi_reset``
   * - ``lenerr_pass_reset_high``
     - ``errors``, ``axi``, ``core_reset``, ``axi_reset``, ``tracker``
   * - ``lenerr_pass_axi_reset``
     - ``axi_reset``
   * - ``lenerr_pass_inverted``
     - ``errors``, ``core_reset``, ``backpressure``, ``axi_reset``
   * - ``pass_gated_at_port``
     - ``backpressure``
   * - ``crc_fail_from_crc``
     - ``errors``, ``backpressure``, ``core_reset``, ``axi_reset``
   * - ``lenerr_pass_not_read``
     - ``errors``, ``axi``, ``core_reset``, ``axi_reset``, ``backpressure``
   * - ``lenerr_pass_no_strobe``
     - ``axi``
   * - ``metal_rev_zero``
     - ``axi``, ``core_reset``
   * - Release 1.3's 17 flush faults and ``metal_revision_bit``
     - ``tracker``, and ``axi`` for the revision bit, as in release 1.3

The RTL has no signal that counts ``CRC_FAIL`` from the CRC alone, so
``crc_fail_from_crc`` carries a CRC-only pass beside the status to the
counter, the natural wrong design of that feature. Coverage on the patched
copy is 99.34% of lines and 98.89% of branches, and every line that the
change adds is reached. The mutant check draws the same 30 mutants over all
modules and 20 in control logic as on release 1.3, none on the changed
lines, and leaves the same five survivors (0, 8, 18, 26 and 29): 25 of 30,
with 26 needed, and 15 of 20 in control logic. The change's configuration
therefore has its own ``tool:`` row in ``signoff/pending``.

Base layers
-----------

``eco/base_layers_1_3.txt`` is the fingerprint of release 1.3's base
layers: a digest of every component's name, master, place and orientation,
fill included, for each 20 um tile, with the outline and rows and a count
for each master (569,212 components in 100 tiles). The build of the
recorded run of release 1.3 is no longer on the machine, so
``scripts/base_fingerprint.py`` wrote it from the final DEF of the rebuild
that ``make signoff`` made from a clean clone of ``v1.3``, the tag run of
release 1.3, whose ``record`` matched all 16 figures. The final DEF that
``make`` rebuilt in this checkout is byte for byte that DEF.

``make eco-base`` compares the rebuilt final DEF with the fingerprint
before the mapping. With one filler moved by one site (a copy of the DEF,
``ECO_BASE`` pointed at it), the change stopped there:

.. code-block:: text

   FIGURE base_fingerprint_differences 1
     tile 3 0 at (60, 0) to (80, 20) um: 00093e4555c68baa 4959 where the fingerprint has 44e51d44de482ec7 4959 (digest, cells)
   FAIL: /var/cache/ecotry/moved.def differs from the base layers of eco/base_layers_1_3.txt in 1 groups
   make: *** [eco/eco.mk:74: build/eco-moved/base.checked] Error 1

The check's bad-input runs (a moved cell, a missing file) are in
``tests/run_checks.sh``.

Logic change and used spares
----------------------------

``scripts/spare_map.py`` compared the final netlist of release 1.3 with the
netlist synthesized from the patched RTL. It moved ``METAL_REV`` bit 0 from
``u_low`` to ``u_high``, after which the CSR's read register no longer
differed, and found two changed registers, ``answer_data[2]`` of the core
registers and ``result_status[0]`` of the output unit, and one new one,
``lenerr_pass``. The proof of the other 1,147 registers of the core
registers, output unit and CSR found no other change. Each new data
function was found over the register's old data net and at most four base
nets, proved equal to the patched netlist by the solver (in the eighth,
second and eighth round of counterexamples), and mapped onto the island
kinds by synthesis. No gate needed an input held high.

.. list-table::
   :header-rows: 1

   * - Island
     - Spare
     - Function
     - Nets joined (inputs, output)
   * - 21
     - ``spare_i21_flop_0``
     - ``lenerr_pass`` (``QN`` is bit 2 inverted)
     - data from island 4, output on its chain net ``spare_i21_flop_0_qn``
   * - 21
     - ``nand2_0``, ``inv_x1_0``, ``oai21_0``
     - New data of ``answer_data[2]``: old data ``_059731_``, the address
       decode ``_053611_`` (address 0x001), ``_037656_`` and bit 2
     - ``_037656_``, ``_053611_``, ``_059731_``, ``spare_i21_flop_0_qn``;
       output to ``answer_data[2]/D``
   * - 33
     - ``inv_x1_0``, ``oai21_0``, ``oai21_1``
     - New data of ``result_status[0]``: old data ``_058556_``,
       ``_052749_``, the status's length-error bit (``_014639_``, the
       ``QN`` of ``result_status[4]``) and bit 2
     - ``_058556_``, ``_052749_``, ``_014639_``, ``spare_i21_flop_0_qn``;
       output to ``result_status[0]/D``
   * - 4
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_x1_0``,
       ``inv_x1_1``, ``aoi22_0``
     - Data of ``lenerr_pass``: its own output, the address decode
       ``_053611_``, the terms ``_023868_`` and ``_023811_`` of the write
       strobe and reset, and the captured data bit 2 (``_013063_``, the
       ``QN`` of ``captured_data[2]``)
     - ``_023868_``, ``_053611_``, ``_013063_``, ``_023811_``,
       ``spare_i21_flop_0_qn``; output to ``spare_i21_flop_0/D``

The full list with every net is ``build/eco/spares.tsv``, written by
``make eco-map``. In all 13 spare gates and one spare flop are used, and
``METAL_REV`` bit 0 moves to its high tie: 15 cells take part. The spare
flop keeps its clock leaf, scan enable and chain place, so the chains and
the clock tree are release 1.3's.

Routing
-------

``flow/metal_route.tcl`` applied the 57 edits (13 new nets, 44 pin moves)
in a session read from the DEF, held every other net as special wiring,
and routed the 33 nets whose pins changed on M2 to M4: the 13 new nets,
the 8 island tie nets that lost spare inputs, the two nets of ``METAL_REV``
bit 0 (``_025718_`` on pin ``L``, which loses its load, and ``_020897_``
on pin ``H``, which takes it) and the 10 base nets that gained a load.
The router reported 0 violations on those nets and 0 on the whole layout,
and every other net's DEF entry is byte for byte the base's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes of the 33 nets in release 1.3
     - In release 1.4
   * - M1
     - 175
     - 189
   * - M2
     - 349
     - 369
   * - M3
     - 116
     - 513
   * - M4
     - 8
     - 146
   * - V1, V2, V3
     - 175, 141, 15
     - 189, 167, 263
   * - M5 to M9, V4 to V9
     - 0
     - 0

The change therefore needs new masks for M1 to M4 and V1 to V3 only. No
connection needed M5, and the mapping left alone every base net with
wires above M4 (``_037657_``, an earlier candidate for the read patch, has
13 shapes there). ``flow/metal_final.tcl`` gave the outputs of the 923
unused spare gates empty nets of their own names. The shape counts come
from the DEF entries of the 33 nets in the final DEFs of both releases
(routing statements and vias by layer); the router's own figures for the
new wiring are 13.2 um on M2, 219.6 um on M3 and 287.1 um on M4, with 189,
167 and 263 vias on V1, V2 and V3.

Whole run
---------

``make signoff-record`` ran from a clean clone of commit 8bf2854 beside
the project's folder, in a build folder of its own, and took 3,256 s
(54 minutes). It checked free space, rebuilt release 1.3's layout to GDS
with its views, ran the route check, the own checks and the whole sign-off
on ``signoff/scid.toml``, and then built the change from that final
database and ran the change's route check, own checks, equivalence proof
and whole sign-off on ``signoff/scid_metal.toml``. Both wrote their
figures to ``runs/signoff.csv``: the base's 14 equal the record of release
1.3, and the change's 14 are new rows.

The rebuilt start matched the fingerprint (``FIGURE
base_fingerprint_differences 0``, 569,212 cells), and the mapping, the
route of the 33 nets and the final stage gave the figures of the sections
above: 14 spares and one tie swap, 82,767 held nets byte for byte the
base's, 0 router and layout violations, 923 open outputs named.

::

   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       18 of 18 items passed, 291 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       27 of 27 items passed, 210 s
   OPEN  mutants      1 of 2 items passed, 685 s
   SIGNOFF OPEN scid_metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

Both configurations are therefore open on the mutant score alone (25 of
30 caught, 26 needed, 15 of 20 in control logic), with the same draw and
survivors on each; every other check passed. ``frozen`` found 0 changes in
each of its 18 items (base layers, placement, clock tree, ports, pins, pin
order, outline, and M5 to M9 and V4 to V9) and gave 0 cells added,
removed, resized and moved, with 33 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 (base of this run)
     - Release 1.4
   * - Setup, ``func`` SS
     - +93.6 ps, ``u_decoder.u_control.compute_mode[10]`` to
       ``u_decoder.g_path[1].u_path.result[109]``
     - the same
   * - Hold, ``func`` and ``shift`` FF
     - +4.730 ps, ``axil_wdata[7]`` to ``u_csr.write_data[7]``
     - +4.702 ps, the same path
   * - Hold, ``func`` and ``shift`` SS
     - +19.5 ps, ``u_decoder.u_control.staging_load[0]`` to
       ``u_decoder.u_control.post_leaf_local[1][3]`` (pin ``SI``)
     - the same
   * - Setup, ``func`` TT and FF
     - +199.4 ps and +250.1 ps, ``desc_valid`` to ``u_tracker.desc_ready``
     - +200.0 ps and +249.7 ps, the same path
   * - Power at TT, ``test=workload``
     - 129.201 mW (macros 110.6 mW)
     - 129.202 mW
   * - Static IR drop, VDD and VSS
     - 1.426% and 1.4601%
     - 1.426% and 1.4603%
   * - Wire length, vias
     - 808,504 um, 1,017,734
     - 808,914 um, 1,018,022
   * - Synthesized cells, registers, timed endpoints
     - 69,858, 17,633, 75,928
     - 70,141, 17,634, 75,930 (synthesis of the patched RTL; the layout's
       79,644 cells are release 1.3's)
   * - Coverage, lines and branches
     - 99.34% and 98.89%
     - 99.34% and 98.89%

The worst paths of release 1.4 are release 1.3's, so every path through
the changed registers has at least those slacks; only the FF hold path at
an input port moved, by 0.03 ps. The own checks of the change in the same
run gave the route check's 0 failures in both modes (own timer, SS: setup
+86.5 ps, hold +19.3 ps; FF: +249.2 ps and +7.0 ps, as on the base), the
three DFM figures 0.000 um, 0 and 0.000 um, ``core_clk`` skew 42.0 ps and
insertion 310.0 ps, ``axi_clk`` 2.6 ps and 282.1 ps, SLVT 8.75% of 79,644
cells, 3,193 hold buffers (none added after release 1.3's stages), 16
chains that shift with 17,711 scan flip-flops, no control output unknown
after reset on the netlist, and the equivalence proof of the resynthesized
netlist against the patched RTL (2,003 compare points, 14 s), with
``equiv`` of the change's netlist against it (6 of 6).

The spare check, on the spares left free: 1,000 spares with 156 ties in 39
islands, 37 of them still complete (island 4 lacks ``nand2`` and ``nor2``,
island 33 ``oai21``), and every cell of the function within 33.9 um (x
plus y) of a complete island (release 1.3: 32.3 um), 0 of 78,488 beyond
40 um.

``make signoff`` from a clean clone of the tag ``v1.4`` (5dd7224) rebuilt
both layouts in 2,956 s and ended SIGNOFF OPEN with 29 checks passed on
the base and 30 on the change, ``record`` comparing all 16 figures of
each and only the mutant score open (``runs/signoff_record.rst``, section
Whole run from the tag of release 1.4).

Equivalence
-----------

The proof of the change runs in two steps, as release 1.2's did: ``make
eco-equiv`` proved the netlist synthesized from the patched RTL equal to
that RTL (2,003 compare points, 14 s, in the whole run), and the
sign-off's ``equiv`` proved the change's netlist equal to that netlist
(6 of 6). The direct proof of the change's netlist against the patched
RTL was tried twice after the whole run, in the same clone and build
folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Hints
     - Answer
   * - ``make eco-equiv-direct``
     - The synthesis of the patched RTL
     - None after 865 s of 1,200 s: the search for a relation between
       the registers used up its share at 861 s and found none; 1,002
       registers had no partner (84 of the reference found none, 171
       clock gates of the netlist), and 255 compare points rested on them
   * - ``make eco-equiv-direct ECO_DIRECT_STAGES=build/flow/synth/stages``
     - The synthesis of release 1.3, whose register names the change's
       netlist keeps
     - None after 867 s, with the same diagnosis (85 of the reference
       found none), 1,002 registers
       without partner

The checker's verdict line adds that the proof may hold if registers that
the reset leaves unset are chosen after it (``unset_registers:
chosen_after_reset``). That setting lets something off, so a pass under it
would say less than the two-step proof, and it was not tried. Why the
registers find no partner in the direct proof, when the base's final
netlist is proved against release 1.3's RTL with the same settings, was
not traced.

Views
-----

``make eco-views``, in the whole run above, wrote the hand-off views from
the change's final database, each corner in a session of its own. After
that run, in the same clone and build folder, ``make eco-views-readback``
read them back (exit 0, 17 s): the LEF, the GDS, the netlist in both modes
on the SS parasitics, and the timing models of SS, TT and FF, each in a
fresh session. The models came within 0.5 ps of the block at every sampled
port and corner, and every session that read the SPEF found 0
unannotated and 0 partially unannotated drivers (936 in release 1.3). ``make eco-abstract-route``
routed three chip nets across the abstract on the reserved M6 and M7
tracks only, with 0 violations and 0 wiring faults. ``make eco-picture``
drew ``runs/scid-eco-routed.png`` with the 15 cells marked (the used
spares and the moved tie); its pixels equal the committed picture's.

Continuous integration
----------------------

``.ci/run`` in a clean clone of the tag ``v1.4`` (5dd7224), with an empty
``HOME`` and nothing else on the machine, passed in 1,055 s (18 minutes),
of a limit of 180 minutes. Of the steps that it adds, ``test-eco``
(``lock``, ``design`` and ``bench`` of the change) took 35 s and
``test-eco-faults`` (the 27 faults on the patched copy) 363 s on the tests'
side, and the change's route and final stages with the route check 100 s,
``eco-frozen`` 124 s and ``eco-equiv`` 71 s on the layout side. The tests'
side, which sets the total, took 1,049 s, and the layout side 713 s.
An earlier run in a clean clone of commit 8bf2854 passed in 2,313 s
while the whole run of release 1.4 shared the machine.

Not checked or still open
-------------------------

- The mutant score over all modules stays at 25 of 30 with 26 needed on
  both configurations, the ``tool:`` rows of ``signoff/pending``. The
  block is not signed off.
- No direct proof of the change's netlist against the patched RTL
  decided, in two attempts with different hints (section Equivalence);
  the two proofs through the resynthesized netlist stand in.
- The route stage's own failure checks (a wrong pin, a net with wires
  above M4, a forced M5 shape, a held net that differs) were seen to fail
  once each in scratch runs; CI does not repeat them.
- The search for a patch is bounded (four base nets beside the old data,
  60 rounds); a larger change may find none and must then use the
  functional ECO.
- Three of the nine faults are caught by one run only
  (``pass_gated_at_port`` by ``backpressure``, ``lenerr_pass_axi_reset``
  by ``axi_reset``, ``lenerr_pass_no_strobe`` by ``axi``).
- ``tests/run_bench.sh`` cannot run the patched copy's ``design.json``
  unchanged, so the bench on the own clock-gate models ran on the copy only
  in scratch roots.
