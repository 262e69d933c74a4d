Mutant survivors on the RTL
===========================

The mutant check of sign-off draws 30 mutants over all modules and 20 more
in control logic, and the testbench must catch 26 and 14 of them. It has
run five times on the RTL with ``LIST_SIZE`` 6 and the default draw. The
first two runs used ``signoff run signoff/scid.toml --only mutants`` on
commits ad301e7 and 20edfcb, and the second of them had new codewords in the
``metric`` run and new descriptors in the ``errors`` run. The third run used
``signoff run signoff/scid.toml --only bench,coverage,mutants -j 4`` on
commit 4d3cb31. By then the RTL had changed twice, in the f/g lane (49cc79c)
and in the nine array reads that now go through views padded with zeros
(d4519dd), while the bench was the same as at 20edfcb. The fourth run used
``signoff run signoff/scid.toml --only mutants`` on commit fa04da4 with
``patience = 30`` added (section Time for the proofs), with the RTL and
bench of 4d3cb31. The fifth run used ``signoff run signoff/scid.toml --only
bench,coverage,mutants --out build/signoff-idle -j 8`` on commit e9c99c7,
whose bench checks the idle state through the macro models (section Idle
check). The draw follows each expression's own text, so all five runs drew
the same mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - ad301e7
     - 20edfcb
     - 4d3cb31
     - fa04da4
     - e9c99c7
     - Needed
   * - All modules
     - 23 of 30
     - 24 of 30
     - 24 of 30
     - 24 of 30
     - 25 of 30
     - 26
   * - Control logic
     - 15 of 20
     - 15 of 20
     - 15 of 20
     - 15 of 20
     - 15 of 20
     - 14

The lines of the third run::

   OPEN  mutants      1 of 2 items passed, 763 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)

The new RTL moved no mutant in or out. The same six survive the draw over
all modules and the same five the draw in control logic. None of the eleven
can be told from the design by a short run at the ports, for the reasons
given in the sections below, so the bench is unchanged and the all-modules
item stays open at 24 of 30. It can only close with another draw or a design
change, and neither was made. The 12 runs of ``tests/run_bench.sh -j 4``
pass on the RTL of 4d3cb31 and take 15.9 s together.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Place and change
     - Outcome
   * - 21
     - All
     - ``scid_scl_path.sv:264``, bit 112 of ``stage4`` of path 5 stuck at 0
     - Caught by ``metric`` since 20edfcb
   * - 0
     - All
     - ``scid_pkg.sv:84``, sub-block inverse in lane 1 of the frozen-set
       unit at N = 1,024
     - No legal code reaches it
   * - 26
     - All
     - ``scid_pkg.sv:85``, sub-block inverse in lane 1 of the frozen-set
       unit at N = 256
     - No legal code reaches it
   * - 8
     - All
     - ``scid_frozen.sv:76``, bit 2 of the constant 9 << 9 in ``e_near``
     - Equivalent
   * - 13
     - All
     - ``scid_soft_buffer_ram.sv:23``, enable of soft buffer 6 stuck at 1
       outside reset
     - No output changes; caught by the idle check since e9c99c7
   * - 18
     - All
     - ``scid_clock_gate.sv:16``, test enable of one stage-8 partial-sum gate
       of path 3 stuck at 1
     - No output changes
   * - 29
     - All
     - ``scid_pkg.sv:20``, bit 2 of ``ceil_log2`` in the tracker for E of 8
       or less
     - Only illegal descriptors reach it
   * - 92
     - Control
     - ``scid_frozen.sv:131``, ``job_e`` loaded in every cycle but the start
     - Equivalent
   * - 103
     - Control
     - ``scid_frozen.sv:123``, ``log2n`` and ``mode`` loaded in every cycle
       but the start
     - Equivalent
   * - 102
     - Control
     - ``scid_scl_control.sv:670``, ``path_read_stage`` loaded in every cycle
     - Equivalent
   * - 105
     - Control
     - ``scid_scl_control.sv:460``, root spacing against the third step back
       tests for a step of another class
     - Results leave later, with the same data
   * - 104
     - Control
     - ``scid_event_counter.sv:44``, full flag of bits 23:16 of ``CRC_FAIL``
       inverted
     - Needs 131,072 CRC failures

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

Frozen-unit job registers (92 and 103)
--------------------------------------

