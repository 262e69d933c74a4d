Marmolada-SCID integration notes
================================

``scid`` is delivered as one hard block of 238.896 um by 170.640 um in
ASAP7, built at ``LIST_SIZE`` = 6 with 13 SRAM macros. It routes its
signals on M1 to M7, carries its supply mesh on M8 and M9, and has its
supply pins on M9. Every fourth M6 and M7 track over the block is kept
free for the chip's RF-control and timing buses. Every position below
counts from the block's origin, the lower-left corner of its die, and the
track positions assume that you place the block in orientation R0.

The block is not signed off, and `Open items`_ says what remains. Every
figure that comes from the built layout stands in `Figures of the final
layout`_ at the end, with the run record and commit that it comes from.
The DFM figures are in the DFM note.

Floorplan
---------

The data flow runs from west to east. The front end (ingest, tracker,
frozen-set unit and combiner) fills the die west of x = 95.99 um between
the two rows of soft buffers, and the decoder with its staging and path
memories fills the rest, next to the result port. The core starts 2.16 um
inside each die edge, and the margin outside it holds no standard-cell
rows. The floorplan script places the macros by rule from the fixed
outline, so they keep their places when the layout is rebuilt.

.. list-table::
   :header-rows: 1

   * - Macros
     - Size
     - Lower-left corners
   * - Soft buffers, 8 ``fakeram_256x64``
     - 16.72 um x 42.0 um
     - x = 2.16, 28.88, 45.60 and 72.32 um, in a north row at y = 126.432 um
       and a south row at y = 2.16 um
   * - Staging memories, 2 ``fakeram7_128x64``
     - 16.72 um x 21.6 um
     - x = 95.99 um, y = 51.12 and 97.92 um
   * - Path memories, 3 ``fakeram7_64x256``
     - 33.25 um x 46.8 um
     - West stack at x = 112.71 um, y = 38.448 and 85.344 um, and one at
       (184.72, 61.872) um

Pins
----

The signal pins are grouped by edge. Each group may use the span below,
and the pin placer orders the pins within it for wire length, so a bus is
not necessarily in bit order. Read the place of each pin from the LEF or
the DEF. The spans that the pins actually take are in the figures table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Allowed span
   * - West
     - M4
     - ``llr_*``, ``desc_*``
     - 117
     - y = 49.16 to 121.48 um, between the soft-buffer rows and their pin
       channels
   * - East
     - M4
     - ``res_*``
     - 82
     - y = 18.79 to 151.85 um, the middle 80% of the core height
   * - North
     - M5
     - ``axil_*``
     - 106
     - x = 72.53 to 166.36 um, 30% to 70% of the core width
   * - South
     - M5
     - ``core_rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 35
     - x = 95.99 to 224.74 um, from the front-end boundary to 12 um short of
       the east core edge
   * - South-east corner
     - M5
     - ``core_clk``, ``axi_clk``
     - 2
     - x = 230.74 to 236.74 um, the last 6 um before the east core edge
   * - Whole die
     - M9
     - ``VDD``, ``VSS``
     - 2
     - Supply straps, see `Power`_

A pin on M4 is 0.084 um long and 0.024 um wide and is centred on an M4
track (y = 0.012 + 0.048k um). A pin on M5 is 0.024 um by 0.084 um on an M5
track (x = 0.012 + 0.048k um). Every signal pin touches the die edge, and
every pin but the clocks has a buffer of its own inside the block. The
neighbours are the PSSCH demapper (LLRs, adjacent) and the PSCCH decoder
(descriptors, across the modem) on the west, the L1 controller on the east
and the AXI4-Lite control bus on the north.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Domain
   * - ``core_clk``
     - 904.22 ps (1105.92 MHz)
     - 27.13 ps, 8 ps
     - All logic except ``scid_csr``
   * - ``axi_clk``
     - 1808.44 ps (552.96 MHz)
     - 54.26 ps, 8 ps
     - ``scid_csr`` and the AXI4-Lite port

