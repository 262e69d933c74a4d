First whole sign-off run
========================

The whole sign-off ran once on the routed design, with ``signoff run`` on a
copy of ``signoff/scid.toml`` whose ``[files]`` named the flow's build of
the routing stages (commit e53e140 with the RTL of 49cc79c, ``LIST_SIZE`` =
6). It took 41 minutes. Both modes, ``func`` and ``shift``, were timed at
the slow and the fast corner with extracted parasitics and 5% OCV.

::

   PASS  size         2 of 2 items passed
           note: the design has 70185 of the 160000 cells planned
   FAIL  structure    5 of 6 items passed
           fail unread_input: 18 unread inputs not listed under [[allow]] ...
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.0539 % (at most 3), 28.4 mV at g_staging[0].u_ram.u_ram (104.35, 108.72)
           fail drop/VSS: 4.1296 % (at most 3), 28.9 mV at g_staging[0].u_ram.u_ram (104.35, 108.336)
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.072868 hold_slack_ns=0.009865 power_mw=128.81 die_area_um2=40765
   SIGNOFF FAIL scid (not signed off): 25 passed; failed: structure, ir, record; open: mutants

Of the 32 checks, 25 passed, 5 had nothing to judge, and four did not
pass.

- ``structure`` failed on 18 inputs that the function ignores: the byte
  address bits 1 and 0 of both AXI channels, write data bits 31 to 20 with
  the strobe of byte 3, and the reserved descriptor bit 63. They are now
  listed under ``[[allow]]`` with their reasons, and a run of the check
  alone on the same layout passed, 7 of 7.
- ``ir`` failed on both rails at staging macro 0, in the middle of the die.
  The grid reaches M5 from the M8 mesh only through single-cut via stacks on
  the free M6 and M7 tracks, and the macro's current crosses few of them.
  The grid is being reworked, and the item is pending.
- ``record`` had no row to compare, because runs/signoff.csv does not exist
  yet. The next whole run writes it with ``--record``.
- ``mutants`` stays open at 24 of 30 over all modules, as
  ``runs/mutants.rst`` explains.

The project's own checks on the same final layout gave the figures below.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Target
   * - Wire on reserved M6 and M7 tracks
     - 0.000 um
     - 0
   * - Padding violations
     - 0 of 40,051 cells with five or more signal pins
     - 0
   * - Clock trunk wire off M6 and M7
     - 39.3 um in 189 of 558 trunk nets
     - 0
   * - Insertion delay, core_clk and axi_clk
     - 310.4 ps and 293.9 ps
     - At most 380 ps
   * - Skew, core_clk and axi_clk
     - 42.4 ps and 4.4 ps
     - At most 60 ps
   * - SLVT share
     - 13.94% of 93,497 cells
     - At most 28%
   * - Outline and starting utilization
     - 238.896 x 170.640 um (1.400), 55.94%
     - 1.4:1, 56%
   * - Scan shift, 16 chains
     - 0 chains failing
     - 0
   * - Control outputs unknown after reset
     - 0
     - 0

The clock-trunk figure was first read as zero, with a check that took
landings of up to 0.48 um on M1 to M5 as via stacks. A jog of that length
past a pair of M5 straps is wire, so the check went back to its limit of
0.128 um, and the figure above is with that limit. It is pending, with its
causes in ``runs/routing.rst``.
