Clock trees and repair after them
=================================

``make tree`` builds the trees of ``core_clk`` and ``axi_clk`` from their
pins at the south-east corner on the stitched placement, and ``make cts``
sources the constraints again on the built trees and repairs setup and hold
at SS and FF. ``make clock-skew`` measures insertion delay and skew at SS on
the global routes that ``make cts`` leaves, with the project's own check.

Trees
-----

Each of the 13 macro clock pins gets a buffer of its own (``BUFx4f``, SLVT)
in its pin channel before the tree is built. Without it the tree builder
puts the macros on a tree of their own, and with it each pin is a leaf of
the register tree, balanced like the branch of a clock gate. No clock gate
drives a macro. Trunk nets are estimated on M6 and M7 and carry that range
for the router, and leaf nets carry M2 to M5. The tree builder is held to
40 ps of skew and 60 ps of clock-pin slew at SS, which leaves 20 ps of the
skew cap for routing.

The earlier tree is then delayed at its root until the mean insertion
delays of the two clocks lie within 10 ps, because the crossings between
them are timed single-cycle paths:

::

   tree: mean insertion delay 335.4 ps on core_clk, 289.7 ps on axi_clk
   tree: 3 buffers ahead of axi_clk, mean insertion delay 330.1 ps against 335.4 ps

Run 1
-----

Run 1 had the code of ad301e7 on the floorplan before eb00ebe, whose wider
gap between the stacked path memories changed every later placement. After
repair, setup at SS read -43.0 ps and hold was met at both corners, but the
clock check failed on the global routes:

::

   clock_skew: core_clk: 17335 pins, insertion 288.9 to 362.3 ps, mean 313.9 ps
   PASS: core_clk insertion delay 362.3 ps (at most 380)
   FAIL: core_clk skew 73.4 ps (at most 60)
   PASS: mean insertion delays of core_clk and axi_clk differ by 14.1 ps (at most 60)

All but 11 of the 17,335 pins lay between 290 and 340 ps. The three latest
ones hung on one leaf buffer of ``clockgate$_634``, whose cluster spanned
56 um, from ``compute_leaf_local`` at x = 101 um to ``compute_lane_stage``
at x = 157 um, with the buffer at x = 111 um. Their clock pins also had
116 ps of slew at the typical corner, against the sign-off limit of 60 ps,
and the seven pins of that cluster were the only ones over it. The tree builder now caps the span of a
sink cluster at 20 um (``tree_cluster_diameter``).

Run 2
-----

Run 2 had the code of 443e9b8 and passed the clock check:

::

   clock_skew: core_clk: 17335 pins, insertion 293.5 to 335.9 ps, mean 321.2 ps
   PASS: core_clk insertion delay 335.9 ps (at most 380)
   PASS: core_clk skew 42.4 ps (at most 60)
   clock_skew: axi_clk: 129 pins, insertion 297.1 to 308.4 ps, mean 304.6 ps
   PASS: axi_clk insertion delay 308.4 ps (at most 380)
   PASS: axi_clk skew 11.4 ps (at most 60)
   PASS: mean insertion delays of core_clk and axi_clk differ by 16.6 ps (at most 60)

The largest clock-pin slew at the typical corner on the same routes is
49.2 ps. The scan chains are ordered by clock leaf in this run, which
``scan_chains.rst`` describes.

After the trees, hold failed at 3,830 endpoints, mostly on functional
paths between leaf groups, where 5% of early and late derate on about
320 ps of insertion reads as up to 30 ps of skew. Hold repair met hold at
both corners with 7,979 buffers, but moved cells to make room:

::

   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from -37.817 to -50.157.

A second round of setup and hold repair (83829c4) takes that back. Both
rows below start from the trees of run 2.

