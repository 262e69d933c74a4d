Recorded whole sign-off from a clean checkout
=============================================

``make signoff`` ran from a clean checkout of commit ac7e23d (RTL of
d4519dd, ``LIST_SIZE`` = 6) in a build folder of its own. It built every
stage from synthesis to GDS and the hand-off views, ran the route check in
both modes and the project's own checks, and then the whole sign-off with
``--record``, which wrote ``runs/signoff.csv``. The flow took 18 minutes
(routing 11 of them) and the sign-off 49 minutes.

The verdict is SIGNOFF OPEN: 26 checks passed, and the one open item is
the mutant score over all modules, which ``signoff/pending`` lists. The
block is therefore not signed off. ``lock`` had nothing to compare in a
checkout outside the project's own folder, and ``record`` wrote its figures
instead of comparing them.

::

   PASS  bench        16 of 16 items passed, 127 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 511 s
   OPEN  mutants      1 of 2 items passed, 734 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          7 of 7 items passed, 1019 s
   PASS  slack        36 of 36 items passed, 1513 s
   PASS  gatesim      24 of 24 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1964 s
   PASS  routing      5 of 5 items passed, 2031 s
   PASS  ir           2 of 2 items passed, 2373 s
   PASS  clocks       16 of 16 items passed, 2922 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=128.98 period_ns=0.90422 setup_slack_ns=0.12065 hold_slack_ns=0.010046
   SIGNOFF OPEN scid (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run::

   FIGURE dfm_reserved_track_wire_um 0.000
   FIGURE dfm_padding_violations 0
   PASS: 0.000 um of clock trunk wire off M6 and M7 in 0 of 526 trunk nets (must be 0)
   PASS: core_clk insertion delay 368.5 ps (at most 380)
   PASS: core_clk skew 59.2 ps (at most 60)
   PASS: axi_clk skew 2.9 ps (at most 60)
   PASS: SLVT share 15.71% of 96905 cells (at most 28%)
   PASS: aspect 1.4000, width over height (target 1.4 within 1%)
   PASS: netlist run, no control output unknown after reset
   PASS: shift simulation: all 16 chains shift

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (4d3cb31)
     - This run (ac7e23d)
   * - Checks passed, open
     - 27, mutants and record
     - 26, mutants
   * - Worst setup slack
     - +100.0 ps
     - +120.7 ps (``func``, SS, ``core_rst_n`` to ``u_ingest.llr_ready``)
   * - Worst hold slack
     - +6.6 ps
     - +10.0 ps (FF, a scan path inside path 2's metric register)
   * - Static IR drop, VDD and VSS
     - 1.42% and 1.45%
     - 1.42% and 1.45% (9.9 mV and 10.2 mV at the staging memories)
   * - Cells after layout, cell area
     - 95,307, 14,518.5 um2
     - 96,905, 14,500.5 um2
   * - Power on ``test=workload``, TT
     - 129.2 mW
     - 129.0 mW
   * - Clock skew, port-register skew, clock slew
     - 57.5 ps, 21.0 ps, 42.8 ps
     - 59.6 ps, 21.9 ps, 47.1 ps
   * - Clock trunk wire off M6 and M7
     - 10.554 um in 51 of 526 nets
     - 0.000 um
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The flow changes since the second run account for the differences. The ECO
now repairs hold to 10 ps in the sign-off's view, which leaves the chip's
flat timing the 4 to 6 ps by which a block's hold paths read worse there.
The third trunk attempt (``runs/clock_trunk.rst``) brought the trunk wire to
zero and cost 0.7 ps of skew. Setup gained 21 ps, mostly in the trees and
routing of that attempt, and the SLVT share fell from 22.5% to 15.7%.

Not checked
-----------

The DRC deck ran on the windows that the command draws, not on the whole
die. ``core_clk`` skew meets its limit by 0.8 ps in the project's check and
by 0.4 ps in the sign-off's own figure, which is not judged against a
limit there. The views read-back and the chip-level route across the
abstract ran on this layout too, and their records are
``runs/views.rst`` and ``runs/abstract.rst``.

Release run
-----------

The release bars, ``signoff run signoff/scid.toml --release``, then ran
once on the same layout, from a checkout of commit d6a2825 (ac7e23d with
``runs/signoff.csv`` added) inside the project's own folder. It took 51
minutes. Under the release bars no item may stay open, so the mutant score
over all modules fails there, while every other check passed, ``lock`` and
``record`` among them.

::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 767 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        36 of 36 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 2002 s
   PASS  ir           2 of 2 items passed, 2169 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=128.98 period_ns=0.90422 setup_slack_ns=0.12065 hold_slack_ns=0.010046
   SIGNOFF FAIL scid (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the recorded run.

Whole run after the equivalence and record changes
--------------------------------------------------

``make signoff`` ran again from a clean checkout of commit 36d0b0a inside
the project's own folder. The only other job on the machine was a
three-minute equivalence run on four threads during its synthesis and
floorplan. Since
ac7e23d only the equivalence job's register search, the ``make signoff``
target (which now compares with ``runs/signoff.csv`` and no longer writes
it), ``patience = 30`` and the pending row of the mutant item had changed.
The flow rebuilt every stage in 16 minutes (routing 12 of them), and the
whole target took 73 minutes and at most 12 GB in one process.

The verdict is SIGNOFF OPEN with 28 checks passed. ``lock`` compared the
locked files and ``record`` compared all 16 figures with the committed
record, and both passed. The one open item is the mutant score over all
modules, whose pending row now starts with ``tool:``
(``runs/mutants.rst``, section Time for the proofs). The mutant check took
1,497 s here against 734 s in the recorded run, with the same result, and
its proof and analysis ``.cmd`` files still hold ``--cpu=20`` and
``--cpu=33``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 1011 s
   PASS  gatesim      24 of 24 items passed, 1453 s
   OPEN  mutants      1 of 2 items passed, 1497 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        36 of 36 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 1928 s
   PASS  ir           2 of 2 items passed, 2040 s
   PASS  routing      5 of 5 items passed, 2197 s
   PASS  clocks       16 of 16 items passed, 2990 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=128.98 period_ns=0.90422 setup_slack_ns=0.12065 hold_slack_ns=0.010046
   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The route check passed in both modes (hold +10.1 ps at FF), and the
project's own checks gave the figures of the recorded run: reserved-track
wire 0.000 um, padding violations 0, clock trunk wire off M6 and M7
0.000 um in 0 of 526 nets, ``core_clk`` skew 59.2 ps and insertion
368.5 ps, ``axi_clk`` 2.9 ps and 334.3 ps, SLVT 15.71%, 16 chains
shifting and no control output unknown after reset. The layout equals the
released one, so the release run was not repeated.

Whole run with the idle check
-----------------------------

``make signoff`` ran from a clean clone of commit 9b33f0b, beside the
project's folder so that ``lock`` could compare the locked files, with no
other job on the machine. Since 36d0b0a the bench checks the idle state
through the macro models (``runs/bench.rst``, section Idle check), the
reset and scan-shift simulations compile the package that those models
use, ``patience`` is 2 and the mutant item's pending row was rewritten. The
RTL, constraints and flow did not change. The flow rebuilt every stage in
14 minutes (routing 10 of them), and the whole target took 64 minutes and
at most 12.0 GB in one process.

A first attempt, on commit cbaf20f, was stopped during routing, when a
separate run of the reset simulation on the final netlist showed that it
could not build the SRAM models without the package. Commit 9b33f0b fixed
that script and the scan-shift simulation. A second attempt, on 9b33f0b
in a clone outside the project's folder, was stopped after 25 minutes
because ``lock`` had no locked files to compare there.

The verdict is SIGNOFF OPEN with 28 checks passed, ``lock`` and
``record`` among them. ``record`` compared all 16 figures with the
committed record, so none moved and the record was not renewed. The
power figure is 128.98 mW as before, because the idle windows lie in the
200 cycles that each run already waited after its last result and the
``workload`` run has the same length. The one open item is the mutant
score over all modules, now 25 of 30, with mutant 13 caught by the idle
check (``runs/mutants.rst``, section Idle check).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 458 s
   OPEN  mutants      1 of 2 items passed, 606 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          7 of 7 items passed, 917 s
   PASS  slack        36 of 36 items passed, 1415 s
   PASS  gatesim      24 of 24 items passed, 1431 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  power        4 of 4 items passed, 1729 s
   PASS  routing      5 of 5 items passed, 1876 s
   PASS  ir           2 of 2 items passed, 1959 s
   PASS  clocks       16 of 16 items passed, 2584 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=128.98 period_ns=0.90422 setup_slack_ns=0.12065 hold_slack_ns=0.010046
   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The route check passed in both modes (hold +10.1 ps at FF), and the
project's own checks gave the figures of the recorded run: reserved-track
wire 0.000 um, padding violations 0, clock trunk wire off M6 and M7
0.000 um in 0 of 526 nets, ``core_clk`` skew 59.2 ps and insertion
368.5 ps, ``axi_clk`` 2.9 ps and 334.3 ps, SLVT 15.71%, 16 chains
shifting and no control output unknown after reset. The verdict is not
SIGNOFF PASS, so the release bars were not run and no release was made.

Hold-buffer recovery
--------------------

The flow settings changed in a1592a8, 81bb9e2 and 71856b4: no crosstalk
term before routing, setup margins of 45 ps at the sign-off and 60 ps
before routing, hold margins of 0 ps before routing and 1 ps at the ECO,
the kit's delay cells for hold repair, an SLVT clock tree with a strong
root held to 25 ps of skew, chains ordered by clock gate and a slew limit
of 304 ps at the ECO (``runs/hold_buffers.rst``). The RTL, constraints,
outline, macro placement and DFM rules did not change, and the testbench
is the locked one.

``make signoff-record`` ran from a clean clone of e7f6cab, beside the
project's folder so that ``lock`` compared the locked files and the
testbench, with no other job running. It ended SIGNOFF FAIL after 27
minutes, with ``electrical`` failing on one delay cell's output slew
(323.3 ps at SS against 320 ps), which 71856b4 mends at the ECO. The
record it wrote was not committed.

``make signoff-record`` from a clean clone of 71856b4, under the same
conditions, took 28 minutes, the flow 3.5 of them (routing 87 s), and
ended SIGNOFF OPEN with 27 checks passed and the mutant score open:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  electrical   13 of 13 items passed, 587 s
   PASS  slack        36 of 36 items passed, 596 s
   PASS  power        4 of 4 items passed, 878 s
   PASS  drc          3 of 3 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 909 s
   OPEN  mutants      1 of 2 items passed, 982 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  clocks       16 of 16 items passed, 1332 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scid (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was renewed in a66699e. Each figure that moved, and why:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Cause
   * - ``setup_slack_ns``
     - 0.120652
     - 0.0997
     - The stages before routing no longer repair against the crosstalk
       term, and aim at 60 ps
   * - ``hold_slack_ns``
     - 0.010046
     - 0.006939
     - The ECO's hold margin fell from 10 to 1 ps
   * - ``cell_area_um2``
     - 14500.5
     - 13156.9
     - 13,432 fewer hold buffers, delay cells for the rest, and less
       sizing without the crosstalk term
   * - ``wire_length_um``
     - 849603
     - 802818
     - 16,039 fewer cells to wire
   * - ``power_mw``
     - 128.982
     - 129.267
     - 1.76 mW more in the clock tree, 1.43 mW less in the logic

The route check passed in both modes (setup +93.4 ps at SS, hold +7.3 ps
at FF), and the project's own checks read: reserved-track wire
0.000 um, padding violations 0, clock trunk wire off M6 and M7 0.000 um in
0 of 622 nets, ``core_clk`` skew 40.0 ps and insertion 268.1 to 308.0 ps,
``axi_clk`` 1.7 ps and 288.7 ps, SLVT 7.89% of 80,866 cells, 16 chains
shifting, no control output unknown after reset, and 3,630 hold buffers.
The static IR drop is 1.417% on ``VDD`` and 1.448% on ``VSS``.

Release 1.1
-----------

``signoff run signoff/scid.toml --release`` ran once on the layout of the
run above, in the same clone, and took 24 minutes. It ended SIGNOFF FAIL
with 28 checks passed, ``lock`` (3 of 3) and ``record`` (16 of 16) among
them, and ``mutants`` failing as the only check, because the release bars
allow no open item:

::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 759 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  electrical   13 of 13 items passed, 844 s
   PASS  slack        36 of 36 items passed, 852 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL scid (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check ran 52 proofs under a processor limit of 20 s and 14
set-aside analyses under 33 s, as in every earlier run of signoff 1.6d,
so the ``tool:`` row stands.

Whole run from the tag of release 1.1
-------------------------------------

``make signoff`` ran from a clean clone of the tag ``v1.1`` (2a2a85d),
beside the project's folder, with no other large job running, and took
30 minutes. It rebuilt the same layout and ended SIGNOFF OPEN with 28
checks passed, ``lock`` (3 of 3) and ``record`` (16 of 16) among them, and
the mutant score open. Setup +99.7 ps, hold +6.9 ps and 129.27 mW equal
the record, and the own checks gave the same figures (``core_clk`` skew
40.0 ps, insertion 308.0 ps, SLVT 7.89%, 3,630 hold buffers, DFM figures
zero) with no ``FAIL`` line.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 748 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2
-----------

Release 1.2 is the flush ECO on the layout of release 1.1
(``runs/eco_flush.rst``). ``make signoff`` now builds the base to GDS, then
the ECO on its final database, and runs the route check, the own checks
and the command on each, with ``signoff/scid.toml`` on the base and
``signoff/scid_flush.toml`` on the ECO.

The first ``make signoff-record``, from a clean clone of 22bf007, ended
SIGNOFF OPEN on the base and SIGNOFF FAIL on the ECO, with
``parasitics`` failing and ``power`` and ``ir`` in error. The added stale
flags were named with plain brackets, which the extraction and the
netlist did not agree on (``runs/eco_flush.rst``, section Whole run). The
record was not kept.

``make signoff-record`` from a clean clone of 5640e08, beside the project's
folder and with no other large job, took 60 minutes and ended SIGNOFF OPEN
on both configurations. The base wrote the same 14 figures as the record
of release 1.1, and the ECO's 14 figures were added under ``scid_flush``
(commit ce88635).

::

   SIGNOFF OPEN scid (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       12 of 12 items passed, 146 s
   SIGNOFF OPEN scid_flush (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``scid``)
     - Release 1.2 (``scid_flush``)
     - Cause
   * - Setup slack
     - +99.7 ps
     - +61.6 ps
     - The flush decode reaches the entries' open flags
   * - Hold slack
     - +6.939 ps
     - +6.015 ps
     - Rerouted neighbours of the ECO's nets
   * - Cell area
     - 13,156.9 um2
     - 13,160.0 um2
     - 358 cells added, 353 removed
   * - Wire length
     - 802,818 um
     - 808,359 um
     - 684 nets routed again, some on longer paths past the ECO's cells
   * - Power
     - 129.267 mW
     - 129.278 mW
     - 
   * - Synthesized cells
     - 70,873
     - 70,049
     - The ECO's ``files.synth`` is the netlist of the patched RTL, which
       synthesis made anew
   * - Timed endpoints
     - 75,756
     - 75,760
     - The added stale flags

The mutant check of both configurations ran its proofs under the same
processor limits as before, so both ``tool:`` rows stand. No release run
(``--release``) was made on release 1.2, because its bars allow no open
item and the mutant item is open, as in the release runs of 1.0 and 1.1.

Whole run from the tag of release 1.2
-------------------------------------

``make signoff`` ran from a clean clone of the tag ``v1.2`` (aae40c6),
beside the project's folder, and took 58 minutes. It rebuilt both layouts
with the figures of the record. ``signoff/scid.toml`` ended SIGNOFF OPEN
with 28 checks passed, ``record`` (16 of 16) among them.
``signoff/scid_flush.toml`` ended SIGNOFF FAIL with 29 checks passed,
``record`` (16 of 16) and ``goals`` among them, the mutant item open, and
``faults`` in error on all 12 deliberate bugs, because the disk filled
while the command copied the project once for each of them:

::

   ERROR faults       0 of 12 items passed, 7 s
           error flush_push_wins: the project could not be copied: [Errno 28] No space left on device
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL scid_flush (not signed off): 29 passed; failed: faults; open: mutants; not applicable: antenna, rebuilt, levels

The machine then had 5.4 GB free, with the build folders of earlier whole
runs and a CI clone still on it. Once those were removed (46 GB free),
``signoff run signoff/scid_flush.toml --only faults`` in the same clone
caught all 12 bugs in 146 s, as in the recorded run:

::

   PASS  faults       12 of 12 items passed, 146 s
           note: the project is over 3 GB, so its copies lack 108 built files of over 1 MB; a fault's needs = [paths] adds some

A whole run therefore needs well over 5 GB free beside its own build
folder, because the fault copies go to the system's temporary folder.

Release 1.3
-----------

Release 1.3 is a new base layout from RTL that carries the flush, with
``METAL_REV`` and spare-cell islands (``runs/release_1_3.rst``). ``make
signoff`` now builds only that layout and runs the route check, the own
checks and the command with ``signoff/scid.toml``, after a check of free
space.

Three whole runs were stopped before they ended, each for a fault of the
layout found in its own checks or on the same layout in the project's
folder: the pins had moved from release 1.1's places (run of 2268bdb),
50 port buffers lay beyond 40 um of an island (run of 6d19f06), and
``core_clk`` skew was 59.9 ps (run of 8778da7). None wrote a record.

``make signoff-record`` from a clean clone of 78826a7, beside the project's
folder, took 1,751 s (29 minutes) and ended SIGNOFF OPEN with 28 checks
passed and only the mutant score open. ``faults`` caught all 18 deliberate
bugs, the 17 of the flush and the metal revision's. The record was renewed
with 7 of its 14 figures moved:

::

   PASS  faults       18 of 18 items passed, 250 s
   OPEN  mutants      1 of 2 items passed, 956 s
   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
     - Cause
   * - Setup slack
     - +99.7 ps
     - +93.6 ps
     - A new placement, the flush decode among its paths
   * - Hold slack
     - +6.939 ps
     - +4.730 ps
     - A new placement and tree
   * - Cell area
     - 13,156.9 um2
     - 13,137.0 um2
     - Fewer hold buffers (3,193 against 3,630), with the spares added
   * - Wire length
     - 802,818 um
     - 808,504 um
     - The spare flip-flops in the chains, and the lift buffers' trunks
   * - Power
     - 129.267 mW
     - 129.201 mW
     - 
   * - Synthesized cells
     - 70,873
     - 69,858
     - Synthesis of the new RTL restructured the logic
   * - Timed endpoints
     - 75,756
     - 75,928
     - The flush registers and the spare flip-flops

The mutant check drew the same 30 mutants over all modules and 20 in
control logic as the CI run of the same RTL, and left the same survivors
as releases 1.1 and 1.2 (0, 8, 18, 26 and 29 over all modules, 25 of 30
caught; 15 of 20 in control logic). Mutant 10 was set aside by the
command's rule and redrawn.

The free-space check was seen to stop a whole run at once before the
build folder was cleaned (``make signoff SIGNOFF_FREE_GB=100000`` in the
project's folder, exit 2):

::

   signoff: 89.5 GB free in build, a whole run needs 100000 GB
   signoff: 89.5 GB free in /tmp, a whole run needs 100000 GB

The recorded run left 13 GB in its build folder, and the machine's free
space fell from 87 GB to 74 GB over it, so 20 GB leaves room for the
fault copies (about 400 MB for 18) and the tools' temporary files.

Whole run from the tag of release 1.3
-------------------------------------

``make signoff`` ran from a clean clone of the tag ``v1.3`` (b849dc8),
beside the project's folder, and took 1,862 s (31 minutes). Its free-space
check found 86.5 GB in the build and temporary folders. It rebuilt the
layout with the figures of the record, the own checks and the route check
passed, and the command ended SIGNOFF OPEN with 29 checks passed:

::

   PASS  faults       18 of 18 items passed, 213 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN scid (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels

Release 1.4
-----------

Release 1.4 is a metal-only change on release 1.3's final database
(``runs/release_1_4.rst``). ``make signoff`` now rebuilds the base and
signs it off with ``signoff/scid.toml`` as before, and then builds the
change and signs it off with ``signoff/scid_metal.toml``; the record holds
the figures of both configurations, 14 rows each.

``make signoff-record`` from a clean clone of 8bf2854, beside the
project's folder, took 3,256 s (54 minutes). The base ended as release
1.3's record run did, and wrote its 14 figures unchanged. The change ended
SIGNOFF OPEN with 29 checks passed, ``frozen`` among them, and only the
mutant score open:

::

   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       18 of 18 items passed, 291 s
   PASS  faults       27 of 27 items passed, 210 s
   OPEN  mutants      1 of 2 items passed, 685 s
   SIGNOFF OPEN scid_metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scid`` (release 1.3)
     - ``scid_metal`` (release 1.4)
     - Cause
   * - Hold slack
     - +4.730 ps
     - +4.702 ps
     - The same FF path at an input port, 0.03 ps less; the cause was
       not traced
   * - Wire length
     - 808,504 um
     - 808,914 um
     - The 33 rerouted nets
   * - Power
     - 129.201 mW
     - 129.202 mW
     - The new loads and wires
   * - Synthesized cells
     - 69,858
     - 70,141
     - ``files.synth`` is the netlist synthesized from the patched RTL;
       the layout keeps release 1.3's 79,644 cells
   * - Timed endpoints
     - 75,928
     - 75,930
     - Two endpoints whose data were constant in the base and are driven
       by logic now, the used spare flip-flop's among them; the second
       was not traced

The other nine figures are equal in both rows. Both mutant checks drew the
same 30 and 20 mutants and left the same survivors (0, 8, 18, 26 and 29;
control 92, 103, 104, 105 and 106), and mutant 10 was set aside by the
command's rule and redrawn in each.

Whole run from the tag of release 1.4
-------------------------------------

``make signoff`` ran from a clean clone of the tag ``v1.4`` (5dd7224),
beside the project's folder, and took 2,956 s (49 minutes). It rebuilt
release 1.3's layout, which matched the fingerprint of its base layers
(0 differences), and the change on it (33 nets rerouted, 0 held nets
differing), with the route checks, own checks and the two-step
equivalence proof passed, and compared both configurations with the
record:

::

   PASS  faults       18 of 18 items passed, 167 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN scid (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       18 of 18 items passed, 268 s
   PASS  faults       27 of 27 items passed, 191 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN scid_metal (not signed off): 30 passed; open: mutants; not applicable: antenna, rebuilt, levels

The mutant checks ended as in the recorded run, 25 of 30 on each
configuration.

Release 1.5
-----------

Release 1.5 is a new layout of the sources, which now hold release 1.4's
length-error pass and the mends of the short-reset faults
(``runs/release_1_5.rst``). ``make signoff`` builds one layout and signs it
off with ``signoff/scid.toml``, and now runs the views read-back and the
abstract route as well. The command rewrote the 14 rows of ``scid`` in the
record and kept the 14 rows of ``scid_metal``, which are release 1.4's
and which no run of this release compares.

The first ``make signoff-record``, from a clean clone of bd9cbcf beside
the project's folder, took 3,226 s and ended SIGNOFF FAIL, because the
decoder's unit testbench, a locked file, had been given a signal for the
new length-error pass input of the decoder:

::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 17 locked files are missing or changed: tb/unit/scid_scl_decoder_tb.sv
   SIGNOFF FAIL scid (not signed off): 27 passed; failed: lock; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

978c92c restores the locked file and binds a high tie into its scope from
``tests/unit/``. ``make signoff-record`` from a clean clone of 978c92c then
took 3,485 s (58 minutes), built the same layout (the same 14 figures as
the first run) and ended SIGNOFF OPEN with only the mutant score open:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 532 s
   PASS  slack        36 of 36 items passed, 784 s
   PASS  drc          3 of 3 items passed, 1120 s
   OPEN  mutants      1 of 2 items passed, 1189 s
   PASS  ir           2 of 2 items passed, 1189 s
   PASS  faults       30 of 30 items passed, 308 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks in the same run all passed: the route check in
both modes, the three DFM figures at zero, clock skew, Vt share, outline,
the four-state reset run, the scan shift, the hold-buffer count, the
spare islands and their power, the views read-back (every model figure
within 0.6 ps of the block timed with its derates) and the abstract route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (``scid_metal``)
     - Release 1.5
   * - Setup slack, ``func`` at SS
     - +93.6 ps
     - +81.8 ps (``compute_mode[25]`` to ``g_path[3].stage4[46]``)
   * - Hold slack, FF
     - +4.702 ps
     - +4.274 ps (``axil_bready`` to ``u_csr.axil_awready``)
   * - Synthesized cells
     - 70,141
     - 70,460
   * - Cell area
     - 13,137 um2
     - 13,235 um2
   * - Wire length
     - 808,914 um
     - 821,060 um
   * - Power, TT
     - 129.202 mW
     - 129.288 mW
   * - Timed endpoints
     - 75,930
     - 75,914
   * - Decode interval, re-decode latency
     - 2,380 and 1,932 cycles
     - 2,380 and 1,932 cycles

The mutant check drew the same 30 and 20 mutants as on releases 1.3 and
1.4 and left the same survivors (0, 8, 18, 26 and 29; control 92, 103,
104, 105 and 106), with mutant 10 set aside by the command's rule and
redrawn.

Whole run from the tag of release 1.5
-------------------------------------

``make signoff`` ran from a clean clone of the tag ``v1.5`` (d5a5dce),
beside the project's folder and beside a CI run for its first half, and
took 3,168 s (53 minutes). It rebuilt the layout with the same trunk
clearing in the ECO stage, passed the route checks, the own checks, the
views read-back and the abstract route, and compared with the record:

::

   FIGURE dfm_trunk_wire_off_m6m7_um 0.000
   read_views: every view was read, and every model figure is within 1.0 ps of the block
   abstract_route: passed
   PASS  lock         3 of 3 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1071 s
   PASS  faults       30 of 30 items passed, 295 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN scid (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels

Release 1.6
-----------

Release 1.6 is a new layout of the sources of commit c3b84de, which mend
the slot ticks that the tracker lost through decisions close together
(``runs/release_1_6.rst``). ``make signoff-record`` from a clean clone of
c3b84de beside the project's folder, with the machine otherwise idle, took
2,686 s (45 minutes), of which the flow to the final database took 507 s
(routing 336 s, in three calls of the detailed router), and ended SIGNOFF
OPEN with only the mutant score open. The command rewrote the 14 rows of
``scid`` in the record and kept the 14 rows of ``scid_metal``.

::

   route: 0 trunk nets left with wire below M6 after 2 rounds
   route: 3 calls of the detailed router left 0 rule violations
   eco: 0 trunk nets left with wire below M6 after 0 rounds
   FIGURE dfm_trunk_wire_off_m6m7_um 0.000
   read_views: every view was read, and every model figure is within 1.0 ps of the block
   abstract_route: passed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  slack        36 of 36 items passed, 870 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1200 s
   OPEN  mutants      1 of 2 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1225 s
   PASS  faults       32 of 32 items passed, 372 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks in the same run all passed: the route check in
both modes, the three DFM figures at zero, clock skew, Vt share, outline,
the four-state reset run, the scan shift, the hold-buffer count, the
spare islands and their power, the views read-back (every model figure
from 0.2 ps below to 0.6 ps above the block timed with its derates) and
the abstract route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup slack, ``func`` at SS
     - +81.8 ps
     - +73.3 ps (``path_read_stage[0]`` to ``g_path[5]`` ``slice[53]``)
   * - Hold slack, FF
     - +4.274 ps
     - +3.376 ps (``scan_in[10]`` to ``u_tracker.queue_data[1][48]``,
       pin SI, in both modes)
   * - Hold slack, SS
     - +22.2 ps
     - +21.3 ps (``axil_wdata[9]`` to ``u_csr.write_data[9]``)
   * - Synthesized cells
     - 70,460
     - 70,074
   * - Cell area
     - 13,235 um2
     - 13,150 um2
   * - Wire length
     - 821,060 um
     - 839,630 um
   * - Power, TT
     - 129.288 mW
     - 129.219 mW
   * - Timed endpoints
     - 75,914
     - 75,946
   * - Decode interval, re-decode latency
     - 2,380 and 1,932 cycles
     - 2,380 and 1,932 cycles

The worst setup path runs from the decoder's control to a path unit, as in
release 1.5, and neither unit changed: every cell was placed anew, and the
placement and routing give the difference of 8.5 ps, with 28.3 ps kept
above the 45 ps for crosstalk. The mutant check drew the same 30 mutants
over all modules, with the same survivors (0, 8, 18, 26 and 29) and mutant
10 set aside, and in control logic the same five surviving expressions,
numbered 92, 103, 105, 106 and 107 (``runs/mutants.rst``, section The
mutant check on the mended tracker).

Whole run of release 1.6
------------------------

``make signoff`` ran from a clean clone of 3980099, the commit of release
1.6, beside the project's folder and beside a CI run for its first 21
minutes, and took 2,576 s (43 minutes). It rebuilt the layout, with every
trunk net cleared by the route stage in two rounds, passed the route
checks, the own checks, the views read-back and the abstract route, and
compared with the record:

::

   route: 0 trunk nets left with wire below M6 after 2 rounds
   FIGURE dfm_trunk_wire_off_m6m7_um 0.000
   read_views: every view was read, and every model figure is within 1.0 ps of the block
   abstract_route: passed
   PASS  lock         3 of 3 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1180 s
   PASS  faults       32 of 32 items passed, 369 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN scid (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels
