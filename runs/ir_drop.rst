Static IR drop
==============

The whole sign-off run of the final layout passed the grid and power checks
at 128.8 mW, but failed the IR drop on both rails:

::

   fail drop/VDD: 4.0539 % (at most 3), 28.4 mV at g_staging[0].u_ram.u_ram (104.35, 108.72)
   fail drop/VSS: 4.1296 % (at most 3), 28.9 mV at g_staging[0].u_ram.u_ram (104.35, 108.336)

Cause
-----

The sign-off's segment currents (``ir/VDD.current.csv``) show where the
drop builds up. Every M9 strap is a feed point, and the M8 to M9 via arrays
have 196 cuts, so neither adds a measurable drop. Over the staging memory
at (95.99, 97.92) um, the 4.9 mA that reaches the memory and the cells
beside it comes down through six crossings of M5 and M8 straps, each with
one single-cut stack:

::

   M7,104.8480,106.3840,M8,104.8480,106.3840,8.727e-04
   M7,104.8480,116.6240,M8,104.8480,116.6240,8.642e-04
   M7,109.9680,106.3840,M8,109.9680,106.3840,8.292e-04

A stack has one cut each on V5, V6 and V7, or 28.2 ohm at the sign-off
resistances, so the 0.87 mA of the worst one costs 24.6 mV. The M8 run of
4.1 um from that stack to the M9 strap at 108.88 um carries 1.13 mA, which
is about 1.2 mV. The remaining 2.6 mV lie on the M5 straps, the V4 cuts and
the memory's M4 pins. The stacks therefore carry 87% of the drop. The other
memories read 16 to 28 mV for the same reason, and the worst standard
cells (21.0 mV for VDD, 21.5 mV for VSS) sit beside the staging memory on
the same straps.

Fix
---

The stacks keep their single cuts but are repeated across the M8 strap.
The power stage now asks the grid builder for a stack on every M6 track of
each crossing and removes those on or beside a reserved track, with the
removal that it already made for the builder's repair straps. That leaves
one stack in the middle of each free band, seven to each crossing (10,633
in all, against 1,519), and seven stacks in parallel give 4.0 ohm. The
builder joins the M7 landings of the split stacks into one piece, which the
removal takes away, so each stack that is left gets an M7 patch of the
layer's minimum area. The removal now sorts its places into 1 um buckets,
which keeps the power stage at 20 s with 111,089 removed shapes.

The grid rules are unchanged. M6 and M7 carry only stacks and their
patches, and the power stage still finds no supply shape on a reserved
track. The stacks take 3.9% of the M6 routing resource (797,845 against
830,191 at global routing) and 0.5% of M7.

Runs
----

The flow ran from the power stage of the same netlist with ``make final``
(8 threads), and ``signoff run ... --only power,ir`` read the final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - One stack a crossing
     - Seven stacks a crossing
   * - IR drop, VDD
     - 4.05% (28.4 mV)
     - 1.42% (9.97 mV)
   * - IR drop, VSS
     - 4.13% (28.9 mV)
     - 1.45% (10.2 mV)
   * - Power at TT
     - 128.8 mW
     - 128.9 mW
   * - Router violations after the ECO
     - 0
     - 0
   * - Setup, func, SS (route check)
     - +10.8 ps
     - +12.1 ps
   * - Hold, func, FF (route check)
     - +2.0 ps
     - +5.1 ps
   * - Wire on reserved tracks
     - 0 um
     - 0 um
   * - Trunk wire off M6 and M7
     - 39.3 um in 189 nets
     - 35.8 um in 164 nets

The sign-off reads the following for the new layout:

::

   pass drop/VDD: 1.4249 % (at most 3), 9.97 mV at g_staging[0].u_ram.u_ram (104.35, 108.72)
   pass drop/VSS: 1.453 % (at most 3), 10.2 mV at g_staging[0].u_ram.u_ram (104.35, 108.336)

The worst point is still the staging memory, and its 42 stacks now carry
at most 0.21 mA each (5.9 mV). The worst standard cell reads 6.1 mV on
VDD. The ir check as a whole still fails, because ``signoff/pending`` lists
both drops, and the sign-off asks for such rows to be removed once nothing
fails under them.

Detailed routing ended with no violation after one call, and the ECO took
one round (+2.0 ps setup at SS, +5.1 ps hold at FF in its own report). The
trunk wire off M6 and M7 misses its target in both layouts, by less with
the new grid.

Not checked
-----------

Only the power and IR checks of the sign-off ran on the new layout. Its DRC
and LVS were not run, so the split stacks and the M7 patches are checked
by the router's rule check only. Each stack has the cut sizes, enclosures
and M6 fill of the single stack that passed the sign-off DRC before, and
neighbouring stacks stand 0.256 um apart. Timing rests on the flow's own
extraction and the route check, not on the sign-off's slack check.
