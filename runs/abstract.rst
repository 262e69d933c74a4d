LEF abstract across the reserved tracks
=======================================

The chip routes its RF-control and timing buses over ``scid`` on every
fourth M6 and M7 track. The abstract that ``make views`` wrote blocked M6
and M7 over the whole die (``write_abstract_lef -bloat_occupied_layers``),
so a chip router saw no track across the block. The layout of RTL 49cc79c
with the denser supply stack grid was used for the fix and its test route,
and `Final layout`_ repeats both on the layout of record.

Cause
-----

The abstract command can either block a used layer whole or write its
shapes grown by a bloat factor. Grown shapes would include the block's
routing obstructions on the reserved tracks and could close the gap beside
them, so neither mode leaves the tracks open.

A second cause showed once the tracks were cut out of the obstruction. The
technology LEF has ``USEMINSPACING OBS OFF`` and a spacing table that asks
0.072 um beside metal wider than 0.032 um. A 0.16 um strip between two
corridors therefore keeps a bus wire 0.072 um away, and a corridor of the
wire width plus the layer spacing on both sides (0.096 um) is then too
narrow for any wire.

Fix
---

``flow/abstract.tcl`` still writes the abstract with
``-bloat_occupied_layers`` and then replaces its M6 and M7 obstructions by
strips between corridors. Each corridor is centred on a reserved track and
is 0.096 um wide, which is exactly where the block's own wires stop. The
strips carry ``DESIGNRULEWIDTH 0.032``, so the chip router keeps the
minimum spacing of 0.032 um to them. This is true to the layout only if no
block metal lies inside a corridor and all metal within the wide-metal
reach (0.088 um from the track centre) is of minimum width. The script
checks both on the final database before it writes the file and stops
otherwise:

::

   views: M6, 667 of 2666 tracks reserved, corridors 0.096 um wide
   views: M7, 934 of 3733 tracks reserved, corridors 0.096 um wide
   views: 243091 shapes on M6 and M7, none inside a corridor and none wide beside one

M1 to M5, M8 and M9 stay blocked over the whole block, and the signal pins
(M4 and M5) and the supply pins (M9) are unchanged.

Test route
----------

``make abstract-route`` reads the technology LEF and the abstract in a
fresh session of the router, places the block as a fixed macro 8.64 um
from each edge of a 256.176 um by 187.920 um die and makes the platform's
tracks. 8.64 um is a common multiple of every track pitch of ASAP7, so the
chip's M6 and M7 tracks fall where the block's own tracks were. You must
keep the block on this grid in the chip, because the corridors are fixed in
the abstract. A track counts as free when no obstruction comes nearer to a
wire on it than the spacing that the obstruction's design rule width asks.

Three nets are routed between pins on the die edges: ``cross_m6`` from west
to east on the middle reserved M6 track, ``cross_m7`` from south to north
on the middle reserved M7 track, and ``cross_jog``, whose pins lie between
reserved tracks, so that the router has to find a corridor itself.

::

   PASS: M6 is free over the block on exactly the 667 reserved tracks (667 free, 0 others)
   PASS: M7 is free over the block on exactly the 934 reserved tracks (934 free, 0 others)
   FIGURE abstract_route_violations 0
   FIGURE abstract_route_wiring_faults 0
   abstract_route: cross_m6: 238.896 um of wire over the block, on M6 track 1332 at 93.904 um
   abstract_route: cross_m7: 170.640 um of wire over the block, on M7 track 1868 at 128.208 um
   abstract_route: cross_jog: 238.896 um of wire over the block, on M6 track 1388 at 97.488 um

The positions are in chip coordinates. ``cross_jog`` reaches track 1388
with M5 and M7 jogs beside the block, and no net has metal over the block
apart from its reserved track.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Free M6 tracks
     - Free M7 tracks
     - Test route
   * - M6 and M7 blocked whole (before)
     - 0 of 667
     - 0 of 934
     - All three nets go round the block, 1,281 um of wire, none over it
   * - Strips without a design rule width
     - 0 of 667
     - 0 of 934
     - As before, 1,281 um of wire round the block
   * - Strips with ``DESIGNRULEWIDTH 0.032`` (now)
     - 667 of 667
     - 934 of 934
     - All three nets over the block on reserved tracks, 720 um of wire,
       0 rule violations

The two earlier rows were run with the same script on edited copies of the
abstract. Every net routed without a violation in all three cases, which is
why the script also checks where each net crosses.

Final layout
------------

The final layout, built from a clean checkout of commit ac7e23d (RTL of
d4519dd) with ``make signoff``, wrote its abstract with the same script.
Its check found more shapes beside the corridors and none inside one:

::

   views: M6, 667 of 2666 tracks reserved, corridors 0.096 um wide
   views: M7, 934 of 3733 tracks reserved, corridors 0.096 um wide
   views: 256881 shapes on M6 and M7, none inside a corridor and none wide beside one

``make abstract-route`` on that abstract gave the same result as before,
with exit code 0:

::

   abstract_route: scid is 238.896 um by 170.640 um, with 344 pins and 1611 obstruction shapes
   PASS: M6 is free over the block on exactly the 667 reserved tracks (667 free, 0 others)
   PASS: M7 is free over the block on exactly the 934 reserved tracks (934 free, 0 others)
   PASS: 0 rule violations after detailed routing (must be 0)
   PASS: 0 wiring faults (must be 0)
   abstract_route: cross_m6: 238.896 um of wire over the block, on M6 track 1332 at 93.904 um
   abstract_route: cross_m7: 170.640 um of wire over the block, on M7 track 1868 at 128.208 um
   abstract_route: cross_jog: 238.896 um of wire over the block, on M6 track 1388 at 97.488 um
   abstract_route: passed

.. list-table::
   :header-rows: 1

   * - Layout
     - Shapes on M6 and M7
     - Free reserved tracks, M6 and M7
     - Test route
   * - RTL 49cc79c, denser supply stack grid
     - 243,091
     - 667 and 934
     - Three nets over the block on reserved tracks, 0 violations
   * - Final layout (ac7e23d)
     - 256,881
     - 667 and 934
     - The same tracks, 0 violations

Not checked
-----------

The corridors leave no margin beyond the minimum spacing. The route test
does not reach the block's signal pins, which lie inside the M4 and M5
obstruction as before, and it makes no via at a crossing of an M6 and an
M7 corridor. The abstract has no obstructions on the via layers, so a chip
via there is checked only against the block's metal as the abstract shows
it.

Release 1.1
-----------

``make abstract-route`` on the abstract of release 1.1 (clean clone of
71856b4) found M6 free over the block on exactly the 667 reserved tracks
and M7 on exactly the 934, and routed the three chip nets across it with
0 rule violations and 0 wiring faults, each on reserved tracks only.
