List size from the first synthesis
==================================

The list size ``LIST_SIZE`` is the design's sizing parameter, with an
accepted range of 4 to 8. It was set from trial syntheses of the whole RTL
at each value, with the project's synthesis script, the LVT and SLVT
libraries of the SS corner and the functional constraints at 904.22 ps. The
counts are the synthesized cells, macros excluded, before scan and layout.

.. list-table::
   :header-rows: 1

   * - LIST_SIZE
     - Cells
     - Registers
     - Cell and macro area (um2)
     - Distance from 80,000
   * - 4
     - 56,342
     - 14,357
     - 17,851
     - 23,658
   * - 6
     - 73,243
     - 17,461
     - 21,846
     - 6,757
   * - 8
     - 91,530
     - 20,568
     - 26,035
     - 11,530

Each path adds about 8,800 cells, well above the plan's estimate of 5,000
to 6,000, mostly in the path datapath's partial-sum and small-stage
registers. LIST_SIZE = 6 comes nearest the specification's 80,000
instances, so it is the default of ``scid``. The decoder then has three path
macros, and the block 13 SRAM macros in place of the planned 14.

The three syntheses ran from the same sources on one working tree, with
only the parameter's default changed in a scratch copy.
