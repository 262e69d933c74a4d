Slot ticks during a decision
============================

While a decision reads the table, the tracker keeps the slot ticks that come
waiting and applies them once the table is free again; before commit c3b84de
it applied them one a cycle. The specification's section Reservation tracker
has every tick decrement the timer of every open entry. A one-line fault in
``rtl/scid_tracker.sv`` as it was at ab2ae58, line 688, changes the
condition under which a tick that comes during a decision is kept::

   old: if (tick && (ticks_pending != 6'h3F)) begin
   new: if (tick && (ticks_pending == 6'h3F)) begin

From reset the count of waiting ticks is 0, so with the fault no such tick
is ever kept, and open entries expire later by the ticks of every decision.
On the sources of commit ab2ae58, all 12 bench runs passed with the fault
(``tests/run_bench.sh -j 4`` in a scratch copy with the line changed). No
run let a tick come while a decision held the table: the coverage check of
ab2ae58 (``signoff run signoff/scid.toml --only coverage``) lists the
branches of lines 688 and 691, where waiting ticks are counted up and
down, as never reached.

The step
--------

Commit 69c4272 adds the step ``scan ticks`` at the end of the ``tracker``
run, with the fault as the deliberate bug ``tick_lost_in_decision`` in
``tests/faults/`` and ``signoff/scid.toml``. The step opens entry 0 with a
timer of 63, lets a tick come on every core edge from a waiting write of
``SLOT_LEN`` = 0, queues an initial transmission without reservations at
once, whose decision holds the table, and writes ``SLOT_LEN`` = 0xFFFFF 66
cycles later. It then reads ``STATUS`` and sends the retransmission on
entry 0's reservation, which must be decoded alone. The guide Testbench
cases gives the edges, in its section Slot ticks during a decision.

A ``$display`` added to the tracker in a scratch copy of the sources, with
the cases of 69c4272 (the RTL is the same as at ab2ae58), and not kept,
printed the tick, the waiting count, the state and entry 0's timer on every
edge of the step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Ticks from the write of 0 to the write of 0xFFFFF
     - 78, on core edges 115,259 to 115,336 of the run
   * - Ticks that came while the decision held the table, and waited
     - 30 (the tracker's load to its offer, 115,266 to 115,295)
   * - Ticks applied to entry 0 until it was freed
     - 63, the last at 115,352, with 14 still waiting
   * - Ticks outside the decision
     - 48, 15 fewer than the timer

The generator's model takes the 78 ticks, and the generator stops unless
66 free the entry and 60 leave it open, a margin of 12 ticks on either
side. That check was seen to fail on wrong edges, with the wait set to 56
and to 80 cycles in a scratch run of the generator::

   gen_cases.ScenarioError: tracker: 56 ticks leave the entry open
   gen_cases.ScenarioError: tracker: 74 ticks free the entry

Runs
----

The runs below were made on the sources of 69c4272, with the machine
running the two sign-off calls side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/run_bench.sh -j 4``
     - 12 of 12 passed, 14.5 s of runs
   * - The same with the fault, in a scratch copy
     - ``test=tracker`` failed at ``cycle 116067 ERROR AXI read 010 =
       00000001, expected 00000000 under mask 001fffff`` (``STATUS``: entry
       0 still open), then ``cycle 116926 ERROR result 189 mismatch`` (the
       retransmission combined); the other 11 runs passed
   * - ``tests/run_signoff_ci.sh build/signoff-faults39 faults`` (6 cores)
     - ``faults`` PASS, 31 of 31 in 497 s; ``tick_lost_in_decision``
       caught by ``test=tracker`` at its ``STATUS`` read
   * - ``tests/run_signoff_ci.sh build/signoff-ci39`` (6 cores)
     - ``lock`` 3 of 3, ``design`` 14 of 14, ``bench`` 16 of 16,
       ``coverage`` 3 of 3, ``mutants`` OPEN with 25 of 30 over all
       modules and 15 of 20 in control logic, the same survivors (0, 8, 18,
       26, 29 and 92, 103 to 106) and mutant 10 set aside, as on ab2ae58
       (``runs/mutants.rst``)

The step reaches the two branches that no run reached before. Coverage on
the sources of ab2ae58 and of 69c4272, the same command:

.. list-table::
   :header-rows: 1

   * - Figure
     - ab2ae58
     - 69c4272
   * - Lines
     - 99.34%, 2,259 of 2,274
     - 99.516%, 2,263 of 2,274
   * - Branches
     - 98.889%, 1,157 of 1,170
     - 99.06%, 1,159 of 1,170

The RTL, the layout and the sign-off record are those of release 1.5.

Whole run and CI
----------------

``make signoff`` in a clean clone of commit 56faf4a, which adds only this
record and documents to 69c4272, rebuilt the layout and ran the whole
sign-off in 3,543 s: SIGNOFF OPEN with 29 checks passed, ``faults`` 31 of
31 in 358 s, ``record`` 16 of 16 (the same figures as release 1.5, among
them setup +81.8 ps and hold +4.3 ps), and only the mutant score open, 25
of 30 with the same survivors. ``.ci/run`` in a clean clone of 56faf4a with
an empty ``HOME`` passed in 2,202 s on a machine to itself: ``test-bench``
502 s, ``test-faults`` 637 s, routing to the route check 1,635 s.

Waiting-tick count, mended
--------------------------

Before c3b84de the count of waiting ticks stopped at 63 and went down only on
an edge without a tick, so with a tick on every edge and decisions close
together ticks were lost. The tracker now applies the waiting ticks all
together in one cycle after each decision, and the ``tracker`` step ``tick
backlog`` with the deliberate bug ``tick_backlog_one_a_cycle`` tests it
(``runs/release_1_6.rst``). ``tick_lost_in_decision`` was carried to the new
logic with the same fault, and ``faults`` caught it at the same ``STATUS``
read, ``cycle 116067``.

Open
----

- The probe that measured the edges is not kept as a script. When a change
  of the RTL's timing moves the step by more than 12 ticks, either the clean
  bench or ``faults`` fails, but the new edges must be measured by hand.
- The step covers one decision of an initial transmission. Ticks during the
  decision of a retransmission that hits the aging entry itself are not
  run.
