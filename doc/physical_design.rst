Marmolada-SCID physical design
==============================

``scid`` is laid out flat on ASAP7, with the standard cells of the LVT and
SLVT flavours and the SRAM macros of the kit. The flow follows the data
flow of the block: LLRs and descriptors enter at the west edge, the front
end and its soft buffers fill the west part of the die, and the decoder
with its staging and path memories fills the east part, next to the result
port. This document tells you how the floorplan, the power grid and the
constraints are derived, and how to run and check the flow.

Running the flow
----------------

You run the flow from the repository root with make. Every stage writes a
database and a DEF under ``build/flow/``, and its log under
``build/flow/logs/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Output
   * - ``synth``
     - Synthesis at the slow corner with the functional constraints
     - ``synth/scid.v``
   * - ``floorplan``
     - Die, rows, tracks, macros, pin channels, taps and pins
     - ``floorplan.odb``, ``floorplan.def``
   * - ``scan``
     - Scan flip-flop swap and clock gate test enables
     - ``scan.odb``, ``scan.def``
   * - ``power``
     - Power grid and reserved tracks
     - ``power.odb``, ``power.def``
   * - ``place``
     - Placement, spare-cell islands, port buffers, repair and timing
       report
     - ``placed.odb``, ``placed.def``
   * - ``stitch``
     - Scan chains by place, port buffers and the ``scan_en`` tree
     - ``stitched.odb``, ``stitched.def``, ``stitched.v``
   * - ``tree``
     - Clock trees, macro clock buffers, chains ordered by clock leaf
     - ``tree.odb``, ``tree.def``
   * - ``cts``
     - Constraints on the built trees, repair at SS and FF, global route
     - ``cts.odb``, ``cts.def``, ``cts.v``, ``cts_slow.spef``
   * - ``clock-skew``
     - Insertion delay and skew at SS on the global routes
     - ``logs/clock_skew.log``
   * - ``cts-modes``
     - Slack of each mode at SS and FF after the trees
     - ``logs/cts_func.log``, ``logs/cts_shift.log``
   * - ``scan-sim``
     - Scan shift through all 16 chains of ``cts.v``
     - ``scan_shift/``
   * - ``route``
     - Global routing, repair on the global routes, detailed routing
     - ``routed.odb``, ``routed.def``, ``routed.spef``
   * - ``eco``
     - Timing ECO on the routed database, where anything misses
     - ``eco.odb``, ``eco.def``
   * - ``final``
     - Fill, supply connections, final database, netlist and GDS
     - ``final/scid.odb``, ``final/scid.def``, ``final/scid.v``,
       ``final/scid.gds``
   * - ``views``
     - Hand-off views
     - ``views/``
   * - ``views-readback``
     - Every hand-off view read in a fresh session
     - ``logs/read_views.log``
   * - ``abstract-route``
     - Chip-level route across the LEF abstract
     - ``logs/abstract_route.log``
   * - ``check-route``
     - Route check in both modes
     - ``logs/check_route_func.log``, ``logs/check_route_shift.log``
   * - ``spare-cells``, ``spare-power``
     - Spare islands by kind and distance, and the spares' power at TT
     - ``logs/spare_cells.log``, ``logs/spare_power.log``
   * - ``final-checks``
     - The project's own checks on the final layout and netlist
     - ``logs/``, ``checks/``
   * - ``signoff``
     - Clean rebuild to GDS, then the sign-off command and the own checks
     - ``build/signoff/``
   * - ``picture``
     - Picture of the placed layout
     - ``runs/scid-placed.png``
   * - ``picture-routed``
     - Picture of the final layout
     - ``runs/scid-routed.png``
   * - ``check-floorplan``
     - Floorplan and scan check of the placed design
     - ``logs/check_floorplan.log``
   * - ``early``
     - Early sign-off run on the placed DEF
     - ``build/signoff-early/``

Each stage keeps a stamp with a hash of its inputs: the previous stage's
database, its own script, the flow library, the constraints and the tool
versions. A stage reruns only when that hash changes, so you can edit a
late stage and restart from it, and a file that is touched but unchanged
reruns nothing. ``tools/README.rst`` tells which tool runs each stage. The
flow settings are in ``flow/config.tcl``, grouped by stage.

Outline
-------

The outline is a rectangle 1.4 times wider than tall, sized for 56%
starting utilization. The starting utilization counts the synthesized
cells and the macros over the core, before scan, taps and repair. With a
margin m of 2.16 um (eight rows) between die and core, a cell and macro
area A and a core area C = A / 0.56, the die height H is the root of
(1.4 H - 2m)(H - 2m) = C,
which the floorplan script solves for the core height and then snaps to
two rows (0.54 um), with the width snapped to sites (0.054 um). The
synthesis at RTL freeze (commit 49cc79c, ``LIST_SIZE`` = 6) gave the
following, and the cell area is the share of the core that the starting
utilization leaves after the macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells, macros excluded
     - 70,185
   * - Cell area (LEF)
     - About 10,816 um2
   * - Macro area (8 soft buffers, 3 path and 2 staging memories)
     - 11,008.5 um2
   * - Die
     - 238.896 um x 170.640 um (aspect 1.400)
   * - Core
     - 234.576 um x 166.320 um
   * - Starting utilization
     - 55.94%

The outline is written into ``flow/config.tcl`` as ``die_size`` and no
longer follows the netlist. The final RTL (commit d4519dd) synthesizes to
70,886 cells of 10,899.2 um2, which gives 56.15% on the same outline.

Floorplan
---------

The floorplan script finds the macros by their master names and places them
by rule, so it serves any list size from 4 to 8.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Pin edge
   * - Soft buffers (``fakeram_256x64``), 8
     - Two rows of four along the north and south core edges, from the west
       core edge
     - Facing pairs: the first of each pair east, the second west
   * - Staging memories (``fakeram7_128x64``), 2
     - At the front-end boundary, 40% of the core width from the west edge,
       one beside each half of the west path stack
     - West, onto the boundary
   * - Path memories (``fakeram7_64x256``), one for two paths, 3 at
       ``LIST_SIZE`` = 6
     - Two stacks centred on the core height. The west stack stands east of
       the staging memories and holds the extra macro of an odd count. The
       east stack leaves 8% of the core width for the output logic.
     - West stack east, east stack west, facing across the decoder datapath

ASAP7's fakeram macros have every signal pin on one edge in M4. A macro
that must face east is mirrored (``MY``). The two macros of a soft-buffer
pair stand 10 um apart, which gives each pin edge its own 5 um channel, and
every other pin edge keeps a channel of 5 um. A soft placement blockage
covers each channel, so that global placement leaves it free for the hold
buffers and repairs that are legalized there later. The north row stands
one M4 pitch below the core edge, because the macros snap their pins onto
the M4 tracks. The memories of a path stack stand two M4 pitches (0.096 um)
apart. The lowest pin of a memory lies 0.048 um above its edge, and M4
needs 0.072 um beside the wide obstruction of a memory below, so abutting
memories leave a rule violation at that pin once it is wired. Taps are
placed every 25 um, with a halo of 1 um around the macros.

With the first synthesis the boundary lies at 96.29 um and the datapath
between the path stacks is 39.15 um wide, and with the final netlist at
95.99 um and 38.76 um. After placement the front end
fills 42.7% and the decoder 48.0% of the area beside their macros.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``llr_*``, ``desc_*``
     - West
     - M4
     - Between the soft-buffer rows and their channels
   * - ``res_*``
     - East
     - M4
     - Middle 80% of the core height
   * - ``axil_*``
     - North
     - M5
     - 30% to 70% of the core width
   * - ``core_rst_n``, ``axi_rst_n``, ``scan_*``
     - South
     - M5
     - From the front-end boundary to 12 um from the east core edge
   * - ``core_clk``, ``axi_clk``
     - South
     - M5
     - The last 6 um before the east core edge

The pin placer orders the pins within each span for wire length.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - Rails on the cell rows
     - 0.018 um
     - 0.54 um
   * - M5
     - Vertical straps, also over the macros
     - 0.12 um
     - 5.12 um, VSS 0.256 um beside VDD
   * - M6, M7
     - Single-cut via stacks between M5 and M8 only, seven to each crossing
     -
     -
   * - M8
     - Horizontal mesh
     - 1.6 um
     - 10.24 um, VSS half a pitch beside VDD
   * - M9
     - Vertical mesh and the block's supply pins
     - 1.6 um
     - 20.48 um

The macros' supply pins on M4 join the M5 straps. The via stacks between M5
and M8 must not touch a reserved track, so every M5 strap is centred on an
M7 track two after a reserved one, and every M8 strap on such an M6 track.
The pitches of 5.12 um and 10.24 um are multiples of four tracks (0.256 um),
so every crossing falls between reserved tracks, and a single cut keeps a
stack one track wide.

A 1.6 um M8 strap spans seven free M6 bands, and the grid builder places a
stack on every M6 track across it. The power stage removes each stack that
lies on a reserved track or nearer to it than the layer's spacing, which
leaves one stack in the middle of every band, seven to each crossing. A
stack has one cut on each of V5, V6 and V7. At the sign-off resistances
(11.8, 8.2 and 8.2 ohm a cut) that is 28.2 ohm, and seven stacks in
parallel give 4.0 ohm. The grid builder joins the M7 landings of the split
stacks into one piece, which the removal takes away, so each stack that is
left gets an M7 patch of the layer's minimum area (0.032 um x 0.070 um).

