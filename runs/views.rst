Hand-off views read back
========================

``make views-readback`` reads every hand-off view of the final layout in a
fresh session of the tool that a chip team would use and prints what it
finds. The GDS is read by KLayout, the abstract, netlist, constraints,
parasitics and timing models by the router's timing engine. A view that
cannot be read makes the script end with exit code 1. It is a record of the
views, not a check with targets.

The current views are those of release 1.1, under `Views of release
1.1`_. The table below is of release 1.0, whose final layout was built
from a clean checkout of commit ac7e23d (RTL of d4519dd) with ``make
signoff``, and ``make views-readback`` read them with exit code 0. The first read-back,
on the layout of RTL 49cc79c with the denser supply stack grid, is kept
under `Earlier read-back`_.

What each view shows
--------------------

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Result
   * - ``scid.gds``
     - KLayout
     - One top cell ``scid``, 217 cells, 1,765,823 instances in the top
       cell, 238.896 um by 170.640 um, 42 layers drawn
   * - ``scid.lef``
     - Technology LEF and abstract
     - Class BLOCK, 238.896 um by 170.640 um. 342 signal pins (116 inputs
       and 83 outputs on M4, 86 inputs and 57 outputs on M5), VDD with 12
       and VSS with 11 shapes on M9. M1 to M5, M8 and M9 blocked over the
       whole block, M6 and M7 over 62.5% in 667 and 933 strips with a
       design rule width of 0.032 um
   * - ``scid.v``
     - Kit LEF and SS Liberty, ``link_design``
     - Links with 96,905 cells and 13 macros, 100,956 nets and 342 ports
   * - ``scid_func.sdc``, ``scid_SS.spef``
     - On the linked netlist
     - Clocks ``core_clk`` 904.22 ps and ``axi_clk`` 1808.44 ps, setup WNS
       +119.9 ps and hold WNS +18.0 ps at SS
   * - ``scid_shift.sdc``, ``scid_SS.spef``
     - On the linked netlist
     - Both clocks 10 ns, setup WNS +6,307.4 ps and hold WNS +18.0 ps at SS
   * - ``scid_SS.lib``, ``scid_TT.lib``, ``scid_FF.lib``
     - A chip netlist with one ``scid`` instance
     - One cell ``scid`` in each, timed against the routed block below

Each SPEF leaves 117 drivers without parasitics, in the netlist session as
in the block session. They were not examined. The slacks of the SDC rows
are those of the flow's own extraction at SS with the derates of the
constraints, and are not the sign-off figures.

Timing models against the block
--------------------------------

One input and one output of each interface are timed twice at each corner,
once on the timing model in a chip netlist and once on the routed block
with the corner's libraries and its SPEF. Both sessions take the clocks,
their uncertainty and the case analysis of the model's constraints,
propagate the clocks, and give the port a delay of 0 (and an output a load
of 8 fF). An input then shows its setup and hold time against its clock and
an output its clock-to-output delay. All figures are in ps.

.. list-table:: SS
   :header-rows: 1

   * - Port
     - Clock
     - Setup or max, model
     - Block
     - Hold or min, model
     - Block
   * - ``llr_data[0]``
     - ``core_clk``
     - -127.6
     - -127.6
     - 173.2
     - 173.2
   * - ``desc_data[0]``
     - ``core_clk``
     - -148.4
     - -148.4
     - 195.6
     - 195.6
   * - ``res_ready``
     - ``core_clk``
     - -57.5
     - -57.5
     - 206.6
     - 206.6
   * - ``axil_wdata[0]``
     - ``axi_clk``
     - -164.8
     - -164.8
     - 200.6
     - 200.6
   * - ``llr_ready``
     - ``core_clk``
     - 536.3
     - 535.9
     - 507.4
     - 507.6
   * - ``desc_ready``
     - ``core_clk``
     - 454.5
     - 454.2
     - 429.9
     - 430.1
   * - ``res_data[0]``
     - ``core_clk``
     - 444.8
     - 444.4
     - 418.7
     - 418.9
   * - ``axil_rdata[0]``
     - ``axi_clk``
     - 476.8
     - 476.2
     - 450.1
     - 450.4
   * - ``scan_out[0]``
     - ``core_clk``
     - 505.2
     - 504.8
     - 482.1
     - 482.5

