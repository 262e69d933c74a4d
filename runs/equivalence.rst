Equivalence of the final netlist
================================

The final netlist of the flow (``final/scid.v``, after routing, the ECO and
fill) is proved equal to the RTL with ``make equiv``. Every unknown of the
reference is taken strictly (``golden_x: free``), so the netlist must agree
whatever value an x of the RTL holds. The flow ran in a build folder of its
own, with ``make BUILD=build/rtlfix/flow THREADS=4 final``, from the RTL of
commit d4519dd and the flow of commit 491c650 at ``LIST_SIZE`` = 6. The job
settings are given in the Equivalence check section of the installed tools
guide.

Both clock ports are clocks of the check, ``scan_en`` is held at 0, and
``scan_out`` is removed from the reference and from a copy of the netlist,
because the scan path exists only in the netlist. The check starts with both
resets asserted, and every state that the netlist can power up in must then
act as a state of the RTL.

::

   equiv: EQUIVALENT, 2003 compare points in 33 s
   equiv: PASS, scid.v equals the RTL
   bad netlist: _109966_ changed from AND2x2_ASAP7_75t_SL to OR2x2_ASAP7_75t_SL in build/rtlfix/flow/equiv-bad/scid.v
   equiv: NOT-EQUIVALENT, 2003 compare points in 81 s
   check: the equivalence check finds the wrong gate, as it must

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result
     - Compare points
     - Check time
   * - ``equiv``
     - Final, 96,825 cells
     - Equal (exit 0)
     - 2,003
     - 33 s
   * - ``equiv-bad``
     - Final, with ``_109966_`` changed from AND2 to OR2
     - Differs at ``desc_ready`` in frame 10 of the trace (exit 1)
     - 2,003
     - 81 s

The 2,003 compare points of the reference are the 124 output bits, 336
register words and the 1,543 input pins of the 13 macros, which are
compared at their pins. The proof took 84 s of processor time on 4 threads
and at most 2.2 GB, and the failing check 178 s and 2.3 GB.

Reads past the end of an array
------------------------------

At a list size of 6 the RTL of 49cc79c had nine reads whose index could
pass the end of the array, where simulation gives x. The proof held only
with ``golden_x: dont_care``, under which an x of the reference matches any
value of the netlist. Commit d4519dd reads each of these arrays through a
view that is padded with zeros to 2^n entries, so every index reads a stated
value and a path or stage past the end reads 0. None of these indexes is
used while decoding, as the table shows, so the function is unchanged.
Commit 491c650 then set ``golden_x: free`` in the equivalence script.

.. list-table::
   :header-rows: 1

   * - Array
     - File
     - Index
     - Past the end
     - Why the value is never used
   * - ``child_pair``
     - ``scid_scl_control.sv``
     - ``lookup_level``, 4 bits, 10 levels
     - 10 to 15
     - Levels 14 and 15 are formed at walk stages 1 and 0, where the pair
       is not stored
   * - ``zero_stack``
     - ``scid_scl_control.sv``
     - ``walk_stage``, 4 bits, 11 stages
     - 11 to 15
     - The walk starts at ``log2n``, at most 10
   * - ``pointer``
     - ``scid_scl_crossbar.sv``
     - Parent, 3 bits, and ``read_stage``, 4 bits, 10 stages
     - Paths 6 and 7, stages 10 to 15
     - Parents come from the survivor ranking and stay below 6, and only
       root steps, whose operands come from the staging memory, load
       stage 10
   * - ``slot_data``
     - ``scid_scl_crossbar.sv``
     - Pointer, 3 bits
     - 6 and 7
     - Pointers hold path numbers from reset on
   * - ``partial_sums``, ``spec_values``
     - ``scid_scl_crossbar.sv``
     - Parent, 3 bits
     - 6 and 7
     - As for ``pointer``
   * - ``payload``, ``crc``
     - ``scid_output.sv``
     - Parent and scan index, 3 bits
     - 6 and 7
     - The scan stops at ``active_paths``, at most 6
   * - ``metrics``
     - ``scid_output.sv``
     - Scan index, 3 bits
     - 6 and 7
     - As for ``payload``