The stack count is set by the macros, because each one draws its current
through the few crossings above it. A staging memory (16.72 um x 21.6 um)
takes 3 mW, or 4.3 mA at 0.7 V, through six crossings. With one stack each,
the most loaded crossing carried 0.87 mA, which is 24.6 mV of the 21 mV
that 3% of 0.7 V allows. The M8 run of about 4 um to the nearest M9 strap
adds about 1.2 mV, and the M5 straps and the memory's M4 pins about
2.6 mV. With seven stacks the sign-off reads 9.92 mV (1.42%) on VDD and
10.1 mV (1.45%) on VSS on the final layout (commit 71856b4), at the two
staging memories, with 129.3 mW at TT on the sustained workload. The drop
is an estimate, because the macros' power rests on the specification's
SRAM figures and their typical-only views. ``runs/ir_drop.rst`` records
the change from one stack to seven.

The grid builder also adds short straps where macros cut rails off, at
positions of its own. The power stage removes their stacks to M8 where they
touch a reserved track or come nearer to it than the layer's spacing, since
their M5 strap still joins the rails, and then checks that both nets are
connected. A stack within the spacing would break the rule against the
track's routing obstruction. M8 and M9 get the resistance of the
extraction rules (8.4e-3 and 8.9e-3), which the platform leaves out.

DFM rules
---------

Both rules are applied by query from the installed kit.

- Padding. Every cell master with five or more signal pins, counted from
  its LEF pins without supplies, gets one site of placement padding on
  each side. This covers the scan flip-flops, the clock gates, full adders
  and the wide AOI and OAI cells (182 masters in the two flavours). Padding
  is a setting of the session, so every stage that places cells sets it.
- Reserved tracks. Every M6 and M7 track whose index from the block's first
  track is a multiple of four carries a routing obstruction one wire wide,
  over the whole die. The obstructions are made after the power grid,
  because the grid builder drops every via stack whose crossing box touches
  an obstruction. Clock trunks route on the three free tracks of each four.

Signal routing uses M2 to M7. Clock trunk nets, from the clock pin to the
last buffer or gate ahead of a leaf group, use M6 and M7 only, and leaf
nets use M2 to M5.

Scan
----

Synthesis maps every register to ``DFFHQNx1`` to ``DFFHQNx3``, whose scan
twins ``SDFHx1`` to ``SDFHx3`` have the same pins plus SE and SI. The scan
stage replaces each flip-flop by its twin under the same name, so that the
register names still match the RTL, joins SE to ``scan_en``, and loops SI
back to the flip-flop's own QN until the chains are stitched after
placement. A register that nothing reads gets a QN net for this. Clock
gates that synthesis inferred have their test enable tied low, and the scan
stage joins it to ``scan_en`` as well.

The stitch stage forms 16 chains after placement. Chain 15 takes the
``axi_clk`` flip-flops, and chains 0 to 14 the ``core_clk`` flip-flops,
cut into equal lengths from a serpentine walk over bands of five rows, so
that they differ by one flip-flop at most. Every scan port has a buffer of
its own at its pin. ``SDFH`` has a QN output only, so a chain of odd length
inverts. The buffers that placement put on ``scan_en`` are replaced by a
tree that splits the loads into quarters by place until a group has 32 or
fewer. After the clock trees, the tree stage orders each chain anew, leaf
net by leaf net from west to east, so that neighbours in a chain share a
clock leaf and need fewer hold buffers. Each chain keeps its flip-flops.

The layout stages after placement free ``scan_en`` and exclude only its
setup paths, so that repairs see the hold checks of the shift mode too.
``scan_en`` switches only in the shift mode, at 100 MHz, which the
sign-off modes time with their own case analysis.

Clock trees
-----------

Both clocks enter at the south-east corner and are built by the tree
builder on the stitched placement. You can change the following settings
in ``flow/config.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``tree_max_skew``
     - 25 ps
     - Routing added up to 18 ps, and 10 ps of the 60 ps cap stay for ECOs
   * - ``tree_max_slew``
     - 60 ps at SS
     - Keeps clock pins under 60 ps at the typical corner
   * - ``tree_root_buffer``
     - ``BUFx12f`` (SLVT)
     - Drives the trunk from the port, where the tree builder's own choice
       put four small buffers on long nets
   * - ``tree_buffers``
     - ``BUFx4f`` to ``BUFx24``, SLVT
     - Left to itself, the tree builder took one LVT family and a deeper
       tree that broke the insertion cap
   * - ``tree_cluster_diameter``
     - 20 um
     - A leaf buffer with sinks 56 um apart gave 116 ps of slew
   * - ``tree_buffer_distance``
     - 80 um
     - Buffers the long trunk from the corner to the AXI registers
   * - ``tree_balance_tolerance``
     - 10 ps
     - Largest difference of the two clocks' mean insertion delays
   * - ``tree_lift_window``, ``tree_lift_delay``, ``tree_lift_rounds``
     - 30 ps, 12 ps, 2
     - A leaf net whose first register comes more than 30 ps before the
       latest gets a delay buffer ahead of its driver, unless its last
       register would then pass the latest

