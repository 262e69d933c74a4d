Hand-off views read back
========================

``make views-readback`` reads every hand-off view of the final layout in a
fresh session of the tool that a chip team would use and prints what it
finds. The GDS is read by KLayout, the abstract, netlist, constraints,
parasitics and timing models by the router's timing engine. A view that
cannot be read makes the script end with exit code 2. Each timing model
must also match the block timed with its derates within 1.0 ps at every
sampled port, or the script ends with exit code 1. Until the section
`Derates in the models, corrected`_ the script judged no model and only
printed the figures below.

The table below is of release 1.0, whose final layout was built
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
``flow/views.tcl`` removes them before it writes the models. That
conclusion was wrong, and `Derates in the models, corrected`_ gives why.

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

Derates in the models, corrected
--------------------------------

Removing the derates before the models were written (section `Derates in
the models`_) took the block's on-chip variation out of every input check
that the chip reads. A chip's cell derate scales delay arcs and leaves
check arcs alone, as it leaves a flip-flop's library setup time, so the
chip timed every input with the block's timing without derates. A derate
of the check itself would not mend it either, because a factor of 1.05 on
a negative setup time makes it more negative, which is optimistic. The read-back compared the models
with the block timed without derates too, so it agreed with them.

Runs
~~~~

All runs are on the final layout of ca0335a, built with ``make final
views``. Its flow report read setup +74.7 ps at SS and hold +5.4 ps at FF,
with 0 router violations. The runs below took a copy of its final
database, netlist and stage DEFs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it did
   * - A
     - ``make final views`` at ca0335a, whose ``flow/views.tcl`` removed
       the derates, which gives the models before the fix
   * - B
     - ``make views`` at 1a850a2, which writes the models with the derates
       loaded, from the same final database and SPEF
   * - C
     - ``make views-readback`` at d776406 on the views of run B
   * - D
     - ``scripts/read_views.py --only models --corners SS FF`` at d776406
       on the models of run A
   * - E
     - Run C's model and block sessions at SS once more, with the derate
       lines taken out of ``model.sdc``
   * - F
     - ``make abstract-route``, ``hold-buffers``, ``spare-cells`` and
       ``spare-power`` at d776406 on the views of run B, and the DFM, clock
       skew, Vt share, outline, reset and scan-shift steps of ``make
       final-checks``

What the writer does with the derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models of runs A and B were compared arc by arc with a scratch script,
table by table over every index. Only the values of the check arcs differ.
Every other line of the two files (pins, capacitances, limits, table
templates) is the same. Differences are run B minus run A, in ps.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - SS
     - TT
     - FF
   * - Setup of the inputs
     - 181
     - +16.4 to +33.2
     - +12.7 to +25.0
     - +10.7 to +20.2
   * - Hold of the inputs
     - 181
     - +15.1 to +26.8
     - +13.1 to +20.6
     - +10.9 to +16.9
   * - Minimum pulse width of the clock pins
     - 2
     - +28.1 to +32.2
     - +21.3 to +24.4
     - +13.6 to +20.2
   * - Minimum period of the clock pins
     - 2
     - +33.9 to +51.0
     - +24.3 to +36.2
     - +18.8 to +30.2
   * - Clock to output, late and early, delay and transition
     - 140 each
     - 0.00
     - 0.00
     - 0.00
   * - Clock tree paths, min and max
     - 2 each
     - 0.00
     - 0.00
     - 0.00

The writer therefore takes the derates into the check arcs and leaves the
delay arcs without them, which is what the chip needs: it derates the
delay arcs once and reads the checks as the block's sign-off does. Writing
the whole model with derates for an instance that the chip leaves
underated cannot be done with this writer, since its clock-to-output arcs
never take them. No output port is reached from an SRAM output without a
register between (a fan-out search from the 13 macros' outputs on the
final database), so the 10% macro derate enters no delay arc and the
chip's cell derate covers them all.

Run E confirms the chip's side. With the derates left out of the model
session, the input checks of the run B models read the same as with them
(``llr_data[0]`` setup -97.0 ps at SS either way), and the clock-to-output
delays scale by exactly the factors (``llr_ready`` 447.0 ps becomes
469.4 ps, and 424.2 ps becomes 403.0 ps). The block without derates read
-115.6 ps and 158.6 ps on ``llr_data[0]``, the figures of run A's model.

Fix
~~~

``flow/views.tcl`` no longer removes the derates before it writes each
model (1a850a2). The read-back (d776406) reads the derate lines of
``model.sdc`` in both sessions. In the chip netlist the design-wide lines
stand for the chip's own derates, and the SRAM lines match no cell there.
It judges every setup, hold and clock-to-output figure of the sampled
ports against the block within 1.0 ps, and fails a port that has no timed
path. ``tests/run_checks.sh`` runs it on a small case, whose model written
with the derates passes and whose model written without them fails.

