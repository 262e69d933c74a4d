Releases 1.0 to 1.5
===================

These are the release notes of releases 1.0 to 1.5 as the README gave them at
each release, each with the figures of its own recorded runs. A table or
section that they call "above" is the README's at the tag of that release.
Release 1.6 and its figures are in the README.

Release 1.5
-----------

Release 1.5 is the commit tagged ``v1.5`` (d5a5dce), a layout of the
sources of commit 978c92c built by ``make signoff-record``. Its targets
are in the README's targets table, in the column of release 1.5.

The run record is ``runs/release_1_5.rst``. What changed from release 1.4:

- An AXI reset of one AXI cycle no longer makes the core execute the last
  AXI access again. Under the AXI reset the core's answer toggle takes the
  request toggle's reset value, so the two agree after a reset of any
  length.
- A core reset of one cycle lets out no result of a discarded job and
  takes no LLR beat before its descriptor. ``res_valid`` and ``llr_ready``
  clear from the registered reset as well as from the pin.
- The timing models hold the block's derates in their input checks, and
  the chip derates the instance as any cell (the integration notes,
  section Hand-off views). ``make views-readback`` compares them with the
  block timed with its derates and now runs in ``make signoff``, with the
  abstract route.
- The sources hold the length-error pass and ``METAL_REV`` = 1 of release
  1.4, and the layout is built from them, so every cell and wire is new.
  The outline, pins, macro places, power grid and reserved tracks are as
  before. The chains are cut from the new placement.
- The ECO stage clears a clock trunk net that the route stage leaves with
  wire below M6, by blocking the far end of its piece for one round.
- The specification states when a reset may last one cycle and which
  transfers at its first edge belong to the discarded traffic, and eleven
  further behaviours that a reader had to guess (counters, ``SLOT_LEN``
  writes, window data beyond N, and more).

The bench has four new steps in ``core_reset`` and ``axi_reset``, each of
which failed on the sources before the mend, and three deliberate bugs put
each cause back. Every limit of the locked limits is met apart from the
mutant score.

Release 1.4
-----------

Release 1.4 is the commit tagged ``v1.4`` (5dd7224). Its sources under
``rtl/``, ``model/`` and ``tests/`` are release 1.3's, so ``make`` still
builds release 1.3's layout, and the change is the set of patches in
``eco/`` that make applies to a copy (``eco/README.rst``). The run record is
``runs/release_1_4.rst``.

What changed from release 1.3:

- ``pass`` is set when the chosen path's CRC is zero and the job has no
  length error, unless ``CTRL`` bit 2 is set, decided when the output unit
  forms the result. Bit 2 is a core register bit reset by ``core_rst_n``
  only, and a flush write of 3 clears it (the specification's section
  Length-error pass). ``METAL_REV`` reads 1.
- The change is made from 13 spare gates and one spare flip-flop of
  release 1.3's islands and the high tie of ``METAL_REV`` bit 0, on 33
  rerouted nets. Every cell, place and filler is release 1.3's, and no
  wire, via or fill changed on M5 to M9 or V4 to V9, so the change needs
  new masks for M1 to M4 and V1 to V3 only.
- A committed fingerprint of release 1.3's base layers
  (``eco/base_layers_1_3.txt``) is checked before the change starts, so a
  rebuilt start that differs from the held wafers stops it.
- The open outputs of the unused spares have nets of their own, and a
  timer reading the SPEF finds 0 unannotated drivers (936 in release 1.3).
- ``make signoff`` builds and signs off the change after the base, with
  its own configuration ``signoff/scid_metal.toml``, and CI runs the
  change's lock, design, bench and faults and builds it through routing
  with its route, frozen and equivalence checks.