Each macro clock pin gets a buffer of its own in its pin channel before
the tree is built, which makes it a leaf of the register tree, so that no
clock gate drives a macro and the macros are balanced with the flip-flops.
After the tree, buffers at the root of the earlier clock bring the mean
insertion delays of ``core_clk`` and ``axi_clk`` within 10 ps, because
their crossings are single-cycle paths. Trunk and leaf nets keep their
routing layers in the database for the router and later repairs.

The tree builder balances the input pin of a clock gate against the
register pins beside it, as if the gate and the subtree below it took no
time. On the layout of release 1.3 the registers without a gate therefore
arrived 20 ps before the gated ones on average (280.4 ps against 300 to
304 ps at SS after routing), and ``core_clk`` skew reached 59.9 ps. The
tree stage now delays each leaf net whose first register lies more than
30 ps below the latest, with a ``BUFx4f`` halfway along the trunk to the
leaf's driver, in two rounds. A buffer right beside the driver leaves a
trunk net too short to reach M6, and one such net stayed below M6 after
six rounds of rerouting. The run record of release 1.3 gives the three
ways that were tried and their skew.

The tree stage then moves trunk cells so that their via stacks can rise
straight to M6 and M7. The pins of one trunk net must stand at least
``tree_pin_spacing`` (2.0 um) apart, because the router joins closer pins
below M6 whatever layers the net is given. The M6 and M7 landings of every
trunk pin need ``tree_stack_reach`` (0.8 um) of track free of supply
shapes on their own layer, which keeps trunk pins away from the arrays of
M5 to M8 supply stacks. A cell that breaks either rule takes the nearest
free place within 60 sites and 8 rows that keeps both.

After the tree, each scan chain keeps its flip-flops and takes them one
clock gate after the other, west to east, and within a gate one leaf net
after the other. A chain link between two leaf nets of one gate then shares
the clock down to the gate, so the derates of the unshared part cost less
hold slack in the shift mode.

The ``cts`` stage sets ``clock_tree_built``, sources the functional
constraints again, so that port budgets count from the mean clock arrival
on the built trees, and repairs setup and hold with both the slow and fast
libraries loaded. It repairs twice, because hold buffers move other cells.
Timing margins below gives the margins of every stage.
``runs/clock_tree.rst`` and ``runs/hold_buffers.rst`` record the figures.

Timing margins
--------------

The sign-off times the extracted wires by the tables alone, with the 5%
derates and the uncertainties of the constraints and no crosstalk term.
Every stage of the flow times the same way: before routing on estimated
wires, and after routing on the extracted ones, where the flow reads the
sign-off's slack within 0.5 ps. A margin therefore covers a stated gap.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Reason
   * - Setup at sign-off
     - 45 ps
     - 5% of the period, kept as the allowance for crosstalk, which
       neither the flow nor the sign-off times
   * - Setup before routing (``place_setup_margin``,
       ``cts_setup_margin``, ``route_setup_margin``)
     - 60 ps
     - The 45 ps, and 15 ps because single paths lose up to 53 ps from
       the placement estimate to the extracted wires (5% of the ends
       within 250 ps of failing lose over 20 ps)
   * - Setup at the ECO (``eco_setup_margin``)
     - 46 ps
     - The 45 ps, and 1 ps for the gap between the flow's view and the
       sign-off's
   * - Hold before routing (``cts_hold_margin``, ``route_hold_margin``)
     - 0 ps
     - The routed stages repair what the real wires leave
   * - Hold at the ECO (``eco_hold_margin``)
     - 1 ps
     - The gap between the flow's view and the sign-off's. The
       specification's 8 ps of hold uncertainty stands for the few ps by
       which hold may read worse in the chip's flat timing
   * - Tree skew (``tree_max_skew``)
     - 25 ps
     - Routing adds up to 18 ps, and 10 ps of the 60 ps cap stay for ECOs

Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``
(LVT), which every other step leaves out with the other fractional drives.
They give two to three times the delay of a ``BUFx2`` in the same area,
and the macros' 50 ps hold time otherwise takes chains of four to six
buffers on every macro input.

On the final layout (commit 71856b4) the clock check reads these figures
at SS on the extracted parasitics of the views:

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins
     - Insertion delay
     - Mean
     - Skew
   * - ``core_clk``
     - 17,514
     - 268.1 to 308.0 ps
     - 286.6 ps
     - 40.0 ps
   * - ``axi_clk``
     - 129
     - 287.0 to 288.7 ps
     - 287.9 ps
     - 1.7 ps

