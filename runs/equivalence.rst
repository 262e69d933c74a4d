Equivalence of the final netlist
================================

The final netlist of the flow (``final/scid.v``, after routing, the ECO and
fill) was proved equal to the RTL with ``make equiv``. The flow ran in a
build folder of its own, with ``make BUILD=build/equiv/flow final``, from
the RTL of commit 49cc79c and the flow of commit 238f117 at ``LIST_SIZE`` =
6. The job settings are given in the Equivalence check section of the
installed tools guide.

Both clock ports are clocks of the check, ``scan_en`` is held at 0, and
``scan_out`` is removed from the reference and from a copy of the netlist,
because the scan path exists only in the netlist. The check starts with both
resets asserted, and every state that the netlist can power up in must then
act as a state of the RTL.

::

   equiv: EQUIVALENT, 2003 compare points in 38 s
   equiv: PASS, scid.v equals the RTL
   bad netlist: _103963_ changed from NAND2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_L in build/equiv/flow/equiv-bad/scid.v
   equiv: NOT-EQUIVALENT, 2003 compare points in 111 s
   check: the equivalence check finds the wrong gate, as it must

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result
     - Compare points
     - Check time
   * - ``equiv``
     - Final, 93,510 cells
     - Equal (exit 0)
     - 2,003
     - 38 s
   * - ``equiv-bad``
     - Final, with ``_103963_`` changed from NAND2 to NOR2
     - Differs at ``desc_ready`` in frame 10 of the trace (exit 1)
     - 2,003
     - 111 s

The 2,003 compare points of the reference are the 124 output bits, 336
register words and the 1,543 input pins of the 13 macros, which are
compared at their pins. The netlist gives 75,160 points at bit level. The
proof took 88 s of processor time on 4 threads and at most 3.2 GB. Both
targets together took 2 minutes and 40 seconds after the final stage.

Cause and fix
-------------

The first runs were made on the placed netlist of commit ce4cccf and ended
without an answer. Without the resets, the check found no relation between
the registers after 19 minutes and asked for them. With both resets held
for four ticks, and the clock gates that synthesis infers read as enables,
it ran out of its budget of 25 minutes, and so did the synthesized netlist.
Pairing the registers one to one stopped after 4 minutes, because the
reference names its registers after nets and not after the netlist's cells.

The cause was the unknown values of the reference. At a list size of 6 the
RTL has nine reads whose index can pass the end of the array, where
simulation gives x, and the proof had to hold for every value of those
bits. With x taken as a
value that may match the netlist, the placed netlist proved equal in 62 s.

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

Not checked
-----------

- Where the RTL reads past the end of an array, the netlist may give any
  value. The reads are of ``child_pair`` and ``zero_stack`` in
  ``scid_scl_control.sv``, of ``pointer``, ``slot_data``, ``partial_sums``
  and ``spec_values`` in ``scid_scl_crossbar.sv``, and of ``payload``,
  ``crc`` and ``metrics`` in ``scid_output.sv``. This check does not show
  whether such an index can be reached.
- Glitches on clocks and resets, and the crossings between ``core_clk`` and
  ``axi_clk``, are not looked for, because a check with two clocks runs
  with its control rule off.
- The shift mode (``scan_en`` high) and ``scan_out`` are not compared. The
  scan shift simulation covers them.
- The macros are compared at their pins and not inside.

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