At every corner the setup and hold times of the model equal the block's,
and its clock-to-output delays lie within 0.6 ps of the block's, the
largest ones up to 0.6 ps above and the smallest up to 0.4 ps below:

::

   read_views: SS axil_rdata[0] (axi_clk output): max clock to output 476.8 ps in the model, 476.2 ps in the block (+0.6), min clock to output 450.1 ps in the model, 450.4 ps in the block (-0.3)
   read_views: FF llr_ready (core_clk output): max clock to output 309.3 ps in the model, 309.0 ps in the block (+0.3), min clock to output 294.2 ps in the model, 294.3 ps in the block (-0.1)
   read_views: every view was read

The model is now slightly pessimistic at every output. The earlier
read-back found it optimistic by up to 15.3 ps at SS and found setup times
up to 16.6 ps apart. Since 4d3cb31 the views are written with the router's
timing aim ended once the extracted routes are read (Timing views of the
flow and the sign-off, section Fix), which is the only change to how the
models are written. No run separates it from the change of layout.

Earlier read-back
-----------------

The first read-back ran on the layout of RTL 49cc79c with the denser
supply stack grid. Its GDS had 208 cells and 1,754,596 instances in the
top cell, its netlist linked with 95,571 cells and 99,646 nets, and its
SPEF left 132 drivers without parasitics. The functional SDC read setup
WNS +95.9 ps and hold WNS +27.0 ps at SS. The abstract had the same pins
and obstructions as now.

Its models agreed with the block within 0.2 ps in hold and smallest
clock-to-output delay, but differed elsewhere (model minus block, in ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``axil_wdata[0]``
     - +16.6
     - +11.7
     - +8.6
   * - Setup, ``res_ready``
     - -3.6
     - -5.3
     - -4.0
   * - Max clock to output, the five outputs
     - -10.8 to -15.3
     - -6.3 to -9.9
     - -4.4 to -6.7

The late arcs of its models had only four or five load points, and that of
``llr_ready`` had none between 1.44 fF and 46.08 fF, so at 8 fF it
interpolated 504.6 ps and 620.7 ps to 521.7 ps, where the block gave
535.3 ps.

Derates in the models
---------------------

A read-back of the models of that layout before the derate fix found
their setup and hold times about 24 ps larger than the block's at SS,
while the clock-to-output delays were not. Timing the block with the
derates of the constraints reproduced the model's input checks
(``llr_data[0]``: -91.6 against -91.7 ps setup, 231.1 against 231.1 ps
hold), so the model had taken the 5% derate into its checks only. The chip
applies its own derates to the model's arcs, as to any cell's, so
``flow/views.tcl`` removes them before it writes the models.

.. list-table::
   :header-rows: 1

   * - ``llr_data[0]`` at SS
     - Block
     - Model with derates
     - Model without
   * - Setup
     - -116.3
     - -91.7
     - -116.4
   * - Hold
     - 208.1
     - 231.1
     - 208.1

Not read
--------

The models were read only at the sampled ports, and the SDC and SPEF only
at SS. The load points of the current models' late arcs were not
examined.

Views of release 1.1
--------------------

``make signoff-record`` built the layout and views of release 1.1 in a
clean clone of 71856b4, and ``make views-readback`` then read them back in
that clone with exit code 0 (``read_views: every view was read``). What
changed against the table above:

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - ``scid.gds``
     - One top cell ``scid``, 210 cells, 1,674,420 instances in the top
       cell, 238.896 um by 170.640 um, 42 layers drawn
   * - ``scid.lef``
     - Unchanged: 342 signal pins, VDD with 12 and VSS with 11 shapes on
       M9, M6 and M7 blocked over 62.5% in 667 and 933 strips
   * - ``scid.v``
     - Links with 80,866 cells and 13 macros, 84,921 nets and 342 ports.
       Reading ``scid_SS.spef`` on it leaves 112 drivers unannotated
   * - ``scid_func.sdc``, ``scid_SS.spef``
     - Setup WNS +93.4 ps and hold WNS +16.8 ps at SS
   * - ``scid_shift.sdc``, ``scid_SS.spef``
     - Setup WNS +6,308.8 ps and hold WNS +16.8 ps at SS
   * - ``scid_SS.lib``, ``scid_TT.lib``, ``scid_FF.lib``
     - Within 0.5 ps of the routed block at every sampled port and corner

The 112 unannotated drivers were not looked into in this run.