.. list-table::
   :header-rows: 1

   * - Repair
     - Setup WNS, SS
     - Setup TNS, SS
     - Hold WNS, SS and FF
     - Hold buffers
     - Area
     - Setup WNS on global routes
   * - Setup, hold
     - -50.5 ps
     - -1,146 ps
     - +11.6 ps, +0.7 ps
     - 7,979
     - 24,852 um2
     - -80.2 ps
   * - Setup, hold, setup, hold
     - -40.5 ps
     - -620 ps
     - +15.3 ps, +5.0 ps
     - 8,879
     - 24,937 um2
     - -53.2 ps

The paths that still fail are the rate-0 penalty sums of the path datapath,
which were already the worst paths after placement:

::

   Startpoint: u_decoder.u_control.penalty_lanes[0]$_DFFE_PP_
   Endpoint: u_decoder.g_path[5].u_path.penalty_low[8]$_DFFE_PP_
                         340.2  340.2   clock network delay (propagated)
                         277.6 1181.8   clock network delay (propagated)
                          16.4 1171.0   clock reconvergence pessimism
                                -40.5   slack (VIOLATED)

A chain of five full adders follows the broadcast of ``penalty_lanes``
from the decoder control to every path. Launch and capture sit on
branches that part near the root, and the capture register hangs on an
early leaf, so the clock takes 46 ps of the period from this path. Repair does not reach further, and the fix belongs in the
RTL or in useful skew, for which the skew cap leaves about 15 ps.

Run 3
-----

Run 3 had the code of 3f0fb04 in ``build/flow`` and wrote the database
that routing starts from, ``cts.odb`` and ``cts.def``. Its trees and repair
give the same figures as the second row above, and the clock check passes:

::

   clock_skew: core_clk: 17335 pins, insertion 293.4 to 334.6 ps, mean 320.9 ps
   PASS: core_clk skew 41.2 ps (at most 60)
   clock_skew: axi_clk: 129 pins, insertion 297.8 to 309.1 ps, mean 305.3 ps
   PASS: mean insertion delays of core_clk and axi_clk differ by 15.6 ps (at most 60)

``make cts-modes`` times it in each mode as sign-off reads the modes, with
``scan_en`` held by case analysis. The functional mode reads 6 ps better
than the view of the repair stage, in which ``scan_en`` is free. The worst
path is the same in both, and the difference lies in two of its stage
delays, the first and the last, whose cause was not traced.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - SS
     - -34.4 ps
     - -340 ps
     - +15.3 ps
   * - func
     - FF
     - +146.8 ps
     - 0 ps
     - +5.0 ps
   * - shift
     - SS
     - +6,238.8 ps
     - 0 ps
     - +15.3 ps
   * - shift
     - FF
     - +6,409.6 ps
     - 0 ps
     - +5.0 ps

On the global routes, setup at SS reads -53.2 ps and hold at FF -1.6 ps,
which the repair after global routing has to take up. Routing found no
overflow. ``make scan-sim`` shifts all 16 chains of ``cts.v``.

The padding check passes on ``cts.def`` (no cell with five or more signal
pins lacks its free site), and the SLVT share is 12.54% of 90,084 cells.

Settings that were tried
------------------------

The worst path launches from one of the latest leaves and captures at one
of the earliest, so a tighter tree would help it. Two trials started from
the stitched placement of run 3 and were stopped after the tree stage:

.. list-table::
   :header-rows: 1

   * - Setting
     - Insertion, core_clk
     - Result
   * - ``tree_max_skew`` 25 ps
     - 422.4 to 439.9 ps
     - Over the 380 ps cap, because the tree builder adds levels, and
       axi_clk then needs 12 root buffers
   * - ``-useful_skew`` 20 ps
     - 309.8 to 339.8 ps
     - The same tree as without it

Not checked
-----------

Every figure here rests on placement estimates or global routes, and on the
typical-only SRAM views, so it is an estimate. Detailed routing, the
trunk-layer check on routed wire, the electrical and clock checks of the
sign-off command and the early sign-off run on ``cts.def`` were not run.