The reference now has no read that can pass an end at list sizes 4, 5, 6,
7 and 8 (no SV-276 warning from the reference writer with each size set).
At sizes 5 and 7 the upper half of the last path memory word is undriven,
because those sizes leave one memory half empty, and the specification
allows only 4, 6 and 8.

The reference still reports x constants (``reference has x Const in
scid``). They come from ``if`` and ``else if`` chains without a final
``else`` in clocked blocks of ``scid_csr.sv``, ``scid_core_regs.sv``,
``scid_combiner.sv``, ``scid_front_control.sv``, ``scid_ingest.sv``,
``scid_output.sv`` and ``scid_scl_control.sv``. The reference writer builds
each chain as a parallel mux whose default is x, and that default is taken
only when no branch is, where the register keeps its value instead. No such
x reaches a compare point, which the strict proof confirms.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 49cc79c
     - RTL of d4519dd
   * - x setting of the proof
     - ``dont_care``
     - ``free``
   * - Reads past an end (SV-276)
     - 9
     - 0
   * - x findings of the reference
     - Const, Index, MemRead, ``lookup_pair``
     - Const
   * - Synthesized cells
     - 70,318
     - 70,886
   * - Final netlist cells
     - 93,510
     - 96,825
   * - ``equiv`` time
     - 38 s
     - 33 s
   * - ``equiv-bad`` time
     - 111 s
     - 81 s

The layout of d4519dd has 0 router violations, but it misses setup at the
slow corner after the ECO by 69.6 ps (TNS -248.7 ps), against +2.0 ps for
49cc79c. The failing paths run from ``result`` to ``penalty_quarter``
inside ``g_path[4]`` and ``g_path[5]`` of ``scid_scl_path.sv``, which the
change does not touch, so the loss comes from the new placement and not
from the padded reads. Hold is met at both corners (13.0 ps and 3.9 ps).

::

   eco_1: slow corner, setup WNS -69.6 ps, TNS -248.7 ps, hold WNS 13.0 ps, TNS 0.0 ps
   eco_1: fast corner, setup WNS 170.4 ps, TNS 0.0 ps, hold WNS 3.9 ps, TNS 0.0 ps
   route: 1 calls of the detailed router left 0 rule violations

Earlier runs
------------

These runs came before the reads were defined. Run 7 was the final netlist
of the RTL of 49cc79c and the flow of commit 238f117, with 93,510 cells.
Runs 5 to 7 passed only because x of the reference could match any value.

The first runs were made on the placed netlist of commit ce4cccf and ended
without an answer. Without the resets, the check found no relation between
the registers after 19 minutes and asked for them. With both resets held
for four ticks, and the clock gates that synthesis infers read as enables,
it ran out of its budget of 25 minutes, and so did the synthesized netlist.
Pairing the registers one to one stopped after 4 minutes, because the
reference names its registers after nets and not after the netlist's cells.

The cause was the unknown values of the reference. At a list size of 6 the
RTL had nine reads whose index could pass the end of the array, where
simulation gives x, and the proof had to hold for every value of those
bits. With x taken as a value that may match the netlist, the placed
netlist proved equal in 62 s.

The netlist with one wrong gate then showed its trace only after 11
minutes, because the check first searched for relations between all
registers. Synthesis moves no register, so the search is now limited to
moved registers. The bad netlist fails in about 2 minutes, and the good one
still proves equal.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Settings
     - Result
     - Time
   * - 1
     - Placed
     - No reset
     - No answer
     - 1,147 s
   * - 2
     - Placed
     - Both resets, clock gates as enables
     - No answer, budget used up
     - 1,470 s
   * - 3
     - Synthesized
     - As run 2
     - No answer, budget used up
     - 1,484 s
   * - 4
     - Synthesized
     - Registers paired one to one
     - No answer, 34,084 registers without a partner
     - 223 s
   * - 5
     - Placed
     - As run 2, x of the RTL may match any value
     - Equal
     - 62 s
   * - 6
     - Placed
     - As run 5, search of moved registers only
     - Equal
     - 47 s
   * - 7
     - Final
     - As run 6 (``make equiv``)
     - Equal
     - 38 s
   * - 8
     - Final of d4519dd
     - As run 7, x of the RTL taken strictly
     - Equal
     - 33 s

The wrong gate of ``equiv-bad`` is the two-input gate nearest to the
``desc_ready`` port, so that its fault reaches a port a few cycles after
reset. A wrong gate deep in the decoder gave no trace within the budget.
Such a netlist still fails ``make equiv``, because only a proof passes, but
it cannot show that the check finds a difference.

.. list-table::
   :header-rows: 1

   * - Wrong gate
     - Register search
     - Budget
     - Result
     - Time
   * - ``_076110_`` of the placed netlist, NAND2 to NOR2, in the decoder
     - All
     - 1,500 s
     - No answer
     - 1,493 s
   * - ``_076110_``
     - Moved only
     - 900 s
     - No answer
     - 182 s
   * - ``_096431_`` of the placed netlist, AND2 to OR2, nearest to
       ``desc_ready``
     - All
     - 240 s
     - No answer
     - 235 s
   * - ``_096431_``
     - All
     - 900 s
     - Differs at ``desc_ready``, frame 20
     - 658 s
   * - ``_096431_``
     - Moved only
     - 900 s
     - Differs at ``desc_ready``, frame 20
     - 139 s
   * - ``_103963_`` of the final netlist, NAND2 to NOR2, nearest to
       ``desc_ready``
     - Moved only
     - 1,200 s
     - Differs at ``desc_ready``, frame 10
     - 111 s

Wrong gates on the final layout
-------------------------------

In CI on the final netlist of commit 8ff01b8, whose layout equals that of
ac7e23d (96,918 cells), ``make equiv`` proved the netlist equal on 2,003
compare points in 41 s, but ``make equiv-bad`` failed. The wrong gate
nearest to ``desc_ready`` is now ``_083958_``, an OR2 in the read pointer
decode of the tracker queue, changed to AND2. It changes 18,518 compare
points at once, and the check ended without an answer (exit 2) after
108 s, because 919 registers found no partner under its register search.
The next gate along the same walk (``_083959_``) ended the same way. The
check did not pass either netlist, but it showed no trace, which is what
``equiv-bad`` asks for.

::

   equiv: INCONCLUSIVE, 0 compare points in 108 s
   check: the equivalence check ended with exit 2 on the bad netlist, where 1 was expected

The case stays in as a listed miss (``tests/cases/equiv_bad_misses.txt``),
and ``equiv-bad`` now adds a second case, the nearest gate behind
``axil_bvalid`` (``_103408_``, AND2 changed to OR2), which the check finds
by a trace in 70 s. The target fails if a case that is not listed ends
without a trace, or if no case ends with one.

::

   equiv: NOT-EQUIVALENT, 2003 compare points in 70 s

Register search
---------------