The mean insertion delays differ by 1.3 ps. Both clocks keep at least
10 ps of skew and 70 ps of insertion delay below the specification's caps
for ECOs. ``make hold-buffers`` counts the hold buffers of the final layout
by cause (``runs/hold_buffers.rst``).

Routing
-------

The ``route`` stage reads the repaired trees at SS and FF and routes on M2
to M7. M1 carries only the cells' own pins and the rails, and M8 and M9
carry only the supply mesh. The clock trunk nets keep the M6 and M7 range
that the tree stage gave them, and the leaf nets keep M2 to M5. The
reserved tracks are routing obstructions from the power stage, so no
router setting is needed for them.

After the detailed route the stage looks for trunk nets with a piece below
M6 longer than a via-stack landing (``route_trunk_landing``, 0.128 um),
which the router leaves where the nearest free M6 track over a pin is
taken. It routes those nets again alone, and in each later round with
every net that has wire within ``route_trunk_reach`` (0.3 um) of their
pieces, up to ``route_trunk_rounds`` (4) rounds. A net still left is
reported (``route: N trunk nets left with wire below M6``) and cleared by
the ECO stage.

Global routing runs first and stops the stage on overflow. Setup and hold
are then repaired on the global routes, with the routes of the changed
nets updated, before detailed routing. Where a call of the detailed router
leaves rule violations, the stage calls it again on its own wires, up to
``route_calls`` times. The database and DEF are saved before extraction,
and the stage then reports slack at both corners on the extracted
parasitics.

As after the trees, ``scan_en`` is left free in the repairs so that the
shift paths get hold repair, and its setup paths are timed only in the
shift mode.

Timing ECO
----------

The ``eco`` stage reads the routed database, extracts it and repairs only
what misses: slew, capacitance and fanout limits, setup below
``eco_setup_margin``, or hold below ``eco_hold_margin``, at either
corner. In each round the cells that kept their master and place
are locked while new and resized cells are legalized. Every net whose pins
changed (a new or removed cell, a resized or moved one, or swapped inputs)
loses its wires and is routed again, and all other wires stay. Rounds end
after ``eco_rounds``, once nothing misses, or once a round gains less than
0.5 ps of setup.

The stage then clears the trunk nets that still have a piece below M6
longer than a landing. Where the M6 track over a clock pin is reserved,
the router can land the trunk on the track just over a landing away on
one side although the track within a landing on the other side is free,
and routing again with the neighbours does not change its choice. Each
such net is routed again with every net within ``eco_trunk_reach``
(0.6 um) of its pieces, and for that round the part of each piece that
lies more than half a landing from the pin's centre is a routing
obstruction on its layer, which is removed after the round. This repeats
up to ``eco_trunk_rounds`` (3) times, and the stage reports what is left
(``eco: N trunk nets left with wire below M6``), which the trunk check of
``make final-checks`` then fails on. When nothing misses and no trunk
needs routing, the routed database is passed on unchanged.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``route_calls``
     - 3
     - A further call of the detailed router goes on from the wires of the
       last one
   * - ``eco_rounds``
     - 3
     - Each round routes its changed nets in detail again
   * - ``eco_max_slew``
     - 304 ps
     - 95% of the library's 320 ps, because the sign-off's extraction
       read a delay cell's output 1.7% slower than the flow on the same
       wires

Fill, final database and GDS
----------------------------

The ``final`` stage fills every free site with ``FILLER`` and
``FILLERxp5`` cells of the neighbouring cells' flavour (LVT or SLVT), keeps
the taps, and joins every supply pin to ``VDD`` or ``VSS``. It stops if a
supply pin is left without a net. Decap cells are not used, because cells
added after routing must not come near the wires. It writes
``final/scid.odb``, ``final/scid.def``, which the sign-off configuration
reads, and ``final/scid.v`` without fillers and taps.

``flow/gds.py`` then streams ``final/scid.gds`` with KLayout from the DEF,
the platform's layer map and the LVT and SLVT cell GDS of the kit. Pins go
to datatype 251 and their labels to datatype 2. The LEF files are given by
their full paths, because the platform's technology file finds them
relative to the DEF's folder and a DEF from elsewhere would lose its vias.
The script stops when a standard cell has no drawing in the cell GDS or a
via layer from V1 to V7 is empty. The three SRAM masters have no GDS in the
kit and stay abstract.

Hand-off views
--------------