Before and after
~~~~~~~~~~~~~~~~

Each model figure is that of a chip netlist with the derates applied, and
each block figure that of the routed block with its own (runs C and D).
All figures are in ps.

.. list-table:: SS
   :header-rows: 1

   * - Figure
     - Block
     - Model of run A
     - Model of run B
   * - ``llr_data[0]`` setup
     - -97.0
     - -115.6
     - -97.0
   * - ``llr_data[0]`` hold
     - 178.1
     - 158.6
     - 178.1
   * - ``desc_data[0]`` setup
     - -67.0
     - -87.7
     - -67.0
   * - ``desc_data[0]`` hold
     - 154.6
     - 134.5
     - 154.6
   * - ``res_ready`` setup
     - 53.8
     - 35.5
     - 53.8
   * - ``res_ready`` hold
     - 195.6
     - 175.9
     - 195.6
   * - ``llr_ready`` max clock to output
     - 469.2
     - 469.4
     - 469.4
   * - ``llr_ready`` min clock to output
     - 403.2
     - 403.0
     - 403.0

.. list-table:: FF
   :header-rows: 1

   * - Figure
     - Block
     - Model of run A
     - Model of run B
   * - ``llr_data[0]`` setup
     - -89.4
     - -101.3
     - -89.4
   * - ``llr_data[0]`` hold
     - 138.5
     - 126.4
     - 138.5
   * - ``desc_data[0]`` setup
     - -74.4
     - -87.1
     - -74.4
   * - ``desc_data[0]`` hold
     - 126.2
     - 113.2
     - 126.2
   * - ``res_ready`` setup
     - 3.2
     - -8.0
     - 3.2
   * - ``res_ready`` hold
     - 145.2
     - 132.8
     - 145.2
   * - ``llr_ready`` max clock to output
     - 282.7
     - 283.2
     - 283.2
   * - ``llr_ready`` min clock to output
     - 246.2
     - 246.1
     - 246.1

The models of run A left 18.0 to 20.7 ps of setup and hold out of every
sampled input at SS, and 11.0 to 13.0 ps at FF. Run D fails each of them:

::

   FAIL: SS llr_data[0] (core_clk input) setup -115.6 ps in the model, -97.0 ps in the block (-18.6)
   FAIL: FF llr_data[0] (core_clk input) hold 126.4 ps in the model, 138.5 ps in the block (-12.1)
   read_views: 16 model figures differ from the block by more than 1.0 ps

Run C passes every figure at SS, TT and FF. The input checks agree to
0.0 ps, and the clock-to-output delays of the model lie 0.6 ps above to
0.2 ps below the block's:

::

   PASS: TT desc_ready (core_clk output) max clock to output 360.9 ps in the model, 360.3 ps in the block (+0.6)
   PASS: SS llr_ready (core_clk output) min clock to output 403.0 ps in the model, 403.2 ps in the block (-0.2)
   read_views: every view was read, and every model figure is within 1.0 ps of the block

On the small case of ``tests/run_checks.sh`` (45 of 45 as expected) the
model without derates fails with::

   FAIL: SS llr_data[0] (core_clk input) setup -41.1 ps in the model, -23.2 ps in the block (-17.9)

The other users of the views ran on run B's views (run F).
``abstract-route`` passed with all 667 M6 and 934 M7 reserved tracks free
and 0 violations, ``hold-buffers`` attributed all 3,316 hold buffers to
their stages and modes on the FF SPEF, ``spare-cells`` passed with 910
spares in 35 islands, and ``spare-power`` read 0.744 uW of spare-gate
leakage from the TT SPEF. The DFM reserved-track and padding checks and
the clock skew, Vt share, outline, reset and scan-shift steps passed.

Failed or not checked
~~~~~~~~~~~~~~~~~~~~~

The DFM trunk check failed on this layout, with 0.103 um of
``clknet_leaf_16_core_clk`` on M5 at (228.672, 33.204) um. The router's
log says that one trunk net kept wire below M6 after its four rounds. The
views do not touch it, and it was left as found.

``make final-checks`` was not run whole. Its calls of ``hold-buffers``,
``spare-cells`` and ``spare-power`` are new make calls, which do not take
the ``-o`` that kept make from building the layout again in the copy, so
those three ran as targets of their own. The sign-off command was not run.
The models were judged at the nine sampled ports only, and their minimum
period and pulse width arcs were not compared with the block. Each SPEF
leaves 840 drivers without parasitics, as many as the spare gates that
``spare-power`` counts, and they were not examined further.
