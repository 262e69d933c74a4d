Release 1.3: base re-spin with the flush, the metal revision and spare cells
============================================================================

Release 1.3 lays the block out again from RTL that carries the flush of
release 1.2, with a read-only metal revision register and islands of spare
cells in the base layers, so that the next change can be made on the metal
layers alone. Floorplan, outline, pins, power grid, clock structure and
margins are release 1.1's, and none of them changed. This record gives the
fold-in, the register, the faults that pin the flush tests to their edges,
the spare plan and the figures of the whole run beside releases 1.1 and
1.2.

Fold-in of the flush
--------------------

Release 1.2's ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/gen_cases.patch`` were applied to ``rtl/``, ``model/`` and
``tests/gen_cases.py`` (3ac316c), and the generator wrote every run again.
Only ``tests/cases/tracker`` changed, and it equals release 1.2's
``eco/cases/tracker`` apart from the header line, which no longer names
the patches. The two design patches, which pointed ``design.json`` at the
patched copy, were dropped (row G4 of the design review).

.. list-table::
   :header-rows: 1

   * - File
     - Lines added
     - Lines removed
   * - ``rtl/scid.sv``
     - 3
     - 0
   * - ``rtl/scid_core_regs.sv``
     - 4
     - 0
   * - ``rtl/scid_tracker.sv``
     - 27
     - 3
   * - ``model/scid_block.py``
     - 29
     - 3
   * - ``tests/gen_cases.py``
     - 281
     - 12

To compare the RTL with release 1.2's patched copy, ``rtl``, ``model``,
``tests/gen_cases.py`` and ``eco`` were taken from the tag ``v1.2`` by
``git archive`` into a scratch folder and the three patches applied there
with ``patch -p1``. ``diff -r`` then found ``rtl/`` and ``model/`` equal
to the sources at 3ac316c, and ``tests/gen_cases.py`` different only in
the header line. The metal revision register came after that comparison
(3d8746e), and it is the only difference of ``rtl/`` from release 1.2's
patched copy: ``rtl/scid_csr.sv`` (17 lines added, 1 removed) and the new
``rtl/scid_metal_revision.sv`` (23 lines).

Metal revision register
-----------------------

``METAL_REV`` at 0x044 is read-only and in the AXI domain, and answers in
core reset as ``ID`` does. ``ID`` is unchanged, because the testbench
reads the list size from its low half and software compares it whole
(row G1). Each of the eight bits is driven by a ``TIELOx1``, with a
``TIEHIx1`` beside it whose output is open. Synthesis keeps both cells of
every bit by name, and without that it removed the eight open high ties.
The placement sets each high tie beside its low one and keeps both and
the bit's wire. In the final layout each pair stands within 1.2 um, in the
CSR's logic at about (96, 160) um.

The register run (``test=axi``) reads ``METAL_REV`` against the model and
writes it once, expecting SLVERR and no change, and the core-reset run
reads it in and after core reset. Before the RTL had the register, both
runs failed on exactly those reads (``AXI read 044: response 2, expected
0``), and the fault ``tests/faults/metal_revision_bit.patch``, which
drives bit 5 from its high tie, is caught by both runs (``AXI read 044 =
00000020, expected 00000000``). The equivalence check of the synthesized
netlist against the RTL proved 2,003 compare points, and a netlist with
bit 0 moved to its high tie was found unequal.

Faults as the landing check
---------------------------

The flush tests aim at their edges by a calibration made once with probes
that were not kept. The RTL may hold no system task and the testbench may
not reach inside the design, so each flush step that aims at an edge now
has a fault that breaks the flush only at that edge (row G3). If the
step's flush moves off its edge, its fault is no longer caught and
``faults`` fails. The twelve faults of release 1.2 moved to
``tests/faults``. Two of them break the flush at more than one edge
(``flush_scan_last`` in the last four scan cycles, ``flush_tick_wins`` at
any tick, and ``SLOT_LEN`` = 0 ticks on every edge), and three steps had
none, so five faults were added.

.. list-table::
   :header-rows: 1

   * - Step
     - Fault
     - First failing line of ``test=tracker``
   * - ``F1 same edge``
     - ``flush_push_wins``
     - result 103: 0003 expected, 0083 seen
   * - ``F1 next edge``
     - ``flush_next_push_stale`` (new)
     - result 107: 0083 expected, 0003 seen
   * - ``F2 scan 1st``
     - ``flush_scan_first``
     - result 111: 0003 expected, 9085 seen
   * - ``F2 scan last``
     - ``flush_scan_final`` (new)
     - result 122: 0003 expected, 9985 seen
   * - ``F2 choice``
     - ``flush_choice_ignored``
     - result 140: 0003 expected, 0f83 seen
   * - ``F2 decided``
     - ``flush_after_choice``
     - result 157: 0f82 expected, 0002 seen
   * - ``commit -1``
     - ``flush_before_commit`` (new)
     - ``RESTARTS`` reads 1, 0 expected
   * - ``commit +0``
     - ``flush_commit_same_edge``
     - ``RESTARTS`` reads 1, 0 expected
   * - ``commit +1``
     - ``flush_after_commit`` (new)
     - ``RESTARTS`` reads 1, 0 expected
   * - ``tick edge``
     - ``flush_expiry_tick`` (new)
     - ``RESTARTS`` reads 6, 0 expected