``make views`` writes the views under ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - GDS
     - ``scid.gds``
     - Copy of ``final/scid.gds``
   * - LEF abstract
     - ``scid.lef``
     - Final database, every routing layer blocked apart from the pins,
       with the reserved M6 and M7 tracks left open as 0.096 um corridors
       for the chip's buses
   * - Netlist
     - ``scid.v``
     - Copy of ``final/scid.v``
   * - Timing models
     - ``scid_SS.lib``, ``scid_TT.lib``, ``scid_FF.lib``
     - Final database and the functional constraints without
       ``set_driving_cell``, one session per corner
   * - Parasitics
     - ``scid_SS.spef``, ``scid_TT.spef``, ``scid_FF.spef``
     - Extraction of the final database in each corner's session
   * - Constraints
     - ``scid_func.sdc``, ``scid_shift.sdc``
     - Each mode's constraints as read on the final layout, with the port
       budgets resolved against its clock trees

Each timing model is written in a session of its own, because with several
corners loaded the fast model would take the slow clock-to-output. The
model's constraints leave out ``set_driving_cell``, because the model
would count the port driver into every arc. The kit has one set of
extraction rules, so the three SPEF files are the same extraction, written
once per corner for the tools that expect one file each. The written SDC
files need no helper script. The models are written with the derates of
the constraints loaded. The writer takes them into the check arcs and
leaves the clock-to-output and clock tree arcs without them, and the chip
derates those as it does every cell's (the integration notes, section
Hand-off views). The timing models and the SPEF rest on the typical-only
SRAM views, so their figures are estimates.

On the final layout of ca0335a ``make views-readback`` read every view,
and the models, with the derates of the constraints applied as a chip
applies its own, matched the block timed with its derates within 0.6 ps at
every sampled port and corner (Hand-off views read back,
``runs/views.rst``). ``make abstract-route`` found all 667 M6 and 934 M7
reserved tracks free over the abstract and no other, and routed three chip
nets across it with no violation (LEF abstract across the reserved tracks,
``runs/abstract.rst``).

Constraints
-----------

The constraints are in ``constraints/func.sdc`` and
``constraints/shift.sdc``, in ps and fF, arranged by clock and by port
group. Port budgets count from the mean clock arrival at the registers
through the sign-off command's helper, and every input is driven by
``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Uncertainty, setup and hold
     - scan_en
   * - ``func``
     - ``core_clk`` 904.22 ps, ``axi_clk`` 1808.44 ps with aligned rising
       edges
     - 27.13 ps and 54.26 ps, 8 ps
     - 0 by case analysis
   * - ``shift``
     - Both 10 ns
     - 300 ps, 8 ps
     - 1 by case analysis

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock in ``func``
     - Budget in ``func``
     - Load
   * - ``llr_*``
     - ``core_clk``
     - 362 ps
     - 4 fF
   * - ``desc_*``, ``core_rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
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
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``axi_clk``
     - 452 ps
     - 8 fF

In ``shift`` every data port has a budget of 3 ns and a load of 8 fF, on
the same clock as in ``func``. Cells and nets get 5% of early and late
derate, and the SRAM macros 10%, because their views are typical only.
Every figure that rests on the SRAM views is therefore an estimate. The
crossings between the two clocks are timed as single-cycle paths, and the
constraints hold no false or multicycle path.

Checks
------

``make check-floorplan`` holds the placed design and the flow settings to
the floorplan and scan targets: starting utilization within 1.5 points of
56%, aspect 1.4 within 0.01, macro count, orientation and facing pin edges,
a clear 5 um channel under a soft blockage at every pin edge, pin edges and
layers by prefix, clocks at the south-east corner, routing layers within M1
to M7, supply wires only on M1, M2, M5, M8 and M9, every fourth M6 and M7
track reserved, every register a scan flip-flop on ``scan_en``, every clock
gate's test enable on ``scan_en``, and the padding. It prints one line per
target and exits with 1 when any fails.

``make check-floorplan-bad`` runs the same check on
``tests/cases/floorplan_bad.def`` with the settings of
``tests/cases/floorplan_bad_settings.tcl``, a floorplan that misses every
target, and passes only when the check rejects it.

``make check-route`` holds the database after the ECO to the rules that
CI applies to a routed block, once in each mode at SS and FF. It fails
when:

- a macro is not fixed, lies outside the core or off the manufacturing
  grid, is turned by 90 degrees, or overlaps another macro;
- a supply pin is on no net of its kind, or ``check_power_grid`` finds a
  supply net in pieces;
- a signal net with two or more pins has no wire;
- the router's rule check finds a violation;
- a constraint matches nothing, or ``check_setup`` finds an unconstrained
  endpoint, an unclocked register, a loop or a generated clock without
  its master;
- setup or hold slack at SS or FF is negative and ``signoff/pending``
  lists no row that covers the sign-off item it would fail, such as
  ``scid:slack:setup/func/SS``.

``make check-route-bad`` runs the check on
``tests/cases/check_route_bad.def`` with
``tests/cases/check_route_bad.sdc``, a small layout that breaks each of
these rules, and passes only when the check rejects it on at least nine
counts.

