Mutant survivors on the RTL
===========================

The mutant check of sign-off draws 30 mutants over all modules and 20 more
in control logic, and the testbench must catch 26 and 14 of them. It ran
twice on the RTL with ``LIST_SIZE`` 6 and the default draw, with
``signoff run signoff/scid.toml --only mutants``. The first run was on
commit ad301e7. The second was on commit 20edfcb, which adds codewords to
the ``metric`` run and descriptors to the ``errors`` run. The RTL and the
draw are the same in both runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (ad301e7)
     - After (20edfcb)
     - Needed
   * - All modules
     - 23 of 30
     - 24 of 30
     - 26
   * - Control logic
     - 15 of 20
     - 15 of 20
     - 14

The lines of the second run::

   OPEN  mutants      1 of 2 items passed, 507 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

With the new cases the 12 runs of ``tests/run_bench.sh`` pass on the RTL
and take 15.7 s together.

The seven survivors of the first run are listed below. One of them is now
caught. The other six can't be shown by any input sequence at the ports,
for the reasons given in the sections that follow, so the all-modules item
stays open at 24 of 30. It can only close with another draw or a design
change, and neither was made.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Outcome
   * - 21
     - ``scid_scl_path.sv:265``, bit 112 of ``stage4`` of path 5 stuck at 0
     - Caught by ``metric``
   * - 0
     - ``scid_pkg.sv:84``, sub-block inverse in lane 1 of the frozen-set
       unit at N = 1,024
     - No legal code reaches it
   * - 26
     - ``scid_pkg.sv:85``, sub-block inverse in lane 1 of the frozen-set
       unit at N = 256
     - No legal code reaches it
   * - 8
     - ``scid_frozen.sv:76``, bit 2 of the constant 9 << 9 in ``e_near``
     - Equivalent
   * - 13
     - ``scid_soft_buffer_ram.sv:23``, enable of soft buffer 6 stuck at 1
       outside reset
     - No output changes
   * - 18
     - ``scid_clock_gate.sv:16``, test enable of one stage-8 partial-sum gate
       of path 3 stuck at 1
     - No output changes
   * - 29
     - ``scid_pkg.sv:20``, bit 2 of ``ceil_log2`` in the tracker for E of 8
       or less
     - Only illegal descriptors reach it

You repeat one mutant's run with the ``.cmd`` file beside its log in
``mutants/runs/`` of the sign-off output folder.

Path 5's stage-4 register (21)
------------------------------

The mutant clears the lowest magnitude bit of LLR 14 in the 16-LLR node that
path 5 keeps in ``stage4``. The register is read back only for the g step of
that node, where LLR 14 is the lower operand of the right child's LLR 6, so
a path that descends from path 5 sees that LLR off by one at most. This
changes the result only where two paths are nearly tied.

A copy of the model's list decoder with the same change was run at L = 6 on
codewords like those of the ``metric`` run (N = 1,024, K = 88, E = 8,192,
full-scale LLRs whose signs agree with the codeword by chance 0.5 to 0.65).
Six of 2,400 seeds changed the chosen payload. These six now close the
``metric`` run. On the mutant build each of the six results mismatched,
and the second sign-off run lists mutant 21 as caught by ``test=metric``.

Frozen-set interleaver map (0 and 26)
-------------------------------------

Both mutants sit in lane 1 of the frozen-set unit, which takes the positions
of reliability rank 1, 5, 9 and so on. Mutant 0 maps coded sub-block 19 at
N = 1,024 to interleaved sub-block 0 instead of 15. Mutant 26 adds 8 to the
interleaved sub-block of coded sub-blocks 0 to 7 at N = 256. Either one can
only change whether a position is eligible, and so only the frozen mask.

At N = 1,024 the model's information set lies within the 88 most reliable
positions for every legal A and E. The lane-1 positions of sub-block 19 have
rank 293 or more, so the walk has chosen its K positions before it reaches
them. At N = 256, E is above 128. Under shortening both
maps give an index below 128, which is below E. Under puncturing the
positions 0 to 63 are excluded by the position limit, which is above 64 for
every E below 256. Under repetition nothing is excluded.

To check this, copies of ``scid_frozen`` with each change in lane 1 were
built in a scratch folder and run in the unit testbench over every legal
(A, E) at their N, 182,784 codes at N = 1,024 and 64,588 at N = 256. Every
mask equalled the model's. The same copy with sub-block 31 in place of 19
failed 442 of the first 2,000 codes, so the testbench does see a change in
lane 1. Illegal descriptors are not decoded, so their masks are never used.

Code length compare (8)
-----------------------

The mutant compares 16E with 4,612 instead of 4,608. Because 16E is a
multiple of 16, both compares hold for exactly E up to 288. All 16,384 values
of E were checked for every power in ``e_near`` with bit 2 of the constant
inverted, and none differs. The proof of the sign-off check did not settle
it, so the mutant counts as a survivor.

Soft-buffer enable (13)
-----------------------

The mutant keeps the chip enable of soft buffer 6 high in every cycle after
reset, so the macro reads the word on its address pins in every idle cycle
and the read data register follows it. Writes still need the write enable,
and a read changes no word. The combiner and the window read each take the
read data register in the cycle right after their own read has loaded it,
and that read used the address that they presented, so both builds give
them the same word. This rests on reading the RTL. No tool proved it.

Stage-8 partial-sum gate (18)
-----------------------------

The mutant holds open the clock gate of the lower 128 bits of path 3's
stage-8 partial sums, so that half shifts in every cycle. That register is
read only by the root g step at N = 1,024, where it holds the codeword of
positions 0 to 255. The model's lowest information position at N = 1,024
is 507 over all 182,784 legal codes, so that codeword is zero on every path.
The upper half is filled with zeros by the g step of the left 512-node, and
the decode of positions 256 to 511 takes far more than the eight cycles that
the open half needs to take on those zeros, so the root g step reads zeros
in both builds.

Tracker code length for small E (29)
------------------------------------

The mutant adds 4 to ``ceil_log2`` of E in the tracker for E of 8 or less.
Since K is at least 26, every such E makes the descriptor illegal. An
illegal job is drained at the LLR port and not decoded, and its result
carries only the descriptor-error bit, so its code length is never seen.
The ``errors`` run now sends illegal descriptors with every E from 0 to 8.
On the mutant build that run still passes, as expected.

What was not done
-----------------

The five survivors of the control draw (92, 102, 103, 104 and 105) were not
given new tests, because that draw passes at 15 of 20. Mutant 104 changes the
carry out of the third 8-bit chunk of ``CRC_FAIL``, which needs 65,536 CRC
failures to show and is too long for the bench. The others were not
examined.