Each first failing result was matched to its step by the descriptor's
place in ``commands_l6.hex``, because a step's label is printed before its
results arrive. In scratch copies, a print of each fault's condition in
the tracker showed every condition true exactly once in the twelve bench
runs, at its own step, and thirteen moves of one edge, covering all ten
steps, each left the clean bench passing and the step's fault uncaught.

``signoff run signoff/scid.toml --only faults -j 4`` caught 17 of 17 flush
faults in 284 s. In a scratch copy with ``F2 scan last`` aimed one edge
earlier (``SCAN_LAST_EDGE - 1`` in the generator, the tracker run
regenerated), the same check failed::

    FAIL  faults       16 of 17 items passed, 287 s
            fail flush_scan_final: no item of bench went from pass to fail

``flush_scan_last`` was still caught there, which is why it cannot pin the
step. CI now runs ``faults`` beside the bench (``make test-faults``).

Spare plan
----------

The mix follows the cells that release 1.2's ECO added, counted by master
from its final DEF against the cell names that ``make eco-picture`` listed,
in the build of the whole run of 5640e08:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``INVx1``, ``INVx3``
     - 79, 2
   * - ``AO32x1``, ``AO332x1``, ``AO33x2``, ``AO221x1``, ``AO21x1``
     - 79, 6, 2, 1, 1
   * - ``OA332x1``, ``OA331x1``, ``OA22x2``, ``OA21x2``
     - 32, 6, 5, 1
   * - ``AND2x2`` to ``AND5x1``
     - 19, 19, 28, 20
   * - ``OR2x2`` to ``OR5x1``
     - 11, 6, 4, 1
   * - ``NOR2x1``, ``NAND2x1``, ``OAI21x1``
     - 7, 1, 4
   * - ``BUFx2``, ``BUFx3``, ``BUFx5``
     - 5, 13, 1
   * - ``SDFHx1``
     - 5

Inverters were a quarter of the change, AND-OR and OR-AND gates and wide
ANDs and ORs most of the rest. A metal change builds those from NAND, NOR,
AOI and OAI gates and inverters, so each island holds 26 spares: four
``INVx1`` and one ``INVx3``, one ``BUFx2`` and one ``BUFx4f``, two
``HB1xp67`` for hold, two each of ``NAND2``, ``NAND3``, ``NOR2``,
``AOI21``, ``OAI21`` and ``AOI22``, one ``NOR3``, one ``OAI22``, one
``XOR2`` and two ``SDFHx1``. Every island holds every kind of the request.

Sites are chosen after global placement, the port buffers and the first
repair, on a 4 um grid outside the macros, greedily, until every cell of
the function lies within 32 um (x plus y) of one. In the whole run of
78826a7 that gave 39 islands, all complete, with 1,014 spares and 156
tie cells of their own (16 inputs a tie). The spares are 1.29% of the
78,474 cells of the function. The 78 spare flip-flops joined the chains
of ``core_clk``, which hold 1,172 or 1,173 flops each (1,166 or 1,167 in
release 1.1), and the scan-shift check found all 16 chains shifting with
17,711 scan flops and none left out.

.. list-table::
   :header-rows: 1

   * - Region
     - Islands
   * - Front end, west of the boundary at 96 um
     - 15 (01, 05, 08, 10, 11, 15, 18, 20, 21, 26, 28, 29, 31, 35, 38)
   * - Decoder, centre and east
     - 19 (00, 02, 03, 07, 09, 12, 13, 14, 16, 22, 23, 24, 25, 27, 30, 32,
       34, 36, 37)
   * - Output unit, north-east
     - 2 (06, 19)
   * - North, CSR and control
     - 3 (04, 17, 33)