``make final-checks`` runs the project's own checks of ``scripts/`` on the
final layout and netlist: wire on reserved tracks, padding, trunk wire
off M6 and M7, clock insertion delay and skew on the SS parasitics of the
views, the SLVT share, the outline, the four-state run after reset and the
scan shift. Every check runs, and the target fails if any failed.

``make signoff`` removes ``build/flow``, builds every stage again to the
GDS and the views, the ECO included, and then runs ``make check-route``,
``make final-checks`` and ``signoff run signoff/scid.toml --out
build/signoff``. All three run whatever fails first, and the target fails
if any of them failed. The sign-off run takes about half an hour and up to
36 GB, so you start it only when no other large job runs on the machine.

Spare cells and metal-only changes
----------------------------------

The base layers carry spare cells, so that a later change can be made on M1
and above alone. The placement stage runs
``flow/spares.tcl`` right after global placement, when the logic has its
place. ``scripts/spare_sites.py`` then picks island sites on a 4 um grid
outside the macros, greedily, until every cell of the function lies within
32 um (x plus y) of a site, and drops a site whose cells the others reach.
The 8 um left to the 40 um that a metal change is wired over covers the
moves of legalization and repair. The islands follow the logic (front end
in the west, decoder in the centre and east, output unit in the north-east,
control and CSR in the north) and none stands over a macro.

Each island holds the same 26 spares. The mix follows the 358 cells that
the flush ECO of release 1.2 added: 81 inverters, 18 buffers, 5
flip-flops, and AND-OR and OR-AND gates (``AO32``, ``OA332``, ``AND3`` to
``AND5``) for most of the rest, which a metal change builds from NAND, NOR,
AOI and OAI gates and inverters.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per island
   * - ``inv_x1``, ``inv_x3``
     - ``INVx1``, ``INVx3``
     - 4, 1
   * - ``buf_x2``, ``buf_x4``
     - ``BUFx2``, ``BUFx4f``
     - 1, 1
   * - ``hold``
     - ``HB1xp67``
     - 2
   * - ``nand2``, ``nand3``, ``nor2``, ``nor3``
     - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
     - 2, 2, 2, 1
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2, 2, 2, 1
   * - ``xor2``
     - ``XOR2x1``
     - 1
   * - ``flop``
     - ``SDFHx1``
     - 2

All are LVT. Each island ties the inputs of its spares to its own
``TIELOx1`` cells, 16 inputs to a tie cell, and the spare outputs stay
open. Spare gates and ties are set do-not-touch when they are created, so
no later stage resizes, buffers, removes or moves them beyond legalization.
The spare flip-flops are scan flops: their clock pin is on the ungated
``core_clk``, their scan enable on ``scan_en`` and their data input tied
low, and the stitching puts them into the chains like any other flop. They
stay free through the tree stage, because the tree builder stops at a kept
register, and the timing stage after it keeps them. The tree stage's
removal of unloaded buffers leaves kept cells alone. The DFM padding
applies to the spares with five or more signal pins (``AOI22``, ``OAI22``
and the flip-flops) as to any other cell.

The two tie cells of each ``METAL_REV`` bit (``u_low`` and ``u_high`` of
``u_csr.u_metal_revision.g_bit[i]``) are kept through synthesis by name,
and the same script sets the high tie beside the low one and keeps both and
the bit's wire.

``make spare-cells`` counts the spares by kind and island and measures
every cell of the function to the nearest complete island, and ``make
spare-power`` gives their leakage and the spare flops' clock power at TT.
Both run in ``final-checks``.

A metal-only change
~~~~~~~~~~~~~~~~~~~

