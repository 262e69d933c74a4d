Flush ECO on release 1.1
========================

Release 1.2 adds the flush (``CTRL`` bit 1, the specification's section
Flush) as a functional ECO on the final database of release 1.1. The
frozen RTL, testbench, cases and flow still build release 1.1 exactly. The
change lives in ``eco/``: ``rtl.patch`` for the RTL, and the patches of the
model, the case generator and the bench list (``eco/README.rst``). ``make
eco-src`` applies them to a copy in ``build/eco/src``, and the ECO stages
run after the base flow on its final database.

The patch
---------

The core registers decode the flush from the write that also sets bit 0,
so no register is added there. The tracker gets four stale flags, one for
each queue slot, and one for the descriptor under decision and its job
(``queue_stale``, ``job_stale``). A flush sets all five. A push clears its
slot's flag, unless it lands on the flush's edge, and a load copies the
slot's flag to the job. A stale job, or a flush in the cycle of the choice,
is decided alone. The commit of the entry update is gated by the job's flag
and by a flush on the same edge, and a flush clears every ``entry_open``.

Registers that change
---------------------

Read from the RTL patch before the ECO, these registers change their next
state or the enable of their clock gate. Synthesis of the patched RTL with
the block's script (``make eco-synth``) turns every entry field's load
enable into a clock gate, so most of them change only by their gate.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - What changes
   * - Entry fields of the 16 entries (valid flags, slots, subchannels,
       indices, RV, N, A, E, count)
     - 1,056
     - Clock gate enable: the commit is gated by ``job_stale`` and the flush
   * - ``entry_timer``
     - 96
     - Clock gate enable and data (the commit's reload)
   * - ``entry_open``
     - 16
     - Data: the flush clears it, and the commit is gated
   * - ``kind``, ``entry``, ``index``, ``evict``
     - 9
     - Data: a stale job or a flush at the choice decides alone
   * - ``restart_event``, ``eviction_event``
     - 2
     - Data: a dropped commit counts neither
   * - ``queue_stale``, ``job_stale``
     - 5
     - Added

That is 1,179 changed registers and 5 added ones. The patch script
(``scripts/eco_patch.py``, ``make eco-patch``) finds the same 1,179 on its
own. It compares the next state of every register of the base's final
netlist with the netlist of the patched RTL on 4,096 random words, which
found 804, and proves each of the other 1,417 registers of the tracker and
the core registers with an SMT solver, which found the other 375. An
entry's commit enable is true in under one word in a thousand, so random
words alone miss most of them. The list is in ``build/eco/patch.tsv``.

The equivalence check of the base netlist against the patched RTL (the
project's ``make equiv`` settings) gave no answer within 953 s. It found no
relation between the registers and so listed no failing points, and the
list could not be compared with it point by point. The check of the ECO
netlist below is what confirms the list.

Cones copied
------------

For each changed register, the patch takes the new netlist's cone of its
data or of its gate's enable, down to registers, ports and macro outputs.
A net of the cone is taken from the base where the solver proves a base net
equal to it. Otherwise its gate is copied, and the copy goes on to the
gate's inputs. 738 nets lay in these cones, 314 reuses were tried and 197
proved, and 174 were taken.

- 128 clock gates keep their place and get a new enable. Every register
  behind each gate takes the same new enable, which the script proves
  before it rewires the gate.
- 123 registers get new data (the 96 timers among them).
- The five stale flags are added as scan flops (``SDFHx1``) on the free
  leaf and scan enable of a neighbouring register in their cone, and are
  stitched into chain 14 after that register, which grows from 1,166 to
  1,171 flip-flops.
- 335 gates are copied, and 353 base cells that drive nothing afterwards
  are swept (113 ``AO32x1``, 72 ``INVx1``, 25 ``AND3x1``, 9 hold buffers
  and others).

This is not a metal-only ECO. The base layers of release 1.1 hold no spare
cells, so the new gates need free sites. ``flow/eco_flush.tcl`` takes out
the fill (484,086 cells), applies the edits, starts each new cell at the
middle of the cells that it connects, and places the new cells with every
other cell locked. No start cell moved. Then it tears up and routes again
only the 684 nets whose pins changed, and the router ended with 0
violations. ``flow/eco_flush_repair.tcl`` repairs timing on the extracted
wires, as the base flow's ECO stage does, but with every start cell marked
do-not-touch, so that no start cell is resized or pushed aside. The fill
goes back in with the base's final stage.

Timing before and after
-----------------------

Right after routing, the flush decode reached 18 entry-clear gates through
one AND4x1 with a 454 ps slew, and setup read -140.4 ps in the flow. The
repair added 18 buffers and sized 16 of the new cells, and setup came back
to +59.6 ps in the flow. Its critical path is the flush decode
(``captured_address`` to ``entry_open``).

.. code-block:: text

   eco_0: slow corner, setup WNS -140.4 ps, TNS -6835.4 ps, hold WNS 17.1 ps, TNS 0.0 ps
   eco_1: slow corner, setup WNS 59.6 ps, TNS 0.0 ps, hold WNS 17.1 ps, TNS 0.0 ps
   eco_1: fast corner, setup WNS 228.0 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps

The frozen check
----------------

``[frozen]`` in ``signoff/scid_flush.toml`` starts from
``build/flow/final/scid.def``, the final database of release 1.1, and
keeps ports, pins, pin order, outline, placement and clock tree. Its
``except`` list holds the 353 swept cells and the 5 added flops, as the
patch report gives them. ``signoff run --only frozen`` passed 7 of 7 items
with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 358 (335 copied gates, 5 flops, 18 buffers)
   * - ``cells_removed``
     - 353
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 1,165

Fill does not count in the placement item: the final layout holds 145
fill cells fewer than the start (484,086 against 483,941, because the new
cells took their sites), and the check reported no change for them. The
first repair run, which was allowed to size start cells, resized one gate
and moved it and one neighbour by 0.2 um and 0.05 um, and the check counted
``cells_moved`` = 2. That is why the repair now keeps every start cell.

Equivalence
-----------

``make eco-equiv`` proves the ECO netlist against the patched RTL in two
steps. The netlist that synthesis made from the patched RTL is proved equal
to it with the project's equivalence settings, and the ECO netlist is
proved equal to that netlist by the sign-off's own check (``signoff run
--only equiv`` on ``signoff/scid_flush.toml``, whose ``files.synth`` is the
new netlist):

.. code-block:: text

   equiv: EQUIVALENT, 2003 compare points in 29 s
   equiv: PASS, scid.v equals the RTL
   PASS  equiv        6 of 6 items passed, 78 s

A direct proof of the ECO netlist against the patched RTL with the same
settings ended with no answer after 1,200 s, three times: with the hints of
the new synthesis, with those of the base synthesis, and with none. Each
time the search found no relation between the registers (the same end as
the base netlist against the patched RTL). With registers paired by name
against the new netlist, the proof stopped at the two registers
``u_decoder.u_control.pipe[6][11]`` and ``pipe[7][11]``, which the new
synthesis dropped as unread and the base keeps, and at 254 clock gates
whose names differ. The two-step proof stands in for the direct one.

Own checks on the ECO layout
----------------------------

``make eco-checks`` runs the project's own scripts on the ECO's final
layout, as ``make final-checks`` does on the base. The ECO column comes
from the whole run below (``make signoff-record`` in a clean clone of
5640e08), and the release 1.1 column from the recorded whole run of
71856b4, which the base of the same run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.1
     - ECO
   * - ``core_clk`` skew and insertion delay, SS
     - 50 ps and 370 ps
     - 40.0 ps and 308.0 ps
     - 40.0 ps and 308.0 ps
   * - ``axi_clk`` skew and insertion delay, SS
     - 50 ps and 370 ps
     - 1.7 ps and 288.7 ps
     - 2.0 ps and 289.5 ps
   * - SLVT share
     - 28%
     - 7.89% of 80,866 cells
     - 7.91% of 80,871 cells
   * - Wire on reserved tracks, padding violations, trunk wire off M6/M7
     - 0
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
   * - Scan chains
     - All shift
     - 16 of 16, 17,630 flip-flops
     - 16 of 16, 17,635 flip-flops, chain 14 of 1,171
   * - Control outputs unknown after reset (netlist)
     - 0
     - 0
     - 0
   * - Hold buffers
     - 8,531
     - 3,630
     - 3,619 (11 swept with the dead cones)
   * - Setup, ``func`` SS, sign-off
     - 45 ps
     - +99.7 ps
     - +61.6 ps
   * - Hold, both modes, SS and FF, sign-off
     - 0 ps
     - +6.9 ps
     - +6.0 ps (``func`` and ``shift`` FF), +17.4 ps at SS
   * - Static IR drop, VDD and VSS
     - 3%
     - 1.417% and 1.448%
     - 1.417% and 1.448%
   * - Power at TT on the workload
     -
     - 129.27 mW
     - 129.28 mW
   * - Cell area
     -
     - 13,156.9 um2
     - 13,160.0 um2

Views
-----

``make eco-views`` writes the hand-off views from the ECO's final
database, and ``make eco-views-readback`` read every one of them back in
fresh sessions, with the timing models within 0.4 ps of the block. The
port arcs that the read-back samples moved from release 1.1 by 0.8 ps at
most (``axil_rdata[0]`` at SS, 416.6 to 417.4 ps). ``make
eco-abstract-route`` found the same 667 M6 and 934 M7 reserved tracks free
over the new abstract and routed the three chip nets across them with 0
violations.

Reading ``scid_SS.spef`` on ``scid.v`` left 112 drivers unannotated in
release 1.1, and the same 112 in the ECO's views. Each is a net with one
pin, the driver's own output, and no wire: 109 unused carry outputs of
full adders (73 in the combiner, 33 in the decoder's paths, 2 in the
ingest unit and 1 in the frozen-set unit), 2 unused sum outputs of adders
whose carry alone feeds the frozen-set unit's ``log2n``, and the inverter
``rebuffer765``, which a repair at placement added on a scan input's
temporary loop and which scan stitching left without a load. The
extractor writes only nets that hold metal. ``flow/views.tcl`` now
appends an empty parasitic net for each net of one pin and no wire, which
is exact, and the read-back then finds 0 unannotated drivers in every
session of both releases' views, with the timing models unchanged. The
inverter is left in the layout, since removing it would change the frozen
database.

Whole run
---------

``make signoff-record`` ran in a clean clone of 5640e08 beside the
project's folder, with no other large job, and took 60 minutes. It built
the base to GDS and the ECO on it, ran the route check and the own checks
of each layout (no ``FAIL`` line), and the command on both configurations:

.. code-block:: text

   SIGNOFF OPEN scid (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 411 s
   OPEN  mutants      1 of 2 items passed, 468 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  slack        36 of 36 items passed, 589 s
   PASS  rtl          7 of 7 items passed, 1006 s
           note: not a full proof: 31 of 54610 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       12 of 12 items passed, 146 s
   SIGNOFF OPEN scid_flush (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

The base's figures equal the record of release 1.1, and the run wrote the
ECO's 14 figures to ``runs/signoff.csv`` under ``scid_flush``. The goals
of the ECO were all met: 358 cells added (at most 1,000), 0 moved, setup
+61.6 ps in ``func`` at SS (at least +45 ps), and hold +17.4 ps at SS and
+6.0 ps at FF in both modes. The sign-off's ``rtl`` check compared the ECO
netlist directly with the patched RTL, by proof for all but 31 of its
54,610 compare points, which rest on random cycles. The mutant score is
the only open item of each configuration, with the same cause
(``signoff/pending``).

An earlier whole run, from a clean clone of 22bf007, ended SIGNOFF FAIL on
the ECO: ``parasitics`` found 11 nets partly unannotated, and ``power``
and ``ir`` could not run (``net u_tracker.queue_stale\[0\]$_DFFE_PP_ not
found``). The added stale flags had been created with plain brackets in
their names, while the netlist reader stores the base's registers with
escaped ones, so the netlist, the DEF and the extraction named them
differently. Their nets then carried no parasitics, and the sign-off's
setup slack of that layout, +79.6 ps, was optimistic. The flags are now
created with escaped names (5640e08), and setup reads +61.6 ps, within
2 ps of the flow's +59.6 ps.

What failed or was not checked
------------------------------

- The direct equivalence proof of the ECO netlist against the patched RTL
  with the project's settings gives no answer (section Equivalence). The
  two-step proof and the sign-off's ``rtl`` check stand in.
- The patch finds changed registers by random words in every unit, but
  proves one by one only those of the tracker and the core registers, the
  two units that the RTL patch touches. A change elsewhere that random
  words miss would show only in the equivalence checks.
- The five stale flags have no reset, as in the RTL, and are set before
  they are read. The flow's scan shift passes through them, but no test
  checks that a flush arriving before the first descriptor is harmless
  beyond the bench's flush steps.
- ``tests/run_bench.sh``, the bench with the project's own clock-gate
  models and its idle check, cannot run the patched copy without changes
  of its own, so the idle check of the clock gates ran on the copy only
  in a scratch root (12 runs passed in 8.1 s), not in CI.
- The flush steps land on exact core edges by a calibration made once
  with probes in a scratch testbench (``eco/README.rst``). If the RTL's
  timing changes, the landings must be measured again. The faults show
  that they hold on this RTL.
- The mutant score over all modules stays at 25 of 30 on the patched RTL.
