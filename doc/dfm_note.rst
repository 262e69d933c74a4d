Marmolada-SCID DFM note
=======================

``scid`` is built under three yield rules from the previous modem's
silicon, which only tighten the ASAP7 rules. Clock trunks, from the clock
pin to the last buffer or gate ahead of each leaf group, run on M6 and M7,
and lower layers carry only their via stacks and the leaf nets. Every cell
with five or more signal pins keeps one free site on each side. Every
fourth M6 and M7 track is kept free for the chip's buses, at the positions
that the integration notes give. A script of the project measures each
rule on the routed layout, and each figure must read zero.

Figures
-------

The figures below are those of the final layout of release 1.6, built from
a clean checkout of commit c3b84de (``LIST_SIZE`` = 6) with ``make
signoff-record``, whose own checks (``make final-checks``) printed them.
The run is recorded in ``runs/signoff_record.rst``, section Release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Figure
     - Target
     - Final layout (c3b84de)
   * - Wire on reserved M6 and M7 tracks
     - 0 um
     - 0.000 um, every signal net routed
   * - Padding violations
     - 0
     - 0 of 40,577 padded cells
   * - Clock trunk wire off M6 and M7
     - 0 um
     - 0.000 um in 0 of 492 trunk nets

::

   FIGURE dfm_reserved_track_wire_um 0.000
   FIGURE dfm_padding_violations 0
   PASS: 40577 cells with 5 or more signal pins are placed (some must be)
   FIGURE dfm_trunk_wire_off_m6m7_um 0.000
   PASS: 0.000 um of clock trunk wire off M6 and M7 in 0 of 492 trunk nets (must be 0)

How they are measured
---------------------

``scripts/dfm_reserved_tracks.tcl`` counts the tracks of M6 and M7 from
the first track of the DEF's ``TRACKS`` statement in each layer's routing
direction and takes every fourth as reserved (667 on M6, 934 on M7). Any
signal or clock metal, via enclosures included, that comes within
0.048 um of a reserved centreline (half the wire width plus the spacing)
takes that track. The figure is the length of reserved track so covered,
with overlaps counted once, and an unrouted net fails the check too.
Supply shapes are kept off the tracks by the power stage.

``scripts/dfm_padding.tcl`` pads every cell master with five or more pins
that are not supply pins, clock pins included. These are the scan
flip-flops, the clock gates, the full adders and the wide AOI and OAI cells
(182 masters in the LVT and SLVT flavours), and 40,577 placed cells of the
final layout. Each of them must have one site (0.054 um) free on each side
in every row that it covers. Fill and decap cells may stand in that space,
because they only take what placement left free, but tap cells and logic
cells may not. A padding violation is a padded cell that lacks the space
on a side.

``scripts/dfm_clock_trunk.tcl`` walks each clock network from its port. A
net whose loads are all buffers, inverters or clock gates is a trunk net,
and a net that drives a register or macro clock pin is a leaf net. The
metal of each trunk net below M6 is split per layer into connected
pieces. A piece that spans at most 0.128 um is taken as a via-stack
landing, because a stack that rises in place moves by at most one pitch of
0.064 um on each layer to meet the next grid. Every longer piece counts
with its full centreline length, so a stack that steps aside under a
supply strap counts as trunk wire.

Trunk figure
------------

The trunk figure was the last of the three to reach zero. Most of its wire
lay in jogs on M4 past the M5 supply straps above trunk pins, and later in
short routes between pins of one net that stood side by side. Clock trunk
wire off M6 and M7 (``runs/clock_trunk.rst``) records the three attempts
and their causes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trunk wire off M6 and M7
   * - e53e140, first whole sign-off run
     - 39.3 um in 189 of 558 trunk nets
   * - c622388, denser supply stack grid
     - 35.8 um in 164 of 507 trunk nets
   * - 4d3cb31, attempts 1 and 2 (RTL d4519dd)
     - 10.554 um in 51 of 526 trunk nets
   * - 32585b7, attempt 3
     - 0.000 um in 0 of 526 trunk nets
   * - 71856b4, SLVT tree with a strong root (release 1.1)
     - 0.000 um in 0 of 622 trunk nets
   * - ca0335a, sources of release 1.5, route stage only
     - 0.103 um in 1 of 751 trunk nets
   * - 978c92c, the ECO stage clears the trunks (release 1.5)
     - 0.000 um in 0 of 751 trunk nets
   * - c3b84de, the route stage clears the trunks in two rounds (release
       1.6)
     - 0.000 um in 0 of 492 trunk nets

Attempt 3 keeps the pins of each trunk net 2.0 um apart and the M6 and M7
landings of trunk stacks 0.8 um clear of supply shapes when the trees are
placed. The route stage then routes again every trunk net that still
leaves a piece below M6 longer than a landing. A trial of a lower slew
limit in every stage (``runs/hold_buffers.rst``, section Slew limit)
rebuilt the tree with 922 trunk nets, and one of them kept 0.143 um below
M6 after four rounds, so the check failed that layout, which was not
kept. The first layout of release 1.5 left 0.103 um of one trunk net on
M5 after the route stage's four rounds, where the M6 track over its clock
gate's pin is reserved, and the ECO stage now clears such a net by
blocking the far end of its piece for one round of routing
(``runs/release_1_5.rst``, section Trunk wire below M6).

Status
------

The locked sign-off limits hold no DFM bar, so the sign-off command does
not judge these figures, and ``make final-checks`` fails when any of them
is above zero. All three read zero on the final layout, and none of them
stands in ``signoff/pending``. The ECO stage reports a trunk net that its
rounds of routing do not clear, and the check still fails on it, so a
later layout can bring the trunk figure back above zero.