Both mutants invert ``start`` as the load condition of registers in the
frozen-set unit. Mutant 92 loads ``job_e`` from ``e`` in every cycle except
the start cycle, and mutant 103 does the same for ``log2n`` and ``mode``,
which follow from ``e`` and ``a``. Either register still holds the design's
value whenever the walk uses it, because ``e`` and ``a`` do not change around
a walk. The tracker loads its ``job_e`` and ``job_a`` in the cycle that raises
``job_valid``, and the front end raises ``frozen_start`` one cycle later, so
the mutant has taken the new values before the start. The tracker loads them
again only at its next decision, which the front end asks for from idle, and
the front end returns to idle only after the frozen unit's ``busy`` has
fallen. An illegal job starts no walk, and a core reset stops the walk before
it can read a stale value.

This holds for every input sequence at the ports, so no test can tell these
mutants from the design. To check the reading, a monitor bound to
``scid_frozen`` in a scratch build of the bench compared ``e`` and ``a`` with
their values one cycle earlier, in every start cycle and in every cycle until
``busy`` fell. Over the 12 runs it saw 454 starts and no change.

Path read stage (102)
---------------------

The mutant loads ``path_read_stage`` in every cycle, where the design loads
it only when an operand or the partial-sum heads are read. The register picks
the small stage register that each path presents to the crossbar. The
crossbar output is taken only by operand A on ``load_a``, by operand B on
``load_b`` and by the partial-sum update on ``b_strobe``. Each of these
strobes is registered at the same edge from the terms of the design's enable,
since ``next_b`` always comes with ``next_load_a`` or ``next_read_ps``. A
staging load takes the staging word and not the crossbar output. The two
builds therefore hold the same stage in every cycle whose crossbar output is
used, and the mutant is equivalent. The proof of the sign-off check did not
settle it.

Root step spacing (105)
-----------------------

A root step issues at most once every four cycles, because the staging macro
gives eight LLRs a cycle. The spacing check compares the step about to issue
with the three steps issued before it, and the mutant inverts the class
compare for the third of them only. A root step is then held by a step of
another class issued three cycles before, and no longer by a root step there.

The second change has no effect. Within one root operation the order check
already holds each step until the one before it is four cycles old, and the
two root operations of a decode (f and g) have the whole left half of the
tree between them. The first change holds a root g step for one cycle where
a crossbar step of the left half issued three cycles before. A monitor bound
to ``scid_scl_control`` in a scratch build of the bench found 21 such cycles,
all at N = 256 and 512, in the ``rates``, ``combine`` and ``buffers`` runs,
and none at N = 1,024. On the mutant build the ``rates`` run passes, and 103
of its 111 results leave 1 to 18 cycles later than on the design, with the
same data and status. The ``workload`` and ``redecode`` runs give the same
figures on both builds (2,380 and 1,932 cycles).

The specification bounds the decode interval and the re-decode latency, not
the cycle in which each result leaves, and the delay keeps both bounds. A
test that fixed the cycle of every result would check this build's schedule
and not the specification, so none was added.

CRC failure counter (104)
-------------------------

The counter behind ``CRC_FAIL`` is built of 8-bit chunks. Each chunk has a
flag that is set one event before the chunk is full, so the carry into the
next chunk needs no adder longer than a chunk. The mutant inverts the compare
of the chunk of bits 23:16, which counts only at every 65,536th failure. At
the first of them the mutant sets the flag where the design clears it, and at
the second, failure 131,072, the count carries into bits 31:24. ``CRC_FAIL``
then reads 0x01020000 instead of 0x00020000. A unit simulation of the counter
beside a copy with the change, with one event a cycle, gave its first
difference at exactly that event. The earlier figure of 65,536 failures was
wrong.

The quickest result with ``pass`` clear is that of an illegal descriptor
with a short codeword, which the ``errors`` run returns about every 42
cycles. 131,072 of them take about 5.5 million core cycles, or about two
minutes of simulation at the 41 us of simulated time per second of that run,
against 40 s for all runs of the bench together. No short test exists.

Time for the proofs
-------------------

A survivor is replaced when the check's proof shows it equal to the design,
or set aside when its analysis shows that it changes only a class that the
check allows. In every run above these proofs ran under a fixed limit of
processor time, which the ``.cmd`` file beside each log shows:
``prlimit --cpu=20`` for the proof (``proofN.log.cmd``) and
``prlimit --cpu=33`` for each set-aside analysis (``spreadN.log.cmd``),
at ``patience = 3``. Most of their logs are empty, and the analyses that
printed were still adding frames when the limit stopped them.

