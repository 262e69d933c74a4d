Testbench, coverage and mutants on the RTL
==========================================

The sign-off checks of the RTL last ran on commit 4d3cb31 with ``signoff run
signoff/scid.toml --only bench,coverage,mutants -j 4``, which took 12 min 46 s.
This RTL reads nine arrays through views padded with zeros (d4519dd) and has
the reworked f/g lane (49cc79c). ``LIST_SIZE`` is 6. The bench is the same as
at 20edfcb.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - bench
     - PASS, 16 of 16, 12 runs
     - ``decode_interval_cycles`` 2,380 (at most 2,700),
       ``redecode_latency_cycles`` 1,932 (at most 2,800), 15.3 s of runs
   * - coverage
     - PASS, 3 of 3
     - 99.3% of lines (2,239 of 2,254), 98.9% of branches (1,146 of 1,159)
   * - mutants
     - OPEN, 1 of 2
     - 24 of 30 caught over all modules (26 needed), 15 of 20 in control
       logic (14 needed)

The lines of the run::

   PASS  bench        16 of 16 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 118 s
           pass lines: 99.335 % (at least 90), 2239 of 2254 covered
           pass branches: 98.878 % (at least 90), 1146 of 1159 covered
   OPEN  mutants      1 of 2 items passed, 763 s

Against the first run of these checks, on commit c08ba2a with ``make ci``,
the figures are as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - c08ba2a
     - 4d3cb31
   * - Time of all runs
     - 8.9 s
     - 15.3 s
   * - ``decode_interval_cycles``
     - 2,380
     - 2,380
   * - ``redecode_latency_cycles``
     - 1,932
     - 1,932
   * - Lines covered
     - 99.3%
     - 99.3%
   * - Branches covered
     - 98.9%
     - 98.9%
   * - Mutants caught, all modules
     - 22 of 30
     - 24 of 30
   * - Mutants caught, control logic
     - 15 of 20
     - 15 of 20

The padded reads and the lane rework left both cycle figures as they were.
The time of all runs grew with the cases added to the ``metric`` and
``errors`` runs at 20edfcb and with the RTL changes, which were not timed
apart. With ``tests/run_bench.sh -j 4`` the 12
runs take 15.9 s together and 5.8 s of wall time, within the bench's budget
of 40 s.

The decode interval of the sustained workload is set by the front end: the
ingest of an E = 8,192 codeword takes about 1,918 cycles, the tracker
decision about 31 and a combine pass with an RV difference 415, while the
decoder needs about 1,505 cycles for N = 1,024 and K = 88. The first bench
run on the integrated RTL, before the decoder's steps overlapped, gave an
interval of 4,185 and a latency of 4,612 cycles.

The lines and branches not reached are listed in ``coverage/uncovered.txt``
of the output folder. Seven of the 13 branches are the default arms of state
machines, which only an unused state code reaches.

The six survivors of the all-modules draw and the five of the control draw,
with the reason that no short test at the ports tells each one from the
design, are in the record of mutant survivors on the RTL.

Idle check
----------

Since commit 512488f every run also checks the idle state of the
specification (section Idle state and clock gating). The testbench works
out the idle window from the ports and publishes it in the package
``scid_idle_pkg``. The three macro models fail a run in which they are
selected inside the window, and the project's own models of the ``ICGx``
cells fail a run in which a gate passes a clock with its enable low, or
pulses inside the window. Each run prints what it saw, for example::

   cycle 27137 idle check: 2 windows, 204 idle cycles, idle time 2 cycles, longest drain 0 cycles
   cycle 27137 idle check: 13 macros observed
   cycle 27137 idle check: clock gates not observed, because no gate model in this build reports to the testbench

Most runs have two windows, the cycles after reset before the first access
and the 200 cycles that each run waits after its last result. The
``tracker`` run has two more, in its gaps between jobs. The longest drain
is the latest macro select or gate pulse after the traffic ended, and it is
0 cycles in every run and build so far. The check adds no cycles to any
run, so the ``workload`` run and the power window that it gives are
unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time of all runs
   * - ``signoff run ... --only design,bench,coverage -j 4``
     - 512488f (idle time 4)
     - PASS, 16 of 16
     - 15.0 s
   * - ``signoff run ... --only bench,coverage,mutants -j 8``
     - e9c99c7
     - PASS, 16 of 16, beside the mutant runs
     - 17.4 s
   * - ``tests/run_bench.sh -j 4``, own gate models
     - e9c99c7
     - 12 passed
     - 14.3 s
   * - ``signoff run ... --only gatesim -j 6``, synthesized and final
       netlists of the unchanged RTL in ``build/flow``
     - e9c99c7
     - PASS, 24 of 24, 96 runs, all 13 macros in each
     - 916 s for the check