The 919 registers without a partner were then traced on the same final
netlist (layout of ac7e23d, rebuilt on this machine at ``THREADS=8``). The
check's report lists 256 of them: the reference's four low bits of
``u_tracker.e_times_7`` and 252 clock gates of the netlist. The RTL reads
``e_times_7`` only in ``{k, 4'b0000} <= e_times_7``, whose low four bits
cannot change the result, so synthesis drops them, and the clock gates are
the ones that synthesis infers for enables, which the reference does not
have as registers. Both are in the right netlist as well, whose proof needs
no pairing of registers. Only when the proof fails does the check pair
registers to look for a trace, and the moved-register search gives up
without one where any register has no partner. The remaining 663 are not
listed by the report, so their names were not read.

The cause therefore lies in the search setting of the job, not in the
netlist. With ``search: all``, which looks for the relations between the
registers of both designs before it looks for a trace, the same case ends
with a trace. The job now uses it, the listed miss is removed from
``tests/cases/equiv_bad_misses.txt``, and ``equiv-bad`` has to find both
wrong gates by a trace. ``make equiv equiv-bad`` at ``THREADS=8`` on that
build, while other jobs used seven more cores, gave:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Search
     - Result
     - Check time
   * - Final, right
     - Moved (before, in CI on 675caaa)
     - Equal (exit 0)
     - 33 s
   * - Final, right
     - All
     - Equal (exit 0)
     - 41 s
   * - ``_083958_`` changed, behind ``desc_ready``
     - Moved (before)
     - No answer (exit 2), 919 registers without a partner
     - 97 s
   * - ``_083958_``
     - All
     - Differs at ``llr_ready`` in frame 78 of the trace (exit 1)
     - 687 s
   * - ``_103408_`` changed, behind ``axil_bvalid``
     - Moved (before)
     - Differs at ``axil_bvalid`` (exit 1)
     - 89 s
   * - ``_103408_``
     - All
     - Differs at ``axil_bvalid`` in frame 14 (exit 1)
     - 102 s

::

   equiv: EQUIVALENT, 2003 compare points in 41 s
   equiv: PASS, scid.v equals the RTL
   equiv: NOT-EQUIVALENT, 2003 compare points in 687 s
   check: the equivalence check finds the wrong gate _083958_ behind desc_ready, as it must
   equiv: NOT-EQUIVALENT, 2003 compare points in 102 s
   check: the equivalence check finds the wrong gate _103408_ behind axil_bvalid, as it must

The rows marked before ran on the same build with the moved-register
search, in this order, before the change; the right netlist's row of that
search comes from CI. The wrong gate behind ``desc_ready`` took 2,665 s of
processor time and 2.8 GB under ``search: all``, and the budget of 1,200 s
leaves 1.7 times its time. How the wrong read pointer reaches ``llr_ready``
in the trace was not followed.

Not checked
-----------

- Glitches on clocks and resets, and the crossings between ``core_clk`` and
  ``axi_clk``, are not looked for, because a check with two clocks runs
  with its control rule off.
- The shift mode (``scan_en`` high) and ``scan_out`` are not compared. The
  scan shift simulation covers them.
- The macros are compared at their pins and not inside.
- The proof covers ``LIST_SIZE`` = 6 only. The other sizes are checked for
  reads past an end by the reference writer, not by a proof.
- The logic checks of sign-off below were run on the layout of 49cc79c and
  not repeated on that of d4519dd.

Logic checks of sign-off
------------------------

The logic part of sign-off ran on the same build, with a temporary copy of
``signoff/scid.toml`` whose ``[files]`` named ``build/equiv/flow``, and
``--only size,structure,crossings``. The first run failed on 18 inputs that
the function ignores: bits 1 and 0 of both AXI addresses, write data bits
31 to 20, the strobe of byte 3 and the reserved descriptor bit 63. The
interface specification ignores the address bits and bit 63, and no
register has a writable bit above bit 19. These inputs are now listed under
``[[allow]]`` with their reasons, and the second run passed.

::

   PASS  size         2 of 2 items passed, 66 s
           note: the design has 70185 of the 160000 cells planned
   PASS  structure    7 of 7 items passed, 69 s
           note: unread inputs that are listed: 18
   PASS  crossings    2 of 2 items passed, 194 s
           note: declared related, and left to timing where the SDC times them together: core_clk, axi_clk

The chains are stitched in the final layout, so ``scan_in`` is read and
``scan_out`` is driven, and neither needs an entry. The crossing check found
no crossing to list, because the two clocks are related and timed together,
and the resets are synchronous with their input delays. No ``[[crossing]]``
or ``[[retimed]]`` entry is needed. Synthesis keeps every register, and the
register check of the first whole sign-off run passed.
