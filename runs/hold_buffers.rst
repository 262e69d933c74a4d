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

Sorted by what the path ends at, 9,021 of the buffers (53%) delay inputs
of the 13 macros: 1,421 to 1,530 on each path macro and 403 to 503 on each
soft-buffer and staging macro. Another 4,199 lie between registers in the
functional mode, 2,630 in shift, 867 behind input ports and 249 between
the clocks.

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