The table gives each target of the change with release 1.3's figure
beside it, from the recorded whole run of both configurations
(``runs/signoff_record.rst``, section Release 1.4) and the project's own
checks in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.3
     - Release 1.4
   * - Frozen: cells added, removed, resized, moved
     - 0
     - Not applicable (a new base)
     - 0, 0, 0, 0 (``frozen`` 18 of 18, 33 nets rerouted)
   * - Setup, ``func`` at SS
     - At least +45 ps
     - +93.6 ps
     - +93.6 ps, the same path, so every path through the changed
       registers has at least that slack
   * - Hold, both modes at SS and FF
     - At least 0 ps
     - +4.730 ps (FF), +19.5 ps (SS)
     - +4.702 ps (FF), +19.5 ps (SS), the same paths
   * - ``core_clk`` skew and insertion delay, SS
     - As release 1.3
     - 42.0 ps and 310.0 ps
     - 42.0 ps and 310.0 ps
   * - Hold buffers
     - As release 1.3
     - 3,193
     - 3,193
   * - SLVT share
     - At most 28%
     - 8.75%
     - 8.75%
   * - DFM: reserved-track wire, padding violations, trunk wire off M6/M7
     - 0
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
   * - Static IR drop, per rail
     - At most 3%
     - 1.426% and 1.460%
     - 1.426% and 1.460%
   * - DRC, LVS, router
     - Clean
     - Clean
     - Clean
   * - Equivalence
     - Proved
     - Final netlist against the RTL
     - Two steps: the resynthesized netlist against the patched RTL
       (``make eco-equiv``), and the change's netlist against that netlist
       (``equiv``), both passed in the whole run; the direct proof
       (``make eco-equiv-direct``) ended without an answer after 865 s of
       its 1,200 s, with the hints of either synthesis
   * - Faults of the change, coverage
     - Caught, at least 90%
     - 18 of 18, 99.3% and 98.9%
     - 27 of 27, 99.3% and 98.9%
   * - Mutants, all modules and control
     - 26 of 30, 14 of 20
     - 25 of 30 (open), 15 of 20
     - 25 of 30 (open), 15 of 20, the same draw and survivors
   * - Spares left, reach of a complete island
     - Reported
     - 1,014 in 39 complete islands, 32.3 um
     - 1,000 in 37 complete islands, 33.9 um
   * - Power at TT, workload
     - Reported
     - 129.20 mW
     - 129.20 mW

Every limit and goal of the locked limits and the change's goals is met
apart from the mutant score, which stays open with its ``tool:`` row on
both configurations. The hand-off views were rebuilt from the change's
final database and read back, and the chip route crossed its abstract
(``runs/release_1_4.rst``, section Views). The integration notes (section
Release 1.4) say what firmware must know.

Release 1.3
-----------

Release 1.3 is the commit tagged ``v1.3`` (b849dc8). Its design files
(RTL, testbench cases, constraints, flow, checks and sign-off
configuration) are those of commit 78826a7, from which ``make
signoff-record`` built the released layout and views in a clean checkout.
The commits after it add the sign-off record, run records, documents and
the layout picture. The run record is ``runs/release_1_3.rst``.

What changed from release 1.2:

- The flush is part of the RTL, the model and the case generator, and
  ``rtl/`` equals release 1.2's patched copy apart from the metal revision
  register. The flush's configuration, patches and ECO steps left main,
  and stay buildable at the commits of release 1.2.
- ``METAL_REV`` at 0x044 reads the metal revision, 0 in this release. Each
  bit is driven by a tie cell of its own with one of the other polarity
  beside it, so that a change on M1 and above can set it. ``ID`` is
  unchanged.
- 39 islands of spare cells, 1,014 spares of 15 kinds, stand where the
  logic sits, and every cell of the function is within 32.3 um (x plus y)
  of a complete island. The 78 spare flip-flops are scan flops in the
  chains.
- The pins keep release 1.1's places, which the pin placer would have
  moved for the new netlist, and the tree stage delays the leaf nets that
  the tree builder leaves early, which brought ``core_clk`` skew from
  59.9 ps to 42.0 ps.
- Every flush step of the tracker run that aims at an edge has a
  deliberate bug that breaks the flush only at that edge, so ``faults``
  fails when a step's flush moves off its edge, and CI runs ``faults``.
