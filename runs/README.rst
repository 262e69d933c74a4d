Runs
====

Every run that decided something has a record in this folder. The table
gives each run's last stage and its figures there. Slacks are at the slow
corner (SS) in the functional mode, and hold is the worse of SS and FF once
the clock trees exist. Area counts the standard cells and the macros. A run
before the trees times ideal clocks, and every slack up to routing rests
on estimated wires and the typical-only SRAM views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``first_placement.rst``, attempt 1
     - 49636e1
     - Floorplan, failed
     -
     -
     -
     -
     -
     -
   * - ``first_placement.rst``, attempt 2
     - 49636e1
     - Placement
     - +32.7 ps
     - 0 ps
     - -30.3 ps, ideal clocks
     - 0
     - Not run
     - 24,047 um2
   * - ``clock_tree.rst``, run 1
     - ad301e7
     - Clock trees and repair
     - -43.0 ps
     - -773 ps
     - +0.9 ps
     - 0
     - Not run
     - 25,056 um2
   * - ``clock_tree.rst``, run 2
     - 443e9b8
     - Clock trees and repair
     - -50.5 ps
     - -1,146 ps
     - +0.7 ps
     - 0
     - Not run
     - 24,852 um2
   * - ``clock_tree.rst``, run 3
     - 3f0fb04
     - Clock trees and repair
     - -40.5 ps
     - -620 ps
     - +5.0 ps
     - 0
     - Not run
     - 24,937 um2
   * - ``routing.rst``, placed design
     - c08ba2a
     - Detailed routing, ideal clocks
     - +42.6 ps
     - 0 ps
     - -30.0 ps, ideal clocks
     - 0
     - 3
     - 24,047 um2
   * - ``routing.rst``, first route of the trees
     - ad301e7
     - Detailed routing, extraction failed
     -
     -
     -
     - 0
     - 59
     -
   * - ``routing.rst``, current run, routed
     - 49cc79c
     - Detailed routing
     - -8.1 ps
     - -19.9 ps
     - +0.2 ps
     - 0
     - 0
     - 25,262 um2
   * - ``routing.rst``, current run, ECO
     - 49cc79c
     - ECO, fill, GDS and views
     - +2.7 ps
     - 0 ps
     - +2.0 ps
     - 0
     - 0
     - 25,281 um2
   * - ``signoff_first.rst``, whole sign-off
     - e53e140
     - Sign-off, 25 of 32 checks passed
     - +72.9 ps
     - 0 ps
     - +9.9 ps
     - 0
     - 0
     - 25,131 um2
   * - ``ir_drop.rst``, denser stack grid
     - c622388
     - ECO, fill and GDS; power and IR checks
     - +12.1 ps
     - 0 ps
     - +5.1 ps
     - 0
     - 0
     - Not read
   * - ``equivalence.rst``, padded reads
     - d4519dd
     - ECO, equivalence with x taken strictly
     - -69.6 ps, router's aim
     - -248.7 ps
     - +3.9 ps
     - 0
     - 0
     - Not read
   * - ``timing_views.rst``, ``signoff_second.rst``, whole sign-off
     - 4d3cb31
     - Sign-off, 27 of 34 checks passed, 2 open
     - +100.0 ps
     - 0 ps
     - +6.6 ps
     - 0
     - 0
     - 25,527 um2
   * - ``clock_trunk.rst``, attempt 3
     - 32585b7
     - Final, own checks, sign-off slack and electrical
     - +120.7 ps
     - 0 ps
     - +10.1 ps
     - 0
     - 0
     - Not read
   * - ``signoff_record.rst``, whole sign-off from a clean checkout
     - ac7e23d
     - Sign-off, 26 checks passed, mutants open
     - +120.7 ps
     - 0 ps
     - +10.0 ps
     - 0
     - 0
     - 25,509 um2
   * - ``signoff_record.rst``, section Whole run after the equivalence
       and record changes
     - 36d0b0a
     - Sign-off, 28 checks passed, mutants open
     - +120.7 ps
     - 0 ps
     - +10.0 ps
     - 0
     - 0
     - 25,509 um2
   * - ``signoff_record.rst``, last section, whole sign-off with the idle
       check
     - 9b33f0b
     - Sign-off, 28 checks passed, mutants open (25 of 30)
     - +120.7 ps
     - 0 ps
     - +10.0 ps
     - 0
     - 0
     - 25,509 um2
   * - ``hold_buffers.rst``, baseline, 9b33f0b built again from 96feb2c
     - 96feb2c
     - Final, 17,062 hold buffers
     - +120.7 ps
     - 0 ps
     - +10.0 ps
     - 0
     - 0
     - 25,658 um2 routed
   * - ``hold_buffers.rst``, run A, timing, margins and delay cells
     - 81bb9e2 with tree skew 30 ps, no SLVT list, chains by leaf
     - Final, 4,607 hold buffers, insertion 398.7 ps over the cap
     - +84.8 ps
     - 0 ps
     - +1.5 ps
     - 0
     - 0
     - 24,444 um2 routed
   * - ``hold_buffers.rst``, run B, SLVT tree buffers
     - 81bb9e2 with tree skew 30 ps, chains by leaf
     - Final, 3,518 hold buffers, skew 47.9 ps
     - +93.9 ps
     - 0 ps
     - +5.6 ps
     - 0
     - 0
     - 24,241 um2 routed
   * - ``hold_buffers.rst``, run C, tree skew 25 ps and chains by gate
     - 81bb9e2
     - Final, 3,627 hold buffers, skew 40.0 ps
     - +93.3 ps
     - 0 ps
     - +7.3 ps
     - 0
     - 0
     - 24,307 um2 routed
   * - ``hold_buffers.rst``, section Slew limit, whole sign-off of run C
     - e7f6cab
     - Sign-off failed, one pin 3.3 ps over the slew limit
     - +99.7 ps
     - 0 ps
     - +6.9 ps
     - 0
     - 0
     - 13,157 um2 of cells
   * - ``hold_buffers.rst``, section Slew limit, run D, 304 ps at every stage
     - 71856b4 with the limit in every stage
     - Final, trunk wire 0.143 um below M6, 3,981 hold buffers
     - +88.0 ps
     - 0 ps
     - +6.1 ps
     - 0
     - 0
     - Not read
   * - ``signoff_record.rst``, section Hold-buffer recovery, whole
       sign-off with the record renewed
     - 71856b4
     - Sign-off, 27 checks passed, mutants open (25 of 30)
     - +99.7 ps
     - 0 ps
     - +6.9 ps
     - 0
     - 0
     - 13,157 um2 of cells
   * - ``signoff_record.rst``, section Release 1.1, release bars
     - 71856b4
     - Sign-off, 28 checks passed, mutants failing
     - +99.7 ps
     - 0 ps
     - +6.9 ps
     - 0
     - 0
     - 13,157 um2 of cells
   * - ``hold_buffers.rst``, section Result, run F, ``BUFx2`` and
       ``BUFx3`` in the tree
     - 71856b4 with two more tree buffers
     - Final, 3,154 hold buffers, insertion 345.2 ps, not kept
     - +76.4 ps
     - 0 ps
     - -0.9 ps before the ECO
     - 0
     - 0
     - Not read
   * - ``signoff_record.rst``, section Whole run from the tag of release
       1.1
     - 2a2a85d (``v1.1``)
     - Sign-off, 28 checks passed, mutants open (25 of 30)
     - +99.7 ps
     - 0 ps
     - +6.9 ps
     - 0
     - 0
     - 13,157 um2 of cells
   * - ``eco_flush.rst``, flush ECO of release 1.2, whole run
     - 5640e08
     - ECO on the final database of release 1.1, sign-off 29 checks
       passed, mutants open (25 of 30)
     - +61.6 ps
     - 0 ps
     - +6.0 ps
     - 0
     - 0
     - 13,160 um2 of cells
   * - ``release_1_3.rst``, base re-spin of release 1.3, whole run
     - 78826a7
     - Final layout with spare islands, sign-off 28 checks passed,
       mutants open (25 of 30)
     - +93.6 ps
     - 0 ps
     - +4.7 ps
     - 0
     - 0
     - 13,137 um2 of cells
   * - ``release_1_4.rst``, metal-only change of release 1.4, whole run
     - 8bf2854
     - Change on the final database of release 1.3, M1 to M4 and V1 to
       V3 only; sign-off 29 checks passed, mutants open (25 of 30), and
       the base 28
     - +93.6 ps
     - 0 ps
     - +4.7 ps
     - 0
     - 0
     - 13,137 um2 of cells
   * - ``views.rst``, section Derates in the models, corrected
     - ca0335a, views of 1a850a2 read back by d776406
     - Final and views, read-back passed, DFM trunk check failed
     - +74.7 ps
     - 0 ps
     - +5.4 ps
     - Not read
     - 0
     - Not read
   * - ``release_1_5.rst``, section Trunk wire below M6, ECO trials
     - 0f0c6aa on the routed database of ca0335a
     - ECO stage: trunk wire below M6 left by neighbours alone, cleared
       with the far end blocked
     - +74.7 ps
     - 0 ps
     - +5.4 ps
     - Not read
     - 0
     - Not read
   * - ``release_1_5.rst``, new layout of release 1.5, whole run
     - bd9cbcf
     - Final layout, sign-off 27 checks passed, ``lock`` failed (a unit
       testbench changed), mutants open (25 of 30)
     - +81.8 ps
     - 0 ps
     - +4.3 ps
     - 0
     - 0
     - 13,235 um2 of cells
   * - ``release_1_5.rst`` and ``signoff_record.rst``, section Release
       1.5, recorded whole run
     - 978c92c
     - Final layout, views read-back and abstract route passed, sign-off
       28 checks passed, mutants open (25 of 30)
     - +81.8 ps
     - 0 ps
     - +4.3 ps
     - 0
     - 0
     - 13,235 um2 of cells
   * - ``release_1_6.rst`` and ``signoff_record.rst``, section Release
       1.6, recorded whole run
     - c3b84de
     - Final layout, views read-back and abstract route passed, sign-off
       28 checks passed, mutants open (25 of 30)
     - +73.3 ps
     - 0 ps
     - +3.4 ps
     - 0
     - 0
     - 13,150 um2 of cells
