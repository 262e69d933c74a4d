Release 1.6: no slot tick lost through decisions close together
================================================================

Release 1.6 mends a fault of the reservation tracker, by which slot ticks
that waited while decisions read the table were lost, and lays the block
out again from its sources. This record gives the fault, its mend, the
test that failed before the mend, and the layout and whole sign-off of the
mended sources.

The fault
---------

The specification's section Reservation tracker has every slot tick
decrement every open entry's expiry timer, and ``SLOT_LEN`` = 0 counts as
1, so a tick on every core edge is legal. A decision reads the table for 30
core cycles, from the tracker's load to its offer, and the ticks that come
then wait. Up to commit f75c3d1 the tracker (``rtl/scid_tracker.sv``)
counted them in the six-bit ``ticks_pending``, which rose only while below
63 and fell only on an edge without a tick, and applied one waiting tick a
cycle once the table was free. With ``SLOT_LEN`` of 0 or 1 the count never
fell: it grew by 30 with each decision and stopped at 63 at the third, and
every tick that came during a decision after that was lost. The 63 still
counted were applied, one a cycle, to whatever entries were open then,
however long ago they came. An entry committed while they were applied, just
after ``SLOT_LEN`` was raised, was aged by the ticks still counted and by
none of those lost, so it expired at a point that depended on neither the
ticks that came after its commit nor all of those before it.

With a ``SLOT_LEN`` above 30 cycles at most one tick waits, and no earlier
bench step had more than one decision under a tick on every edge, so every
run passed.

The mend
--------

Commit c3b84de empties the count at every edge where the table is free and
applies the waiting ticks and that edge's tick together, in one cycle: an
open entry whose timer is at most their number is freed, any other loses
that many, and the entry of the job in the front end is skipped, as for any
tick. The number is registered, so ticks may still land in the first cycles
of a decision, before the scan. Since a decision holds the table for 30
cycles, at most 30 ticks wait and at most 31 are applied at once, and the
six-bit count cannot overflow, whatever ``SLOT_LEN`` is and however close
together the decisions come. No tick is lost, and a tick ages the entries
that are open at most 31 cycles after it came.

The specification gave no rate or order for the waiting ticks. Its section
Reservation tracker now says "Ticks that come while a decision reads the
table wait, and are applied afterwards all together, in one cycle, to the
entries open then", and the section Flush keeps only that waiting ticks
find no open entry left from before the flush.