- ``make signoff`` first checks the free space of the build folder and the
  temporary folder and stops at once with the figure when either has less
  than 20 GB (``SIGNOFF_FREE_GB``).

The table gives each target of the re-spin with releases 1.1 and 1.2
beside it. The release 1.3 figures come from the recorded whole run of
commit 78826a7 (``runs/signoff_record.rst``, section Release 1.3) and the
project's own checks in the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Setup, ``func`` at SS
     - At least +45 ps
     - +99.7 ps
     - +61.6 ps
     - +93.6 ps
   * - Hold, both modes at SS and FF
     - At least 0 ps
     - +6.9 ps
     - +6.0 ps (FF), +17.4 ps (SS)
     - +4.7 ps (FF), +19.5 ps (SS)
   * - ``core_clk`` skew and insertion delay, SS
     - At most 50 ps and 370 ps
     - 40.0 ps and 308.0 ps
     - 40.0 ps and 308.0 ps
     - 42.0 ps and 310.0 ps
   * - SLVT share
     - At most 28%
     - 7.89%
     - 7.91%
     - 8.75%
   * - DFM: reserved-track wire, padding violations, trunk wire off M6/M7
     - 0
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
   * - Hold buffers
     - At most 3,800
     - 3,630
     - 3,619
     - 3,193
   * - Static IR drop, per rail
     - At most 3%
     - 1.417% and 1.448%
     - 1.417% and 1.448%
     - 1.426% and 1.460%
   * - DRC, LVS, antenna, router
     - Clean
     - Clean (no antenna rules in the kit)
     - Clean (no antenna rules in the kit)
     - Clean (no antenna rules in the kit)
   * - Equivalence
     - Proved
     - Final netlist against the RTL
     - ECO netlist against the resynthesized netlist and the patched RTL
     - Final netlist against the RTL (``equiv``, ``rtl``, ``make equiv``)
   * - Coverage, lines and branches
     - At least 90%
     - 99.3% and 98.9%
     - 99.3% and 98.9%
     - 99.3% and 98.9%
   * - Mutants, all modules and control
     - 26 of 30, 14 of 20
     - 25 of 30 (open), 15 of 20
     - 25 of 30 (open), 15 of 20
     - 25 of 30 (open), 15 of 20, the same five survivors
   * - Cells, function and spares
     - About 80,000
     - 70,886 synthesized, 80,866 after layout
     - 80,871 after the ECO
     - 69,858 synthesized, 78,474 of the function and 1,014 spares with
       156 ties after layout
   * - Power at TT, workload
     - Reported
     - 129.27 mW
     - 129.28 mW
     - 129.20 mW, of which 1.03 uW is the spares' leakage and 0.15 mW
       the spare flip-flops' clock power

Every limit of the locked limits is met apart from the mutant score, which
stays open with its ``tool:`` row. The hand-off views were rebuilt from
the final database and read back, and the chip route crossed the new
abstract (``runs/release_1_3.rst``, section Views). Pins, pin order,
outline and reserved tracks are those of release 1.1, and the integration
notes (section Release 1.3 views) say what the chip team must take over.

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2``. It adds the flush, a write of
``CTRL`` bit 1 that frees every tracker entry while traffic goes on, for a
jump of the sidelink timing (the specification's section Flush). It was
made as a functional ECO on the routed database of release 1.1, which
stays buildable exactly as tagged: ``rtl/``, ``tb/``, the cases and the
layout flow are those of release 1.1, and the change is a set of patches
in ``eco/`` that ``make`` applies to a copy (``eco/README.rst``). The run
record of the ECO is ``runs/eco_flush.rst``. The design files of the tag (RTL
and its patches, testbench, cases, constraints, flow and sign-off
configurations) are those of commit 5640e08, from which ``make
signoff-record`` built the released layouts. The commits after it add the
sign-off record, run records, documents and the wording of a pending row.
The ECO's configuration, patches and deliberate bugs named below are in
those commits; from release 1.3 the flush is part of the sources.

What changed from release 1.1:

- ``CTRL`` bit 1 frees all 16 entries. Descriptors accepted before the
  flush and not yet decided are decoded alone, and a job decided before it
  keeps its decision and loses only its entry update. The interface
  specification marks the bit as from release 1.2.
- The reference model, the case generator and the tracker run of the
  bench carry the flush, with one test for each of its eleven hazards and
  a deliberate bug that each test catches (``[[fault]]`` in
  ``signoff/scid_flush.toml``, 12 of 12 caught). The design review lists
  them with the review's findings F1 to F5.
- The layout is release 1.1's with 358 cells added and 353 removed: 1,179
  registers change their next state, 128 clock gates get a new enable,
  the five stale flags are new scan flops in chain 14, and no start cell
  moved or was resized. Only the 684 nets whose pins changed were routed
  again, with 0 router violations.
- Setup slack fell from +99.7 to +61.6 ps on the flush decode, hold is
  +6.0 ps, and power is 129.28 mW against 129.27 mW. Clock skew and
  insertion, the SLVT share, the DFM figures and the IR drop are as in
  release 1.1.
- Each view's SPEF now holds an empty parasitic net for the 112 nets that
  have no metal, so reading it on the netlist leaves no driver unannotated.

``make signoff-record`` from a clean clone of commit 5640e08 built the
base to GDS and the ECO on it, and ran the command on both configurations
and the project's own checks on both layouts. ``signoff/scid.toml`` ended
SIGNOFF OPEN with 27 checks passed and the base's figures equal to the
record of release 1.1. ``signoff/scid_flush.toml`` ended SIGNOFF OPEN
with 29 checks passed, ``frozen``, ``goals`` (11 of 11), ``faults`` (12
of 12), ``equiv`` and ``rtl`` among them. In both the mutant score over all
modules is the one open item, 25 of 30 caught with 26 needed, with the
same ``tool:`` cause (``signoff/pending``). The block is released **not
signed off**, as releases 1.0 and 1.1 were (``runs/signoff_record.rst``,
section Release 1.2). ``make signoff`` from a clean clone of the tag
rebuilt both layouts with the recorded figures (``record`` 16 of 16 on
each). Its ECO run ended SIGNOFF FAIL only because the disk filled while
``faults`` copied the project, and ``faults`` alone in the same clone then
caught all 12 bugs (``runs/signoff_record.rst``, section Whole run from
the tag of release 1.2). A whole run needs well over 5 GB free beside its
build folder.

The table gives each target of the ECO with release 1.1's figure beside it. The
sign-off figures come from the recorded whole run of commit 5640e08
(``runs/signoff_record.rst``, section Release 1.2), and the project's own
figures from its checks on the ECO layout in the same run
(``make eco-checks``).

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.1
     - Release 1.2
     - Run
   * - Cells added by the ECO
     - At most 1,000
     - 
     - 358 (335 copied gates, 5 flops, 18 buffers), 353 removed
     - ``frozen``, 5640e08
   * - Start cells moved
     - 0
     - 
     - 0, and 0 resized
     - ``frozen``, 5640e08
   * - Setup, ``func`` at SS
     - At least +45 ps
     - +99.7 ps
     - +61.6 ps
     - ``slack``, 5640e08
   * - Hold, both modes at SS and FF
     - At least 0 ps
     - +6.9 ps
     - +6.0 ps (FF), +17.4 ps (SS)
     - ``slack``, 5640e08
   * - ``core_clk`` skew and insertion delay, SS
     - At most 50 ps and 370 ps
     - 40.0 ps and 308.0 ps
     - 40.0 ps and 308.0 ps
     - ``make eco-checks``, 5640e08
   * - SLVT share
     - At most 28%
     - 7.89%
     - 7.91%
     - ``make eco-checks``, 5640e08
   * - DFM: reserved-track wire, padding violations, trunk wire off M6/M7
     - 0
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
     - ``make eco-checks``, 5640e08
   * - Static IR drop, per rail
     - At most 3%
     - 1.417% and 1.448%
     - 1.417% and 1.448%
     - ``ir``, 5640e08
   * - DRC, LVS, antenna, router
     - Clean
     - Clean (no antenna rules in the kit)
     - Clean (no antenna rules in the kit)
     - ``drc``, ``lvs``, ``antenna``, ``routing``, 5640e08
   * - Equivalence
     - Proved
     - Final netlist against the RTL
     - ECO netlist against the resynthesized netlist (``equiv``), which is
       proved against the patched RTL, and ECO netlist against the patched
       RTL (``rtl``, 31 of 54,610 compare points on random cycles)
     - ``equiv``, ``rtl``, ``make eco-equiv``, 5640e08
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 25 of 30, open
     - 25 of 30, open (``tool:`` row, the same five survivors), and 15 of
       20
     - ``mutants``, 5640e08

The hand-off views were rebuilt from the ECO's final database by ``make
eco-views`` and read back in fresh sessions with the models within 0.4 ps
of the block, and the chip route across the new abstract found the same
667 M6 and 934 M7 reserved tracks free and routed across them with 0
violations (``runs/eco_flush.rst``, section Views). Pins, pin order,
outline and abstract are unchanged, and the integration notes say what
the chip team must do with the new views.

.. figure:: scid-flush-routed.png
   :width: 720

   Final layout of release 1.2, with the 358 cells that the ECO added in
   red, next to the tracker's and the core registers' flip-flops.

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1``. Its RTL, constraints, testbench
and sign-off configuration are those of release 1.0 and its follow-ups
below, and its flow is that of commit 71856b4, from which ``make
signoff-record`` built the released layout and views in a clean checkout
(``runs/signoff_record.rst``, section Hold-buffer recovery). The commits
after 71856b4 add only the sign-off record, run records, documents and
the layout picture, so ``make signoff`` from the tag builds the same
layout.

What changed from release 1.0, all in the flow settings and all on the
frozen RTL, outline and macro placement (``runs/hold_buffers.rst``):

- The hold buffers fell from 17,062 to 3,630. ``make hold-buffers`` counts
  them by stage, mode and clock divergence. Most had delayed macro inputs
  against the macros' 50 ps hold time with chains of small buffers, or had
  come from the tree stage's repair under a crosstalk term that the
  sign-off does not time.
- The stages before routing time by the tables alone, as the sign-off
  does. Setup keeps 45 ps at the sign-off as the allowance for crosstalk,
  and 15 ps more before routing. Hold is repaired to 0 ps before routing
  and to 1 ps at the ECO, and the ECO holds slews to 304 ps. The physical
  design guide gives each margin with its reason.
- Hold repair may use the kit's delay cells.
- The clock tree has a strong root buffer and SLVT buffers and is held to
  25 ps of skew, and each scan chain takes its flip-flops gate by gate.
  ``core_clk`` skew fell from 59.2 to 40.0 ps and its insertion delay from
  368.5 to 308.0 ps.
- Cells after layout fell from 96,905 to 80,866, cell area by 9% and the
  SLVT share from 15.71% to 7.89%. Setup slack is +99.7 ps (+120.7 ps) and
  hold +6.9 ps (+10.0 ps). Leakage fell by 6%, but total power rose from
  128.98 to 129.27 mW, because the clock tree takes 1.76 mW more.

The release bars, ``signoff run signoff/scid.toml --release`` on that
layout, ended SIGNOFF FAIL with 28 checks passed, ``lock`` and ``record``
among them (``record`` compared all 16 figures with the committed record),
and only the mutant score failing, because the release bars allow no open
item (``runs/signoff_record.rst``, section Release 1.1). The block is
released **not signed off**, with the one item that release 1.0 had open,
now at 25 of 30 caught where 26 are needed.

The views are those that the release 1.0 section lists, rebuilt from the
released layout and read back in fresh sessions with the models within
0.5 ps of the block, and the chip route across the abstract found exactly
the 667 M6 and 934 M7 reserved tracks free and routed across them with no
violation (``runs/views.rst`` and ``runs/abstract.rst``, sections on
release 1.1).

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``. Its RTL, constraints, flow,
checks and sign-off configuration are those of commit ac7e23d, from which
``make signoff`` built the released layout and views in a clean checkout
(``runs/signoff_record.rst``). The commits between ac7e23d and the tag add
only the sign-off record, run records, documents, the layout picture and
a second wrong-gate case of the equivalence test, so ``make signoff`` from
the tag builds the same layout.

The release bars, ``signoff run signoff/scid.toml --release`` on that
layout, ended SIGNOFF FAIL, with 28 checks passed and only the mutant
score failing, because the release bars allow no open item
(``runs/signoff_record.rst``, section Release run). The block is released
**not signed off**, with one item open:

- The mutant score over all modules is 24 of 30 caught, where 26 are
  needed. Of the six survivors, two change a lane of the sub-block pattern
  that no legal code reaches, one is equivalent, two change no port under
  any input (a soft buffer's enable and a clock gate's test enable held
  high), and one is reached only by illegal descriptors
  (``runs/mutants.rst``). Neither the design nor the draw may change to
  remove them, so the item stays in ``signoff/pending``.

Every other target of the table above is met on the released layout, the
three DFM figures among them. The chip team takes the views below, which
``make views`` writes to ``build/flow/views/`` from the final database. The
integration notes give what each rests on, and the DFM note gives the DFM
figures.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - GDS
     - ``scid.gds``
     - Final DEF merged with the kit's cell GDS (the SRAM cells are
       abstract)
   * - LEF abstract
     - ``scid.lef``
     - Final database, M6 and M7 open on the reserved tracks
   * - Netlist
     - ``scid.v``
     - Final database, without fill and taps
   * - Timing models
     - ``scid_SS.lib``, ``scid_TT.lib``, ``scid_FF.lib``
     - Final database, one session per corner, typical-only SRAM views
   * - Parasitics
     - ``scid_SS.spef``, ``scid_TT.spef``, ``scid_FF.spef``
     - Extraction of the final database in each corner's session
   * - Constraints
     - ``scid_func.sdc``, ``scid_shift.sdc``
     - Each mode's constraints as read on the final layout