Both clocks come from the chip's clock divider. ``axi_clk`` is the
divide-by-two of ``core_clk``, and its rising edges must coincide with
every second rising edge of ``core_clk``. The crossings between the two
domains are timed as single-cycle paths with no synchronizer, so any
difference between the arrivals at the two clock pins adds to the skew of
every crossing. Balance the chip's trees to the two pins against each other
as well as against the neighbours. Inside the block the mean insertion
delays of the two trees are held within 10 ps of each other.

``scripts/clock_skew.tcl`` measures the insertion delay of every register
and macro clock pin from its clock port, at SS without derates, on the
extracted parasitics of the final layout. Skew is the spread of those
delays within one clock. The figures table gives both for each clock,
with the mean.

To balance the block with its neighbours, treat each clock pin as one sink
whose insertion delay is the block's mean, and leave the spread to the
block. The port budgets count from the mean clock arrival at the block's
registers, so a neighbour's register whose clock arrives at the block's
clock pin arrival plus that mean sees the budgets exactly as the block was
timed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``, in and out
     - Load
   * - ``llr_*``
     - ``core_clk``
     - 362 ps
     - 4 fF
   * - ``desc_*``
     - ``core_clk``
     - 452 ps
     - 8 fF
   * - ``res_*``
     - ``core_clk``
     - 407 ps
     - 8 fF
   * - ``axil_*``, ``axi_rst_n``
     - ``axi_clk``
     - 904 ps
     - 8 fF
   * - ``core_rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 452 ps
     - 8 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 452 ps
     - 8 fF

A budget is the time that the chip may take outside the block, counted
from the mean clock arrival at the block's registers. Every input is timed
as driven by ``BUFx2_ASAP7_75t_L``. The smallest external delay is 0 on
every port, so an input must not change before the mean clock arrival, and
the path from an output to a chip register must meet that register's hold
time by itself. In the ``shift`` mode every data port has 3 ns on the same
clock as in ``func``. The SDC views hold these budgets resolved against the
block's own trees.

The block keeps no hold margin of its own beyond 1 ps, the gap between
the flow's timing and the sign-off's. The 8 ps of hold uncertainty that
the constraints hold on both clocks is the allowance for what the chip's
flat timing adds to the block's hold paths, such as extraction across the
block's edge. The figures table gives the hold slack that the sign-off
read at FF. Setup keeps at least 45 ps at SS for crosstalk, which neither
the block's flow nor its sign-off times, so your crosstalk analysis of the
block's paths may take up to that much.

Resets
------