In the case that showed the fault (119 jobs decoded alone and an opener
with a timer of 63, back to back with ``SLOT_LEN`` = 1, then ``SLOT_LEN``
= 2,000 written a few cycles before the opener's commit), the mended
tracker applies each decision's waiting ticks right after it, to the
entries open then, and none is left for the opener's entry, which keeps
all 63 of its ticks of the new length. A scratch copy of that case (A = 2,
E = 26, written with the case generator's classes and not kept) ran on the
bench builds of f75c3d1 and c3b84de with the probe of section Test, with the
new length taking effect 43, 33 and 23 edges before the commit at core
edge 35,578:

.. list-table::
   :header-rows: 1

   * - New length in effect
     - Entry 0 freed, f75c3d1
     - Entry 0 freed, c3b84de
   * - Edge 35,535
     - 117,538, about 41 ticks after the write
     - 161,538, 63 ticks after the write
   * - Edge 35,545
     - 97,548, about 31 ticks
     - 161,548, 63 ticks
   * - Edge 35,555
     - 77,558, about 21 ticks
     - 161,558, 63 ticks

On the old tracker the entry's life followed the write's distance from the
commit, as the count of waiting ticks drained; on the mended one it is the
entry's timer.

Test
----

The ``tracker`` run gains a last step, ``tick backlog``
(``tracker_tick_backlog()`` in the case generator; the guide Testbench
cases, section Ticks through decisions close together). It flushes the
table, writes ``SLOT_LEN`` = 1 and queues four jobs decoded alone and an
opener with a reservation 31 slots ahead, back to back. It writes
``SLOT_LEN`` = 0xFFFFF 144 cycles after the opener's last LLR beat, so
that the last tick comes 11 edges before the opener's commit, reads
``STATUS`` (entry 0 open), lets about 40 ticks of 64 cycles pass and reads
it again (still open), then lets 35 more pass (freed) and sends the
retransmission, decoded alone. A probe added to a scratch copy of the bench
and not kept measured the edges: last beat 119,154, last tick 119,308,
commit 119,319.

.. list-table::
   :header-rows: 1

   * - Sources
     - ``tests/run_bench.sh -t tracker`` with the new cases
   * - f75c3d1 (release 1.5's tracker), in a scratch worktree
     - FAIL: ``cycle 122239 ERROR AXI read 010 = 00000000, expected
       00000001 under mask 001fffff``; the probe saw entry 0 freed at
       120,231, about nine ticks after the slow ticks began
   * - c3b84de
     - pass; ``tests/run_bench.sh -j 4`` passed all 12 runs, with the
       decode interval (2,380 cycles) and the re-decode latency (1,932
       cycles) unchanged

The generator stops unless the model keeps entry 0 open through the 40
ticks with 12 more after the commit, should the stop drift past it, and
unless a tracker that applies up to 63 old ticks to the entry is left fewer
than 37 of the 40. Each check was seen to fail in a scratch run of the
generator with one constant changed::

   BACKLOG_COMMIT_LEAD = 30:   tracker: the aging ticks do not tell a tracker that loses ticks from one that does not
   BACKLOG_AGING = 60:         tracker: 12 ticks after the commit and 60 more free the entry
   BACKLOG_TICK_MARGIN = 30:   tracker: 30 ticks after the commit and 40 more free the entry

The deliberate bug ``tick_backlog_one_a_cycle`` puts the old scheme back.
Three earlier bugs named the old tick logic and now name the new one with
the same fault: ``tick_lost_in_decision`` (a tick during a decision never
kept), ``flush_tick_wins`` and ``flush_expiry_tick``. The other flush bugs
of the tracker had their line numbers moved. In
``tests/run_signoff_ci.sh build/signoff-faults42 faults`` (6 cores),
``faults`` passed 32 of 32 in 493 s, with these first failing lines:

.. list-table::
   :header-rows: 1

   * - Deliberate bug
     - First failing line of ``test=tracker``
   * - ``tick_backlog_one_a_cycle``
     - ``cycle 122239 ERROR AXI read 010 = 00000000, expected 00000001``
   * - ``tick_lost_in_decision``
     - ``cycle 116067 ERROR AXI read 010 = 00000001, expected 00000000``
   * - ``flush_tick_wins``, ``flush_expiry_tick``
     - ``cycle 109045 ERROR AXI read 010 = 00000006, expected 00000000``

Beside it, ``tests/run_signoff_ci.sh build/signoff-ci42`` passed ``lock``
3 of 3, ``design`` 14 of 14, ``bench`` 16 of 16 and ``coverage`` 3 of 3
(99.516% of lines, 2,262 of 2,273, and 99.057% of branches, 1,155 of
1,166; no point of the new logic is left unreached), and ``mutants`` ended
OPEN with 25 of 30 and 15 of 20, the same surviving expressions
(``runs/mutants.rst``, section The mutant check on the mended tracker).

Layout
------

The mend changes the timer update of all 16 entries, from a decrement to a
subtraction of a six-bit count with a compare against it, and the count
logic ahead of them. A metal-only change would have to build 16 six-bit
subtractors and compares from the spare islands' gates, and the flow
rebuilds the block from its sources in under an hour with the same
outline, pins, macro places, power grid and reserved tracks. The block is
therefore laid out again from the sources of c3b84de, as release 1.5 was,
and every cell and wire is new. The ECO stage ran as in every build; the
route stage had already cleared every trunk net, in two rounds, and the
ECO stage found none to route again. The scripts and patches of earlier
changes stay where release 1.5 left them (``eco/README.rst``, section
Earlier changes).

Whole run
---------

``make signoff-record`` from a clean clone of c3b84de, with the machine
otherwise idle, took 2,686 s and ended SIGNOFF OPEN with 28 checks passed
and only the mutant score open (``runs/signoff_record.rst``, section
Release 1.6, which gives the figures beside release 1.5's). Every target of
the locked limits but the mutant score is met:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.5
     - Release 1.6
   * - Setup, ``func`` at SS
     - At least +45 ps
     - +81.8 ps
     - +73.3 ps
   * - Hold, both modes at SS and FF
     - At least 0 ps
     - +4.274 ps (FF), +22.2 ps (SS)
     - +3.376 ps (FF), +21.3 ps (SS)
   * - ``core_clk`` skew and insertion delay, SS
     - At most 50 ps and 370 ps
     - 37.6 ps and 314.2 ps
     - 42.7 ps and 295.5 ps
   * - SLVT share
     - At most 28%
     - 5.77%
     - 7.92%
   * - Hold buffers
     - At most 3,800
     - 3,316
     - 2,950
   * - DFM: reserved-track wire, padding violations, trunk wire off M6/M7
     - 0
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
   * - Static IR drop, per rail
     - At most 3%
     - 1.411% and 1.445%
     - 1.417% and 1.443%
   * - DRC, LVS, router
     - Clean
     - Clean
     - Clean
   * - Equivalence
     - Proved
     - Final netlist against the RTL
     - Final netlist against the RTL (``equiv`` 6 of 6, ``rtl`` 7 of 7)
   * - Deliberate bugs, coverage
     - Caught, at least 90%
     - 30 of 30, 99.3% and 98.9%
     - 32 of 32, 99.5% and 99.1%
   * - Mutants, all modules and control
     - 26 of 30, 14 of 20
     - 25 of 30 (open), 15 of 20
     - 25 of 30 (open), 15 of 20, the same survivors
   * - Spares, reach of a complete island
     - 800 to 1,600, 40 um
     - 910 in 35 complete islands, 34.6 um
     - 1,014 in 39 complete islands, 31.7 um
   * - Power at TT, workload
     - Reported
     - 129.29 mW
     - 129.22 mW
   * - Timing models against the block with its derates
     - Within 1.0 ps
     - Within 0.6 ps
     - Within 0.6 ps at every sampled port and corner

``make picture-routed`` in the recorded run's clone drew
``runs/scid-routed.png`` from this layout.

Still open
----------

- The mutant score over all modules, 25 of 30 with 26 needed, stays in
  ``signoff/pending`` with its ``tool:`` reason, unchanged.
- The step ``tick backlog`` rests on edges that a probe measured once and
  that was not kept: the wait of 144 cycles after the opener's last beat,
  and the commit 11 edges after the last tick. The generator keeps a
  margin of 12 ticks either way; a larger drift of the RTL's timing makes
  the clean bench fail or leaves ``tick_backlog_one_a_cycle`` uncaught, so
  that ``faults`` fails, and the edges must then be measured again by hand.
- The scratch copy of the case with 120 decisions is not kept; the bench
  step has its structure with four decisions.
- Ticks during the decision of a retransmission that hits the aging entry
  itself are not run.
- The worst hold slack, +3.4 ps at FF, is on the scan path from
  ``scan_in[10]``; it is met, with less margin than release 1.5's +4.3 ps.
- Unchanged from release 1.5: the reset steps rest on timings that the
  bench does not check, no reset shorter than 16 cycles was run on the
  netlist, the models' minimum-period and pulse-width arcs were not
  compared with the block, and ``runs/signoff.csv`` keeps release 1.4's
  ``scid_metal`` rows, which no run of this release compares.

Release and CI
--------------

Release 1.6 is commit 3980099, tagged ``v1.6``. ``make signoff`` from a
clean clone of it rebuilt the layout in 2,576 s and ended SIGNOFF OPEN with
29 checks passed, ``record`` 16 of 16 and only the mutant score open
(``runs/signoff_record.rst``, section Whole run of release 1.6).
``.ci/run`` in a clean clone of 3980099 with an empty ``HOME``, beside that
run, passed in 1,268 s; the tests set its length, with ``faults`` 648 s.