To learn what these proofs need on the 70,886-cell design, the check was
run again with ``signoff run signoff/scid.toml --only mutants`` on commit
0c22f81 (patience 3) while a script copied each proof circuit that it
wrote. The check writes up to five set-aside analyses of one mutant into
the same file, one after another, and each version was kept. Each proof and
analysis was then run by hand with the command of its ``.cmd`` file and no
processor limit, under a wall limit of 1,200 s a proof and 900 s an
analysis, seven at a time. An analysis that ends with an output asserted
has found a run in which the mutant changes more than the class allows, and
one that ends with the property proved sets the mutant aside.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Set-aside analyses, in the order the check runs them
     - Outcome
   * - 0
     - Undecided at 1,200 s
     - 1 and 2 undecided at 900 s (frames 44 and 75)
     - Undecided
   * - 8
     - Proved equal after 156 s
     - 1 and 2 undecided at 900 s (frames 22 and 72)
     - Proved equal
   * - 13
     - Differs in frame 2, after 95 s
     - 1 and 3 differ (frames 5 and 3, in 7 s); 2 and 4 undecided at 900 s
       (frames 24 and 19)
     - Undecided
   * - 18
     - Differs in frame 0, after 97 s
     - 1 and 2 undecided at 900 s (frames 13 and 45)
     - Undecided
   * - 26
     - Undecided at 1,200 s
     - 1 and 2 undecided at 900 s (frames 53 and 74)
     - Undecided
   * - 29
     - Undecided at 1,200 s
     - 1, 3 and 4 differ (frames 6, 7 and 32, in 8 s); 2 and 5 undecided
       at 900 s (frames 2 and 39)
     - Undecided
   * - 92
     - Undecided at 1,200 s
     - 1 and 3 differ (frame 34 in 7 s, frame 35 in 128 s); 2 undecided at
       900 s (frame 23)
     - Undecided
   * - 102
     - Undecided at 1,200 s
     - 1 proved after 232 s; 2 undecided at 900 s (frame 51)
     - Set aside
   * - 103
     - Undecided at 1,200 s
     - 1 differs (frame 34, in 6 s); 2 and 3 undecided at 900 s (frames 2
       and 26)
     - Undecided
   * - 104
     - Undecided at 1,200 s
     - 1 and 2 undecided at 900 s (frames 67 and 80)
     - Undecided
   * - 105
     - Undecided at 1,200 s
     - 1 undecided at 900 s, still in the reduction before its first frame;
       2 undecided at 900 s (frame 68)
     - Undecided

The differences that the proofs of 13 and 18 find lie at the pins of a
soft-buffer macro and of a clock gate, which the proof counts as outputs.
No port shows them, as the sections above explain, and the set-aside
analyses of these two did not finish. No proof or analysis found a
difference at a port, so no test follows from them.

Only two outcomes change within reach: mutant 8 would be replaced after a
proof of 156 s and mutant 102 set aside after an analysis of 232 s. The
help of ``signoff`` says that ``patience`` multiplies every tool's time-out,
so ``signoff/scid.toml`` now sets ``patience = 30`` (200 s a proof and
330 s an analysis if it multiplied these limits). The fourth run,
``signoff run signoff/scid.toml --only mutants`` with that setting on
commit fa04da4, whose RTL and bench are those of 0c22f81, gave the same
figures as before::

   OPEN  mutants      1 of 2 items passed, 424 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

All 53 proof and 17 analysis ``.cmd`` files of that run still hold
``--cpu=20`` and ``--cpu=33``, the limits of patience 3. The command does
not lengthen these limits as its help says, so no survivor was replaced,
no mutant was drawn in place of one, and nothing new needed a test. The
pending row of ``scid:mutants:all`` now starts with ``tool:`` and gives
these limits, and the sections above stand in for the proofs. A second run
at another setting was not made, because the limits did not move and none
of the undecided analyses was close to a verdict.

Had the limits grown, the draw over all modules would still miss its bar:
mutant 8's replacement could bring it to 25 of 30 at most, since 0, 13,
18, 26 and 29 stay undecided. In control logic, 102's replacement could
bring 16 of 20, where 14 are needed.

The three attempts at the all-modules bar are the new codewords of the
``metric`` run and descriptors of the ``errors`` run (20edfcb, which caught
mutant 21), the illegal descriptors with every E from 0 to 8 in the
``errors`` run (which do not catch mutant 29, as expected), and this run
with longer proofs.

The same command, later
-----------------------

``signoff run signoff/scid.toml --only mutants --out build/signoff-mut6
-j 6`` on commit 4bca0de, with the same signoff 1.6d and ``patience =
30``, ran for 544 s beside a CI run of the same commit. It drew the same
mutants and ended OPEN with the same survivors: 0, 8, 13, 18, 26 and 29 of
the all-modules draw (24 of 30) and 92, 102, 103, 104 and 105 of the
control draw (15 of 20), with 10 and 93 set aside by rule. Its 53 proof
``.cmd`` files still hold ``--cpu=20`` and its 17 analysis ``.cmd`` files
``--cpu=33``, as at patience 3, so the ``tool:`` row stands.

Idle check
----------

The fourth attempt at the all-modules bar is of another kind. Mutants 13
and 18 change the block's power and not its data: one keeps a soft buffer
selected in every idle cycle, the other keeps a clock gate open. The
specification now states the idle state (section Idle state and clock
gating): no macro selected and no gated clock from the release of
``core_rst_n``, and from 2 core cycles after the traffic ends, and no gate
that passes a clock with its enable low in ``func``. Every bench run checks
it after reset, in the gaps between jobs where the run has them, and for
the 200 cycles that each run already waits after its last result.

The testbench computes the idle window from the ports alone and shares it
through the package ``scid_idle_pkg``, which the macro models and the
project's own gate models read. A model that is selected or pulses in the
window prints ``BENCH FAIL idle check`` with its instance name, and the
run fails. The sign-off command compiles the bench's package ahead of the
models that use it, so the same check runs in each of its builds:

.. list-table::
   :header-rows: 1

   * - Build
     - Macros
     - Clock gates
   * - RTL (``bench``, ``coverage``), sign-off
     - All 13 report
     - Not observed: the kit cells take the command's own models, and the
       bench may not reach inside the design
   * - RTL as Yosys reads it (``mutants``)
     - All 13 report, instances ``g_soft_buffer[0..7]``,
       ``g_staging[0..1]`` and ``u_decoder.g_macro[0..2]`` of
       ``mutated.v``
     - Not observed: 112 ``ICGx1`` to ``ICGx4`` cells with the command's
       models, and no ``scid_clock_gate`` wrapper after flattening
   * - Synthesized and final netlists (``gatesim``)
     - All 13 report
     - Not observed, as above
   * - RTL with the project's gate models (``tests/run_bench.sh``, CI)
     - All 13 report
     - All 112 report
   * - Decoder unit testbench (CI)
     - Path and staging macros
     - All 112 report, enable check only

A run whose build has no gate model prints "clock gates not observed,
because no gate model in this build reports to the testbench", and still
passes. The bench fails a run where fewer macros report than the design has
(10 plus L/2).

The fifth mutant run caught mutant 13 in the ``errors`` run::

   BENCH FAIL idle check: scid_tb.dut.g_soft_buffer[6].u_ram.u_ram is selected (ce_in high) while the block is idle

and gave 25 of 30 over all modules and 15 of 20 in control logic::

   OPEN  mutants      1 of 2 items passed, 497 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The run was made at ``patience = 30``, and its 52 proof and 14 analysis
``.cmd`` files still hold ``--cpu=20`` and ``--cpu=33``.

Mutant 93 of the control draw, which the earlier runs set aside by rule,
is now caught in the ``errors`` run too, and the control figure stays at
15 of 20. Mutant 18 survives. Its gate is a kit cell inside the design, so
the sign-off builds have nothing that the bench may observe there. The
help's rule for it, to set aside a mutant that shows only when a clock
gate's test pin rises, needs the analysis that stays undecided on this
design. The mutant's ``.cmd`` line, run by hand on the ``workload`` run of
that build, passes with "clock gates not observed". The other survivors
are as before: 0 and 26 (no legal code), 8 (equal), 29 (illegal
descriptors only), and 92, 102, 103, 104 and 105 of the control draw.

The check was seen to fail on two scratch copies of the RTL with the
project's gate models, which ``tests/run_checks.sh`` builds each time
with a third copy (22 of 22 runs as expected)
(``tests/cases/idle_fault.sh``):

.. list-table::
   :header-rows: 1

   * - Copy
     - First line of the ``workload`` run
   * - Test enable of frozen-mask gate 5 tied high
     - ``BENCH FAIL idle check: scid_tb.dut.u_decoder.u_control.g_frozen[5].u_gate.g_x3.u_icg passes a clock with its enable low``
   * - Staging macro 1 held enabled
     - ``BENCH FAIL idle check: scid_tb.dut.g_staging[1].u_ram.u_ram is selected (ce_in high) while the block is idle``

A third copy, whose path-memory model no longer reports to the package,
fails with ``ERROR idle check: 10 macro models report to the testbench,
expected 13``. The check that the block is idle 200 cycles after the last
result has not been seen to fail.

All 12 runs fail on the first two copies with the bench of e9c99c7
(``tests/run_bench.sh -j 2``). On the first copy, four runs (``buffers``,
``combine``, ``errors`` and ``rates``) also report wrong results, since
that gate, unlike mutant 18's, reloads flags that are still in use. The
decoder unit testbench at L = 6 fails on the first copy too, with the gate
fault and a wrong payload in job 9. In the sign-off's builds the first copy
would be caught only by those wrong results, for the reason given above for
mutant 18.

