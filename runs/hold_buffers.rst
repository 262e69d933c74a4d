Hold buffers by cause
=====================

The final layout of 9b33f0b carries 17,062 hold buffers on 17,630
flip-flops, and 96,905 cells against 70,886 synthesized. ``make
hold-buffers`` (``scripts/hold_buffers.tcl``) counts the buffers that hold
repair inserted (instances ``hold<N>``) on a final layout:

- by the stage whose DEF first holds them (tree stage ``cts``, ``routed``,
  ``eco``);
- by mode, from the pins that each buffer's output reaches through logic:
  a scan input is shift, any other register, gate or macro pin or output
  port is functional, and both kinds make both;
- for each buffer, by where the clock paths of the worst hold path through
  it part at FF: on one leaf net, behind one clock gate, at one trunk cell
  that drives both gates (or leaf drivers of ungated registers), or higher
  up. Paths from or to a port and paths between the two clocks are counted
  apart. Shift buffers take the chain link that they delay.

For each class it gives the nominal unshared insertion (launch and capture
side summed) and the hold slack that the constraints' 5% derates take on
it. It times with the fast libraries, the FF SPEF of the hand-off views
and ``constraints/func.sdc``, and takes about 10 s.

The script was run on a missing DEF, on a file that is not a DEF and on a
stage DEF without components, and ended with exit code 2 and a plain
``FAIL: hold_buffers cannot run: ...`` line each time. These three runs
are cases of ``tests/run_checks.sh``, so CI repeats them.

Baseline
--------

The layout of 9b33f0b was built again from 96feb2c, whose flow is the
same, and gave the same final layout figures (core_clk skew 59.2 ps,
insertion 368.5 ps).

::

   hold_buffers: 17062 hold buffers among 541889 instances
   hold_buffers: inserted at cts: 15094
   hold_buffers: inserted at routed: 1968
   hold_buffers: inserted at eco: 0
   hold_buffers: mode functional: 14252
   hold_buffers: mode shift: 2630
   hold_buffers: mode both: 180

.. list-table:: Baseline by class, at FF
   :header-rows: 1

   * - Mode
     - Class
     - Buffers
     - Unshared insertion
     - Derate cost
   * - functional
     - same leaf
     - 38
     - 2.1 ps
     - 0.1 ps
   * - functional
     - same gate
     - 12
     - 48.2 ps
     - 2.4 ps
   * - functional
     - one trunk cell
     - 93
     - 75.2 ps
     - 3.8 ps
   * - functional
     - other branches
     - 13,173
     - 156.0 ps
     - 7.8 ps
   * - functional
     - between clocks
     - 249
     -
     -
   * - functional
     - port
     - 867
     -
     -
   * - shift
     - same leaf
     - 176
     - 1.9 ps
     - 0.1 ps
   * - shift
     - same gate
     - 5
     - 50.3 ps
     - 2.5 ps
   * - shift
     - one trunk cell
     - 357
     - 62.5 ps
     - 3.1 ps
   * - shift
     - other branches
     - 2,045
     - 161.5 ps
     - 8.1 ps
   * - shift
     - port
     - 47
     -
     -

Sorted by the ends of the worst path through each buffer, 9,460 of the
buffers (55%) delay inputs of the 13 macros: 1,547 to 1,684 on each path
macro and 401 to 503 on each soft-buffer and staging macro. Another 3,856
lie between registers of one clock in the functional mode, 249 between the
clocks, 867 at ports and 2,630 in shift. A first version of the script
paired each buffer with the worst path to its endpoint instead, and gave
9,021 on macro inputs.

Worst paths read
----------------

The worst hold path of each class at FF was written to
``build/flow/checks/hold_buffers/worst_*.rpt`` and read.

- Into a macro: ``g_staging[0].u_ram.write_data_q[44]`` to ``wd_in[44]``
  of the staging macro. The flip-flop's clock pin sees 182.6 ps and the
  macro's 209.4 ps, behind its own ``BUFx4f`` and a ``BUFx6f``. The paths
  part at ``clkbuf_7_7__f_core_clk``, 163.9 ps from the port. The data
  pass three ``BUFx4`` and one ``BUFx2`` (52 ps in all) against the
  macro's 50 ps hold time, which its typical view gives at FF too, and the
  path ends at +34.8 ps.
- Between registers: ``u_decoder.g_path[0] ... g_slice[1].slice[12]`` to
  ``g_path[1] ... g_slice[0].slice[49]``, a copy between two list paths.
  Each path memory slice has its own clock gate, and the two gates' trees
  part at the third trunk level (66 ps). Below each gate the tree builder
  put three or four more buffers (``BUFx6f``, ``BUFx6f``, ``BUFx3``,
  ``BUFx3``) for 20 to 60 registers, so that each side has 120 to 150 ps
  unshared.
- Shift: links between chain neighbours on different gates, with the same
  trees. The chains had been ordered by leaf net along each strip, so a
  change of leaf net mostly changed gate too.

Causes
------