The island centres, in um, from ``make spare-cells``: 00 (176.2, 32.3),
01 (76.1, 84.2), 02 (216.2, 44.2), 03 (164.1, 84.1), 04 (100.3, 144.2),
05 (28.2, 100.4), 06 (220.3, 124.3), 07 (136.1, 20.5), 08 (40.3, 60.5),
09 (156.1, 136.1), 10 (72.1, 112.3), 11 (92.3, 40.4), 12 (228.1, 84.2),
13 (184.0, 12.3), 14 (168.2, 56.1), 15 (8.1, 64.3), 16 (108.2, 95.7),
17 (184.1, 152.3), 18 (67.4, 32.3), 19 (224.2, 132.2), 20 (20.2, 120.5),
21 (92.2, 156.0), 22 (220.2, 16.2), 23 (148.2, 20.5), 24 (120.2, 8.3),
25 (196.1, 60.1), 26 (21.8, 19.7), 27 (116.1, 136.1), 28 (23.6, 147.9),
29 (28.1, 92.2), 30 (149.2, 80.7), 31 (65.2, 149.4), 32 (196.2, 112.3),
33 (164.0, 140.5), 34 (232.1, 32.3), 35 (44.1, 108.5), 36 (104.2, 44.3),
37 (149.2, 95.9), 38 (23.7, 156.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares by kind
     - 156 ``inv_x1``, 39 each of ``inv_x3``, ``buf_x2``, ``buf_x4``,
       ``nor3``, ``oai22`` and ``xor2``, 78 each of ``hold``, ``nand2``,
       ``nand3``, ``nor2``, ``aoi21``, ``oai21``, ``aoi22`` and ``flop``
   * - Largest distance of a cell of the function to a complete island
     - 32.3 um (the hold buffer ``hold8220``), of 40 allowed
   * - Mean distance
     - 15.2 um
   * - Leakage of the spares at TT
     - 0.829 uW (gates), 0.201 uW (flip-flops), 0 (ties), against
       1,873 uW of the block
   * - Clock power of the 78 spare flip-flops at TT
     - 148.7 uW

Layout
------

Three things had to change in the flow before the whole run, each found
on a layout of the new RTL.

- The first layout with the islands stopped the sign-off's netlist
  reader: each island tie's net had the tie cell's name, and the reader
  refused a cell and a wire of the same name, which left ``rtl``,
  ``structure``, ``crossings`` and ``equiv`` in error. The nets were
  renamed (2850145), and 18 layout checks of the sign-off then passed
  (``--only`` on the layout of 2268bdb's flow, with setup +101.2 ps and
  hold +2.3 ps).
- The pin placer follows the netlist, and on the new RTL it had moved 337
  of the 342 pins away from release 1.1's places, which the chip's
  floorplan uses. ``scripts/pin_plan.py`` wrote release 1.1's pins, taken
  from ``make floorplan`` at the tag ``v1.1``, into ``flow/pins.tcl``, and
  the floorplan now places every pin from it (6d19f06). The floorplan DEF
  then holds the same shape and place for all 342 pins as release 1.1's.
- With release 1.1's pins, the islands chosen right after global placement
  left 50 port buffers, which come later at the die edge, beyond 40 um
  (46.5 um at most) in a whole run that was stopped. The islands are now
  chosen after the port buffers and the first repair (8778da7), and the
  largest distance is 32.3 um.

With those, ``core_clk`` skew was 59.9 ps at SS after routing, within the
60 ps cap of the own check but over the 50 ps target of the re-spin. The
sinks by clock branch, on the SS SPEF of that layout, showed the cause:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Insertion delay (ps)
   * - Registers without a clock gate
     - 3,010
     - 264.2 to 295.2, mean 280.4
   * - Spare flip-flops
     - 78
     - 264.0 to 292.3, mean 278.0
   * - Registers right behind a gate
     - 7,179
     - 269.3 to 325.0, mean 304.1
   * - Registers one to four buffers behind a gate
     - 7,315
     - 268.9 to 326.9, means 289.7 to 300.4

The tree builder balances a gate's input pin against the register pins
beside it, as if the gate and its subtree took no time, so ungated
branches arrive early. Three ways of delaying the leaf nets whose first
register came more than 30 ps before the latest were run on the same
placement:

.. list-table::
   :header-rows: 1

   * - Change at the tree stage
     - ``core_clk`` skew
     - Result
   * - None
     - 59.9 ps
     - Over the target
   * - A ``BUFx4f`` right beside each early leaf's driver (219 buffers)
     - 45.7 ps
     - One trunk net in 657 kept 0.2 um below M6 after six rounds of
       rerouting, against a DFM figure of zero
   * - The driver's LVT twin (214 cells)
     - 56.3 ps
     - Branches beside the slowed ones came later too
   * - The next smaller buffer size (50 cells)
     - 73.7 ps
     - Slews grew and the latest registers came later
   * - A ``BUFx4f`` halfway along the trunk to each early leaf's driver
     - 42.0 ps
     - Kept (78826a7): 232 buffers, 0 trunk wire off M6 and M7

A buffer right beside the driver leaves a trunk net too short to reach
M6, as the root delay buffers of the tree stage already avoid, and
halfway along the trunk the new nets route on M6 and M7 like the rest.

Whole run
---------

``make signoff-record`` from a clean clone of 78826a7 rebuilt the layout
from the RTL and ended SIGNOFF OPEN with 28 checks passed, the mutant
score over all modules the one open item (``runs/signoff_record.rst``,
section Release 1.3). The project's own checks passed in the same run.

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
   * - Hold, both modes, FF and SS
     - At least 0
     - +6.9 ps
     - +6.0 ps, +17.4 ps
     - +4.7 ps, +19.5 ps
   * - ``core_clk`` skew and insertion delay, SS
     - At most 50 ps and 370 ps
     - 40.0 ps, 308.0 ps
     - 40.0 ps, 308.0 ps
     - 42.0 ps, 310.0 ps
   * - SLVT share
     - At most 28%
     - 7.89%
     - 7.91%
     - 8.75%
   * - DFM figures
     - 0
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um (670 trunk nets)
   * - Hold buffers
     - At most 3,800
     - 3,630
     - 3,619
     - 3,193 (2,202 at the tree stage, 908 at routing, 83 in the ECO)
   * - Static IR drop, VDD and VSS
     - At most 3%
     - 1.417%, 1.448%
     - 1.417%, 1.448%
     - 1.426%, 1.460%
   * - DRC, LVS, router
     - Clean
     - Clean
     - Clean
     - Clean
   * - Equivalence
     - Proved
     - ``equiv``, ``rtl``
     - Two-step, through the resynthesized netlist
     - ``equiv``, ``rtl`` and the CI's proof of the final netlist
   * - Coverage, lines and branches
     - At least 90%
     - 99.3%, 98.9%
     - 99.3%, 98.9%
     - 99.3%, 98.9%
   * - Cells
     - About 80,000
     - 70,873 synthesized, 80,866 after layout
     - 80,871 after the ECO
     - 69,858 synthesized, 78,474 of the function, 1,014 spares and 156
       spare ties after layout
   * - Power at TT, workload
     - 
     - 129.27 mW
     - 129.28 mW
     - 129.20 mW, 110.57 mW of it in the macros, 1.89 mW leakage

The coverage and mutant figures of release 1.2 are those of its patched
copy. The cell area is 13,137 um2 (13,157 in release 1.1), and the
setup margin over the crosstalk allowance is 48.6 ps.

Views
-----

In the clone of the recorded run, ``make views-readback`` read every view
back in fresh sessions (exit 0), with the timing models within 0.5 ps of
the block at every sampled port and corner. Each session found 936
unannotated drivers, the open outputs of the 936 spare gates, which have
no net and so no parasitics. ``make abstract-route`` found exactly the
667 reserved M6 and 934 reserved M7 tracks free over the block and routed
three chip nets across it with 0 violations and 0 wiring faults.
``make picture-routed`` drew ``runs/scid-routed.png`` from the same final
layout, with the spares in red and the metal revision's cells named.

``make signoff`` from a clean clone of the tag ``v1.3`` (b849dc8) rebuilt
the layout with the recorded figures (``record`` 16 of 16) and ended
SIGNOFF OPEN with 29 checks passed, ``faults`` 18 of 18 among them, in
1,862 s.

Continuous integration
----------------------

``.ci/run`` in a clean clone of the tag ``v1.3`` (b849dc8), run with
``env -i`` and an empty ``HOME``, passed in 863 s. ``faults`` took 330 s
of the test side, which ran 861 s (model 17 s, units 57 s, RTL sign-off
checks and the bench on the own gate models 382 s, bad-input runs 75 s);
the layout side took 561 s (placement and its checks 55 s, early sign-off
198 s, routing to the route check 144 s, equivalence 43 s, its wrong-gate
cases 121 s). The equivalence proof of the final netlist against the RTL
ended EQUIVALENT, and both wrong gates were found by a trace.

Not checked or still open
-------------------------

- The mutant score over all modules stays at 25 of 30 with 26 needed, the
  ``tool:`` row of ``signoff/pending``. The block is not signed off.
- The island sites rest on the placement after the first repair. Cells
  that later stages add or move (tree, hold and ECO buffers) are only
  measured, not covered by construction; the final figure is 32.3 um of
  40.
- No metal-only change has been made with the spares yet, so the
  procedure of the physical design guide is untried.
- The tie-cell fanout of 16 inputs rests on the ``TIELOx1`` output's
  46 fF limit and was not timed, as a tie has no transition.
- The leaf delay of the tree stage rests on estimated wires; after routing
  the spread grew from 32.5 ps to 42.0 ps.
- The histogram of the ECO's cells was counted by hand from a build of
  release 1.2 that no longer exists. At the commits of release 1.2, ``make
  eco-picture`` lists the added cells again.