You make a later change on the final database of the release as make
rebuilds it, with its cells and fill in place, and only the wires and vias
of M1 to M4 and V1 to V3 change. Release 1.4 was made this way on release
1.3 (``runs/release_1_4.rst``), and its patches stay in
``eco/release_1_4/``, which run at commit 6007e5d. The sources stay the release's, and the
change is carried by patches in ``eco/`` as for a functional ECO, with
``ECO_KIND`` = metal (the default). You run the stages with make, each in
``build/eco``:

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``eco-src``, ``eco-synth``
     - Applies ``eco/*.patch`` to a copy of the sources and synthesizes the
       patched RTL with the block's script
   * - ``eco-base``
     - ``scripts/base_fingerprint.py`` compares the rebuilt final DEF with
       the committed fingerprint of the release's base layers
       (``eco/base_layers_1_3.txt``) and stops the change at once, naming
       the 20 um tiles or masters that differ
   * - ``eco-map``
     - ``scripts/spare_map.py`` finds the changed registers, moves each
       changed ``METAL_REV`` bit to its high tie, and writes each changed
       register's new data as a function of its old data net and a few
       base nets. It maps the function onto the island kinds and takes
       the nearest free spares
   * - ``eco-route``
     - ``flow/metal_route.tcl`` applies the edits in a session read from
       the DEF, holds every other net as special wiring, routes the
       changed nets on M2 to M4, and splices their wiring into the base
       DEF with ``scripts/metal_splice.py``
   * - ``eco-final``
     - ``flow/metal_final.tcl`` gives every open output an empty net of its
       own name and writes the final database, netlist and GDS
   * - ``eco-check-route``, ``eco-checks``, ``eco-frozen``, ``eco-equiv``
     - The route check in both modes, the project's own checks, the
       sign-off's frozen check, and the equivalence proofs
   * - ``eco-views``, ``eco-picture``
     - The hand-off views and the layout picture with the used spares and
       the moved revision tie marked

The mapping needs no new cell. A register that the change adds takes a
spare flip-flop, which keeps its clock, scan enable and chain place, so
full scan holds. Its output is the chain net, which the new loads join,
and its output is inverted (``QN``), which the mapping takes into account.
The new data of a changed register is found by a search over small sets
of base nets, first on simulation words and then by the solver: each
failed proof adds its counterexample to the words, until a set is proved.
Where no base net will serve, the search may copy a few gates of the new
netlist's cone. The function is then built from the island kinds as a sum
of products (``NAND2``, ``NAND3`` and ``INVx1``) where no circuit of one or
two gates fits, and the gates go to the island nearest to the pins that
they join, or gate by gate to the nearest island that still has the kind.
The island ties are low ties only, so a gate that needs an input held
high would take an unused inverter whose input stays on its tie; the
change of release 1.4 needed none.

Two rules keep the upper masks as they are. A net whose pins change is
routed again from scratch, so the mapping never uses a net with wires or
vias above M4, and the route stage stops if an edit touches one. The
router moves neighbours and clock trunks in an incremental route, so
every other net is held as special wiring in the session, and the stage
compares every line of the result outside the changed nets with the base
DEF. A gate that the change leaves without a load stays in place with its
inputs as they were.

The change's own configuration is ``signoff/scid_metal.toml``. It includes
the locked ``signoff/scid_metal.limits.toml``, points at the patched copy,
gives ``files.synth`` the netlist synthesized from the patched RTL, and
has a ``[frozen]`` table that starts from the release's final DEF and
keeps ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline``, with M5 to M9 and V4 to V9 as its
``layers``. Its goals allow no cell added, removed, resized or moved.
The spare check of ``eco-checks`` counts the used spares as cells of the
function and reports the reach of the spares left free.

Functional ECO
--------------

A late functional change that cannot be built from spare cells is made on
the final database as an ECO with new cells, so that the released layout
stays as it was everywhere else. The flush of release 1.2 was made this way
on release 1.1, and its run record is ``runs/eco_flush.rst``. Its
configuration and patches stay in the commits of release 1.2. The ECO
targets of ``eco/eco.mk`` are active while ``eco/`` holds patches of the
sources, and its sign-off configuration is named by ``ECO_CONFIG``
(``signoff/scid_eco.toml`` by default). You run the stages after the base
flow with make, each in ``build/eco``:

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
   * - ``eco-src``, ``eco-synth``
     - Applies ``eco/*.patch`` to a copy of the sources and synthesizes the
       patched RTL with the block's script
   * - ``eco-patch``
     - ``scripts/eco_patch.py`` finds the registers whose next state or
       clock gate enable changes, plans the rewired gates, the copied cones
       and the swept cells, and writes the edits as Tcl
   * - ``eco-route``
     - ``flow/eco_cones.tcl`` takes out the fill, applies the edits, places
       the new cells with every other cell locked, and routes only the nets
       whose pins changed
   * - ``eco-repair``
     - ``flow/eco_cones_repair.tcl`` repairs timing on the extracted wires
       with every start cell kept as it is
   * - ``eco-final``, ``eco-views``
     - Fill, final database, netlist, GDS and hand-off views
   * - ``eco-check-route``, ``eco-checks``, ``eco-equiv``
     - Route check in both modes, the project's own checks, and the
       equivalence proofs against the patched RTL
   * - ``eco-picture``
     - Picture of the ECO layout with the added cells in red

The patch copies a cone gate by gate only where the solver cannot prove a
net of the base equal to it, so the number of added cells stays near what
the change itself needs. A register behind a clock gate changes by its
gate's enable, and the patch rewires the gate in place, which it does only
when every register behind that gate takes the same new enable. New cells
take escaped names as the netlist reader gives them, because otherwise the
netlist, the DEF and the extraction name their pins differently. The
placement marks each new cell, and the repair keeps every unmarked cell as
it is.