With this attempt the item stays open at 25 of 30, its best figure. The
four attempts are the new codewords and descriptors of 20edfcb, the illegal
descriptors with every E from 0 to 8, longer limits through ``patience``,
and the idle check. ``patience`` is back at 2, the smallest whole value
that keeps each tool of the last whole run within half its time-out,
because it never reached the proof limits.

What was not done
-----------------

No test was added, since none of the eleven survivors has a short test at
the ports. The equivalence of mutants 92, 102 and 103 rests on reading the
RTL and on the monitor runs, and no proof of it was run on the whole design.
The monitors were scratch builds and are not part of the project. Each was a
module bound into the RTL and passed to ``tests/run_bench.sh -j 4`` as an extra
source file on commit 4d3cb31. The result cycles of mutant 105 come from the
third run's mutant build, run with its ``.cmd`` line and
``+signoff_mutant=105``, beside the same build with no mutant chosen.

Numbering in the whole run of release 1.4
-----------------------------------------

The whole run of release 1.4 (``runs/signoff_record.rst``, section Release
1.4) names the five control survivors with other numbers, on both
configurations, for the same five expressions; why the numbers moved was
not traced. Its notes give:

.. list-table::
   :header-rows: 1

   * - Number above
     - Number in those runs
     - Expression
   * - 92
     - 92
     - ``scid_frozen.sv:131``, ``job_e`` loaded in every cycle but the start
   * - 102
     - 103
     - ``scid_scl_control.sv:670``, ``path_read_stage`` loaded in every cycle
   * - 103
     - 104
     - ``scid_frozen.sv:123``, ``log2n`` and ``mode`` loaded in every cycle
       but the start
   * - 104
     - 105
     - ``scid_event_counter.sv:44``, full flag of bits 23:16 of ``CRC_FAIL``
   * - 105
     - 106
     - ``scid_scl_control.sv:460``, root spacing test inverted

The sections above keep the numbers of the runs that they record.

The mutant check again, on the sources of release 1.5
-----------------------------------------------------

``signoff run signoff/scid.toml --only mutants --out build/signoff-mut7 -j
6`` on commit cb8e765 (the sources of release 1.5; the commit after it
changes documents alone), with signoff 1.6d and ``patience = 2``, ran for
386 s with the machine otherwise idle. It drew the same mutants and ended
OPEN with the same verdicts as the whole run of release 1.5: 25 of 30
caught over all modules, with survivors 0, 8, 18, 26 and 29 and mutant 10
set aside by rule, and 15 of 20 in control logic, with survivors 92 and
103 to 106 (the numbers of the whole runs of releases 1.4 and 1.5). Its
52 proof ``.cmd`` files hold ``--cpu=20`` and its 14 analysis ``.cmd``
files ``--cpu=33``, so the ``tool:`` row stands. No test was added in
this run.

The mutant check on the mended tracker
--------------------------------------

``tests/run_signoff_ci.sh build/signoff-ci42`` on commit c3b84de, which
changes the tracker's tick logic, ran the check for 444 s beside the
``faults`` check. The draw over all modules is unchanged, with the same
verdicts: 25 of 30 caught, survivors 0, 8, 18, 26 and 29, mutant 10 set
aside by rule. In control logic 15 of 20 were caught (96 proved equal),
and the five survivors are the same five expressions as before. From 104
on the control numbers moved by one, because the tracker's new logic gave
the draw one more point in its range: 104 is now an inverted clear of an
entry's open flag in the tracker (``scid_tracker.sv:764``), caught by the
``workload`` run.

.. list-table::
   :header-rows: 1

   * - Number on c3b84de
     - Number in the whole runs of releases 1.4 and 1.5
     - Expression
   * - 92
     - 92
     - ``scid_frozen.sv:131``, ``job_e`` loaded in every cycle but the start
   * - 103
     - 103
     - ``scid_scl_control.sv:670``, ``path_read_stage`` loaded in every cycle
   * - 105
     - 104
     - ``scid_frozen.sv:123``, ``log2n`` and ``mode`` loaded in every cycle
       but the start
   * - 106
     - 105
     - ``scid_event_counter.sv:44``, full flag of bits 23:16 of ``CRC_FAIL``
   * - 107
     - 106
     - ``scid_scl_control.sv:460``, root spacing test inverted

The analysis of each survivor above holds unchanged, as the expressions and
the tests that reach them are the same. No test was added in this run.