``make views-readback`` reads every view back in a fresh session and
``make abstract-route`` routes across the abstract on the reserved tracks
(``runs/views.rst``, ``runs/abstract.rst``, both on the released layout).

After release 1.0
-----------------

The commits after the tag change no RTL, constraint, flow stage or layout:

- The equivalence check now searches all relations between the registers
  of both designs before it looks for a trace. The wrong gate behind
  ``desc_ready``, on which the check had ended without an answer, is now
  found by a trace, so ``equiv-bad`` has no listed miss
  (``runs/equivalence.rst``, section Register search).
- ``make signoff`` compares with the committed record, and ``make
  signoff-record`` writes it.
- ``signoff/scid.toml`` set ``patience = 30`` for the mutant proofs, which
  the sign-off command does not apply to them, so the mutant item's pending
  row became a ``tool:`` row (``runs/mutants.rst``, section Time for the
  proofs). It is now 2, the smallest whole value that keeps each tool of
  the last whole run within half its time-out.
- The specification states the idle state (section Idle state and clock
  gating), and every bench run checks it through the macro models and the
  project's own gate models. The check catches mutant 13, which raises the
  score over all modules to 25 of 30 (``runs/mutants.rst``, section Idle
  check). CI also runs the bench with the project's gate models, and
  ``tests/run_checks.sh`` shows the check failing on three scratch copies
  of the RTL and the models.

``make signoff`` from a clean checkout of commit 36d0b0a rebuilt the same
layout and ended SIGNOFF OPEN with 28 checks passed, ``record`` comparing
all 16 figures with the committed record. So did ``make signoff`` from a
clean checkout of 9b33f0b, with the idle check, at 25 of 30 mutants. The
mutant bar over all modules is still missed, so no new release was made
until release 1.1, which the section above describes.