1. The macros' 50 ps hold time. A flip-flop's clock-to-output at FF is
   about 30 ps, so every macro input needs 35 to 45 ps more, with the
   uncertainty and derates. Hold repair may use buffers only (the flow bars
   every fractional drive, the kit's delay cells included), and a ``BUFx2``
   or ``BUFx4`` gives 10 to 18 ps at FF, so each input took chains of four
   to six.
2. The tree stage repaired hold under the router's timing aim, whose
   crosstalk term makes early edges earlier, and with 5 ps of margin on
   top: 88% of the buffers came from that stage. The routed stages then
   read the sign-off's view and found every end at +10 ps or more, so the
   ECO's 10 ps margin added nothing.
3. The gated trees are deep. The tree builder balances every gate's branch
   against the ungated ones, with three or four buffer levels below a
   gate. Registers behind different gates, which is most data paths in the
   path memories, share the clock only down to the trunk, and the 5%
   derates on 156 ps of unshared insertion take 7.8 ps of hold slack on
   the mean, on top of the specification's 8 ps of hold uncertainty.
4. The trunk's first levels are small buffers on long nets
   (SLVT ``BUFx2``, ``BUFx3`` and ``BUFx4f``, 74 ps at FF and 176 ps at SS) chosen
   by the tree builder, which makes the insertion large for every path.
5. Scan chains were ordered by leaf net only, so 2,045 links crossed
   gates.
6. Margins were stacked: 5 ps at the tree stage, 2 ps on the global routes
   and 10 ps at the ECO, each on top of the 8 ps hold uncertainty of the
   constraints.

Fix
---

Every fix that the causes justify went into one change of the flow
settings (a1592a8, with the timing hook of 81bb9e2), and each run below was
judged at the tree stage and on the global routes before it went on to
detailed routing. The runs used 8 threads and took about 4 minutes each to
the final database, against 10 for the flow of 9b33f0b.

- The stages before routing time by the tables alone, as the sign-off does,
  without the crosstalk term. Setup keeps 45 ps at the sign-off for
  crosstalk, and 15 ps more before routing (Timing margins in the physical
  design guide).
- Hold is repaired to 0 ps before routing and to 1 ps at the ECO, which is
  the gap between the flow's view and the sign-off's. The 8 ps of hold
  uncertainty stays in the constraints.
- Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``
  (LVT), which give two to three times a ``BUFx2``'s delay in the same
  area, for the macro inputs above all.
- The tree has a ``BUFx12f`` root at the port and SLVT buffers, and is held
  to 25 ps of skew.
- Each scan chain takes its flip-flops gate by gate.

Three runs led there:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (tree stage, routed, ECO)
     - ``core_clk`` skew, insertion
     - Setup SS, hold FF, routed
   * - A
     - Timing, margins, delay cells, root buffer, tree skew 30 ps
     - 4,607 (3,259, 1,348, 0)
     - 35.5 ps, 398.7 ps
     - +84.8 ps, +1.5 ps
   * - B
     - A with SLVT tree buffers
     - 3,518 (2,601, 917, 0)
     - 47.9 ps, 284.5 ps
     - +93.9 ps, +5.6 ps
   * - C
     - B with tree skew 25 ps and chains by gate
     - 3,627 (2,641, 865, 121)
     - 40.0 ps, 308.0 ps
     - +93.3 ps, +7.3 ps after the ECO

In run A the tree builder, no longer told which buffers to take, kept to
one LVT family and built core_clk 12 to 15 levels deep, so the insertion
delay broke the specification's 380 ps. With SLVT buffers (run B) it fell
to 284.5 ps, but detailed routing added 18 ps to a tree skew of 30 ps and
left 2.1 ps to the job's 50 ps. Run C holds the tree to 25 ps, which
deepened it by about 20 ps of insertion and added 466 functional buffers,
and orders the chains by gate, which cut the shift buffers from 1,069 to
713. Its skew of 40.0 ps leaves 10 ps to the job's target. Run C's
settings are the ones committed.

On run C, of 2,714 setup ends within 250 ps of failing at SS, the
extracted wires read from 53 ps worse to 53 ps better than the placement
estimate, and 5% lost more than 20 ps, while the worst slack gained 9 ps.
That sets the 15 ps that the stages before routing keep beyond the 45 ps.

Slew limit
----------

``make signoff-record`` from a clean checkout of e7f6cab rebuilt run C's
layout and ended SIGNOFF FAIL, with every check but one passed or open as
before:

::

   FAIL  electrical   11 of 13 items passed, 720 s
         fail slew/func/SS: 1 pins over; worst hold8753/Y 0.3233 ns (at most 0.32)

``hold8753`` is an ``HB1xp67`` that the tree stage put ahead of the
address pins of two path macros, 17.2 fF away. On the same wires the
flow's extraction reads 317.8 ps there and the sign-off's 323.3 ps, 1.7%
more, because the sign-off gives the cut layers their own resistance.

A first fix (run D) set 304 ps, 95% of the library's limit, as the limit
of every stage. The placement then changed, the tree builder made 1,646
buffers instead of 1,172, and one trunk net kept 0.143 um below M6, which
fails the DFM rule. The limit now applies to the ECO alone, which repairs
every slew over 304 ps on the extracted wires and leaves the stages before
it as in run C (run E).

Result
------

``make signoff-record`` from a clean clone of 71856b4, beside the
project's folder and with no other job running, rebuilt run E's layout in
3.5 minutes of flow and 28 minutes in all. It ended SIGNOFF OPEN with 27
checks passed and the mutant score open, as before
(``runs/signoff_record.rst``, section Hold-buffer recovery). The figures
below come from that run, its own checks and ``make hold-buffers``, and
those of 9b33f0b from the rebuilt baseline and ``signoff run --only
slack,power,electrical`` on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 9b33f0b
     - 71856b4
   * - Cells after layout, without fill and taps
     - 96,905
     - 80,866
   * - Hold buffers
     - 17,062
     - 3,630
   * - By stage: tree stage, routed, ECO
     - 15,094, 1,968, 0
     - 2,641, 865, 124
   * - By mode: functional, shift, both
     - 14,252, 2,630, 180
     - 2,911, 713, 6
   * - Functional: same leaf, same gate, one trunk cell
     - 38, 12, 93
     - 0, 0, 0
   * - Functional: other branches (unshared insertion, derate at FF)
     - 13,173 (156.0 ps, 7.8 ps)
     - 2,538 (216.5 ps, 10.8 ps)
   * - Functional: between clocks, port
     - 249, 867
     - 159, 220
   * - Shift: same leaf, same gate, one trunk cell
     - 176, 5, 357
     - 0, 0, 2
   * - Shift: other branches (unshared insertion, derate at FF)
     - 2,045 (161.5 ps, 8.1 ps)
     - 707 (210.9 ps, 10.5 ps)
   * - Shift: port
     - 47
     - 4
   * - Cell area
     - 14,500.5 um2
     - 13,156.9 um2
   * - SLVT share
     - 15.71%
     - 7.89%
   * - ``core_clk`` skew, insertion (SS, own check)
     - 59.2 ps, 368.5 ps
     - 40.0 ps, 308.0 ps
   * - ``axi_clk`` skew, insertion
     - 2.9 ps, 334.3 ps
     - 1.7 ps, 288.7 ps
   * - Setup, ``func``, SS and FF
     - +120.7 ps, +247.4 ps
     - +99.7 ps, +250.8 ps
   * - Hold, both modes, SS and FF
     - +18.2 ps, +10.0 ps
     - +17.4 ps, +6.9 ps
   * - Leakage, TT, workload window
     - 2.009 mW
     - 1.886 mW
   * - Total power, TT, workload window
     - 128.98 mW
     - 129.27 mW

Every target of the job is met in that run: ``core_clk`` skew 40.0 ps
(at most 50) and insertion 308.0 ps (at most 370), ``axi_clk`` 1.7 ps and
288.7 ps, 3,630 hold buffers (at most 8,531), setup +99.7 ps in ``func``
at SS (at least 45) and hold +6.9 ps at worst. The DFM figures stay
0.000 um, 0 and 0.000 um, SLVT 7.89%, IR drop 1.417% and 1.448%, and DRC,
LVS, routing and equivalence pass, on the same outline.

Of the remaining buffers, 2,116 delay macro inputs (9,460 before), 422
lie between registers of one clock in the functional mode (3,856), 159
between the clocks (249), 220 at ports (867) and 713 on chain links
(2,630). The delay cells ``HB1xp67`` to ``HB4xp67`` make up 3,348 of them.

Total power did not fall. The macros take 110.5 mW of the 129.3 mW at TT,
and the clock network's share rose from 5.93 to 7.69 mW. The tree has
about as many buffers as before (1,201 against 1,190 in the final layouts),
but none below ``BUFx4f``, where release 1.0's tree had 481 ``BUFx2`` and
386 ``BUFx3``. Leakage fell by 6% and the combinational power by 26%
(5.54 to 4.12 mW).

One more run (F) gave the tree builder ``BUFx2`` and ``BUFx3`` as well. A
vectorless estimate of the clock network at SS on the final layouts read
9.34 mW against 9.93 mW for the committed layout and 7.47 mW for release
1.0, while ``core_clk`` insertion rose to 345.2 ps and skew to 43.2 ps
(3,154 hold buffers). It was not kept, and the clock power stays above
release 1.0's.

What was not done
-----------------

- No register was moved under another gate or leaf group for its data
  paths. The path memories copy slices between all six list paths, each
  slice has its own gate in the frozen RTL, and every remaining functional
  buffer now lies between branches that part above their gates. Their
  mean unshared insertion rose from 156 to 216 ps at FF, because the
  tree builder joins far cells in twos to fours near the root. A trunk
  built by hand from the data flow was not tried.
- Clock gates were left where placement put them.
- The setup of the flow's final report (+93.4 ps) reads 6.3 ps under the
  sign-off's (+99.7 ps), on a different worst path. Hold agrees within
  0.4 ps (+7.3 against +6.9 ps).
- The 15 ps of setup guard before routing rests on one run's spread of
  single paths (run C).