Each domain has a synchronous active-low reset, ``core_rst_n`` on
``core_clk`` and ``axi_rst_n`` on ``axi_clk``, which the chip's reset
controller releases in step with that clock. Either may last a single
cycle of its clock. A port stops accepting at the first edge that samples
its domain's reset, and a transfer at that edge belongs to the traffic that
the reset discards (specification, section Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``core_rst_n``
     - Discards every job in flight, every tracker entry and every queued
       descriptor, and returns the core registers (``CTRL``, ``RV_SEQ``,
       ``SLOT_LEN`` and the counters) to their defaults. ``llr_ready``,
       ``desc_ready`` and ``res_valid`` go low, so a result that is waiting
       on the port is dropped. An AXI access to a core register or to the
       soft-buffer window completes with SLVERR and read data 0, while
       ``ID`` and ``SB_ENTRY`` still answer.
   * - ``axi_rst_n``
     - Resets the AXI4-Lite port and ``SB_ENTRY``, and cancels a window read
       that is waiting in the core. Decoding goes on unchanged, because the
       registers that the core reads are kept in the core domain.

The descriptor and LLR streams are paired only by their order. Whenever the
chip asserts ``core_rst_n``, it must therefore restart both producers, the
PSCCH decoder and the PSSCH demapper, at a codeword boundary, so that the
first descriptor after the reset and the first LLR beat after it belong to
the same codeword. The four-state check of the netlist holds both resets
for 16 ``core_clk`` cycles, and a shorter reset has not been checked.

Scan
----

The block has full scan. Every flip-flop is a scan flip-flop (``SDFH``)
with a synchronous reset, on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``core_clk`` flip-flops, cut into
equal lengths from a walk over the placement, and chain 15 holds the
``axi_clk`` flip-flops. The figures table gives the lengths. ``SDFH`` has
a QN output only, so a chain of odd length inverts.

In the ``shift`` mode ``scan_en`` is high, both clock ports carry the
100 MHz tester clock, and every data port has a budget of 3 ns. The clock
gates take ``scan_en`` as their test enable, so every gated clock runs
while it is high. The SRAM chip enables are held low while ``scan_en`` is
high, so the macros are neither read nor written during shift and sit on
no chain.

In functional mode you must hold ``scan_en`` low. The functional
constraints set it to 0 by case analysis, so its paths are timed only in
the ``shift`` mode, at 100 MHz. The ``scan_in`` ports then have no effect,
and each ``scan_out`` follows the last flip-flop of its chain.

Power
-----

``VDD`` and ``VSS`` are pins on M9, drawn as the block's own M9 straps,
each 1.6 um wide and running north to south from y = 2.151 um to
168.624 um (``VDD``) or 168.489 um (``VSS``). The 12 ``VDD`` straps are
centred at x = 6.48 + 20.48k um (k = 0 to 11), and the 11 ``VSS`` straps
at x = 16.72 + 20.48k um (k = 0 to 10). You connect the chip's grid to
these straps. Below them the block has its own M8 mesh, M5 straps and M1
and M2 rails, which the physical design guide describes in its section on
the power grid.

The power and the static IR drop in the figures table are the sign-off's
analysis, on the activity of the testbench's sustained workload at TT,
with the M9 pins as ideal supplies. The worst points of the drop lie at
the two staging memories, near the middle of the die. Both rest on the
specification's SRAM power figures of 5 mW for each ``fakeram_256x64``,
8 mW for each ``fakeram7_64x256`` and 3 mW for each ``fakeram7_128x64``
(70 mW for the 13 macros) and on the typical-only SRAM views, not on a
power model of the macros, so they are estimates. The drops of the levels
add, so the chip's grid down to the block's M9 pins may use only what the
block leaves of the chip's limit. The figures table gives that remainder
for a limit of 3% per rail.

When the block is idle, no macro is selected and no gated clock runs, from
the release of ``core_rst_n`` and from 2 ``core_clk`` cycles after the
last result is taken with no descriptor, LLR beat or AXI access in flight
(specification, section Idle state and clock gating). Only the ungated
flip-flops and the clock trees then toggle, so you can budget the block's
idle power without the macros. The testbench checks the macros' part of
this rule in every build and the clock gates' part on the RTL with the
project's own gate models. No idle power figure was run.

Reserved tracks
---------------

M6 is routed horizontally and M7 vertically, both at a pitch of 0.064 um.
The ``TRACKS`` statements of the block's DEF give 2,666 M6 tracks from
y = 0.016 um and 3,733 M7 tracks from x = 0.016 um. A track is reserved when its index from the first
one is a multiple of four, so the reserved tracks lie 0.256 um apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserved centrelines
     - Tracks
   * - M6
     - Horizontal
     - y = 0.016 + 0.256k um, k = 0 to 666 (the last at 170.512 um)
     - 667
   * - M7
     - Vertical
     - x = 0.016 + 0.256k um, k = 0 to 933 (the last at 238.864 um)
     - 934

Each reserved track carries a routing obstruction one wire wide (0.032 um)
across the whole die. No signal, clock or supply metal of the block comes
within 0.048 um of its centreline, which is half the wire width plus the
layer's spacing, so a minimum-width bus wire on it meets the spacing rule.

Your tracks line up with the block's when the chip's M6 and M7 tracks start
0.016 um from the chip's origin, as the platform's do, and the block's
origin lies on a multiple of 0.064 um in both axes. With an origin on a
multiple of 0.256 um, the chip tracks whose index is a multiple of four are
the block's reserved ones. Neither side of the die is a whole number of
pitches (3,732.75 and 2,666.25), so a mirrored or rotated block puts its
tracks off that grid. Derive them again from the die size before you use
any orientation other than R0.

Hand-off views
--------------

``make views`` writes the views under ``build/flow/views/`` from the final
database. The figures table names the run and commit of the views that
exist.

The strips of the abstract between the corridors carry ``DESIGNRULEWIDTH
0.032``, so your router keeps only the minimum spacing to them and can use
every reserved track across the block. The corridors are fixed in the
abstract, so you must place the block with its origin on the grid that
`Reserved tracks`_ gives.

Each timing model is written with the block's on-chip variation derates
loaded (5% on cells and wires, 10% on the SRAM macros). Its check arcs,
which are the setup and hold times of the inputs and the minimum period and
pulse width of the clock pins, hold the block's derated timing, as its own
sign-off reads it. Its delay arcs, which are the clock-to-output delays and
the clock tree paths, hold the timing without derates. No output is driven
from an SRAM macro without a register between, so no delay arc holds a
macro delay. You apply the chip's cell derates to the block's instance as
to any cell's. They scale the delay arcs and leave the check arcs as
written, so every arc carries the derates once. Never give the instance a
derate of its checks (``-cell_check``), because the block's are already in
them and a factor on a negative setup time moves it the wrong way.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
     - Rests on
   * - GDS
     - ``scid.gds``
     - The final layout merged with the kit's standard-cell GDS, pins on
       datatype 251 and their labels on datatype 2
     - The kit has no GDS of the SRAM masters, so the three macro cells are
       abstract, and a chip DRC or LVS must treat them as black boxes
   * - LEF abstract
     - ``scid.lef``
     - M1 to M5, M8 and M9 blocked, M6 and M7 blocked except in a corridor
       0.096 um wide on each reserved track, pins and M9 supply pins as
       drawn
     - Final database
   * - Timing models
     - ``scid_SS.lib``, ``scid_TT.lib``, ``scid_FF.lib``
     - Port arcs at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own
     - The functional constraints with their derates and without
       ``set_driving_cell``, and the typical-only SRAM views, so every arc
       through a macro is an estimate
   * - Netlist
     - ``scid.v``
     - Final netlist without fill and tap cells
     - Final database
   * - Parasitics
     - ``scid_SS.spef``, ``scid_TT.spef``, ``scid_FF.spef``
     - One extraction, written once for each corner, because the kit has
       one set of extraction rules
     - Final database
   * - Constraints
     - ``scid_func.sdc``, ``scid_shift.sdc``
     - Each mode's constraints as read on the final layout, with the port
       budgets resolved against its clock trees
     - The SS parasitics

This layout
-----------

The layout is built from the sources, which hold the flush, the
length-error pass and the tracker that applies the slot ticks waiting
through a decision all together (the specification's section Reservation
tracker), and it keeps the outline, pins, pin order, macro
places, power grid and reserved tracks of the earlier layouts, so the
chip's floorplan and its routing over the block stay as they are. Every
cell placement and wire is new, so you must take all the views together.
The scan chains are cut again from the new placement, and the scan-shift
patterns of the chip's test program must be generated from the new
netlist (`Figures of the final layout`_ gives the chain lengths).

Firmware
~~~~~~~~

Your firmware must know three things about ``CTRL``:

- Every ``CTRL`` write with byte 0 strobed writes bits 0, 1 and 2. Firmware
  that keeps bit 2 (``LENERR_PASS``) set writes 5 (or 4) to set combining,
  and 7 (or 6) to flush. A flush write of 3 or 2 clears bit 2.
- Bit 2 is reset by ``core_rst_n`` only. An AXI reset alone leaves it as
  it was.
- While bit 2 is clear, a result whose codeword has a length error has
  ``pass`` clear and counts in ``CRC_FAIL``. ``ERRORS`` bits 15:0 count
  every length error either way.

Metal revision
~~~~~~~~~~~~~~

Software reads ``METAL_REV`` with a whole-word AXI4-Lite read of address
0x044. The response is OKAY, also while the core is in reset, bits 7:0
give the revision and the other bits read 0. The layout reads 0x01. ``ID``
keeps its value in every revision, so software that tells layouts apart
reads both.

Each bit is driven by its own tie cell in the CSR, and a tie cell of the
other polarity stands beside it with its output open. A change on M1 and
above sets or clears bit i by moving the bit's wire between pin ``L`` of
the low cell and pin ``H`` of the high cell beside it. No cell is added,
removed or moved. The cells are named
``u_csr.u_metal_revision.g_bit[i].u_low`` (``TIELOx1``) and
``u_csr.u_metal_revision.g_bit[i].u_high`` (``TIEHIx1``). Bit 0 is driven
by its ``u_high`` cell and bits 7:1 by their ``u_low`` cells.

.. list-table::
   :header-rows: 1

   * - Bit
     - ``u_low`` at (um)
     - ``u_high`` at (um)
   * - 0
     - 96.606, 126.360
     - 96.768, 126.360
   * - 1
     - 78.408, 122.310
     - 78.678, 122.580
   * - 2
     - 78.246, 122.310
     - 78.570, 122.310
   * - 3
     - 79.272, 122.310
     - 79.974, 122.310
   * - 4
     - 75.492, 121.500
     - 75.816, 121.500
   * - 5
     - 76.410, 122.040
     - 76.572, 122.040
   * - 6
     - 75.654, 121.500
     - 75.978, 121.500
   * - 7
     - 75.060, 121.230
     - 75.762, 121.230

The places are the cells' origins in the final DEF. The RTL gives the value
as a parameter in ``rtl/scid_csr.sv``, which a metal change must update as
well, because the equivalence proofs compare the netlist with it.

Spare cells
~~~~~~~~~~~

The base layers carry islands of spare cells for a later change on the
metal layers alone (the physical design guide, section Spare cells and
metal-only changes). Spare gates have their inputs tied low and their
outputs open, and the spare flip-flops are scan flops in the chains.
Your timer reports 936 drivers without parasitics when it reads the
SPEF: they are the open outputs of the spare gates, which have no net, and
so no wire, until a change uses them.

Open items
----------

The whole sign-off of the final layout passed 28 checks in its recorded
run, among them timing in both modes at SS, TT and FF, DRC, LVS, the power
grid and the static IR drop, and left one check open. The mutant score over
all modules (25 of 30 caught, 26 needed) is the only item in
``signoff/pending``, and Mutant survivors on the RTL (``runs/mutants.rst``)
gives its cause. The block is not signed off while it stays open.

The DRC deck ran on 87 of the die's 432 windows, as the sign-off command
draws them, and the LVS traced the metal and vias to the cells' pins,
because the kit has no LVS deck. Both took the three SRAM masters as black
boxes.

Every timing, power and IR figure that involves a macro rests on the
typical-only SRAM views and the specification's SRAM power figures, and is
an estimate.

Figures of the final layout
---------------------------

The final layout was built from a clean checkout of commit c3b84de
(``LIST_SIZE`` = 6, 13 macros) with ``make signoff-record``, which also ran
the project's own checks, the views read-back, the abstract route and the
whole sign-off on it. The recorded whole sign-off
(``runs/signoff_record.rst``, section Release 1.6) is the run record of
every figure below that names no other. The pins are release 1.1's,
placed from ``flow/pins.tcl``, and the positions give the centre of each
pin.

.. list-table::
   :header-rows: 1
   :widths: 24 40 24 12

   * - Figure
     - Value
     - Run record
     - Commit
   * - Die
     - 238.896 um x 170.640 um (aspect 1.400), core 234.576 um x
       166.320 um, 55.97% starting utilization
     - Recorded whole sign-off, own checks
     - c3b84de
   * - Cells
     - 70,074 synthesized, 80,334 after layout without fill and tap cells
       (79,164 of the function, 1,014 spare cells and 156 spare ties), 13
       macros
     - As above
     - c3b84de
   * - Pins, west edge
     - y = 49.164 to 105.420 um (``llr_*`` at 51.756 to 61.644 um)
     - Final DEF of release 1.1, kept
     - 71856b4
   * - Pins, east edge
     - y = 99.948 to 141.612 um
     - As above
     - 71856b4
   * - Pins, north edge
     - x = 72.588 to 166.284 um
     - As above
     - 71856b4
   * - Pins, south edge
     - x = 96.012 to 224.652 um, ``axi_clk`` at 230.796 um and ``core_clk``
       at 230.892 um
     - As above
     - 71856b4
   * - ``core_clk`` insertion delay and skew, SS
     - 252.8 to 295.5 ps over 17,601 pins, mean 275.0 ps, skew 42.7 ps
     - Recorded whole sign-off, own checks, with the range from the log of
       the clock check
     - c3b84de
   * - ``axi_clk`` insertion delay and skew, SS
     - 264.3 to 267.3 ps over 129 pins, mean 265.5 ps, skew 3.0 ps
     - As above
     - c3b84de
   * - Offset of the mean insertion delays
     - 9.5 ps
     - As above
     - c3b84de
   * - Worst slack, sign-off
     - Setup +73.3 ps (``func``, SS), hold +3.4 ps (FF), both modes at
       SS, TT and FF
     - Recorded whole sign-off
     - c3b84de
   * - Worst slack, flow's final report and route check
     - Setup +65.5 ps (``func``, SS), hold +2.2 ps (both modes, FF), on
       the flow's own extraction, with 0 router violations
     - Recorded whole sign-off, flow and route check
     - c3b84de
   * - Scan chains
     - Chains 0 to 7 of 1,173 flip-flops (inverting), 8 to 14 of 1,172,
       chain 15 of 129 (inverting), 17,717 in all with the 78 spare
       flip-flops, none failing the shift
     - Recorded whole sign-off, own checks
     - c3b84de
   * - DFM figures
     - 0.000 um on reserved tracks, 0 padding violations, 0.000 um of
       clock trunk wire off M6 and M7
     - Recorded whole sign-off, own checks, and the DFM note
     - c3b84de
   * - Power, TT
     - 129.2 mW on the sustained workload (estimate), 110.6 mW of it in the
       13 macros, which is the specification's 70 mW plus 40.6 mW that the
       macros' typical Liberty views state, and 1.89 mW of leakage
     - Recorded whole sign-off
     - c3b84de
   * - Static IR drop
     - 1.42% (9.92 mV) on ``VDD`` at staging memory 1 and 1.44% (10.1 mV)
       on ``VSS`` at staging memory 0 (estimate)
     - Recorded whole sign-off
     - c3b84de
   * - Left for the chip's grid at a limit of 3%
     - 1.58% (11.1 mV) on ``VDD`` and 1.56% (10.9 mV) on ``VSS``, at
       0.7 V
     - Derived from the row above
     - c3b84de
   * - Hand-off views
     - Every view listed under `Hand-off views`_, read back in fresh
       sessions, with the timing models, derated as a chip derates a
       cell, within 0.6 ps of the block timed with its derates at every
       sampled port and corner
     - Recorded whole sign-off, views read-back (``make views-readback``)
     - c3b84de
   * - Reserved tracks over the abstract
     - 667 of 667 M6 and 934 of 934 M7 reserved tracks free and no other,
       three chip nets routed across with 0 violations
     - Recorded whole sign-off, abstract route (``make abstract-route``)
     - c3b84de
