Release 1.5: short resets and derated timing models, on a new layout
=====================================================================

Release 1.5 mends two faults of resets that last one cycle and one fault
of the hand-off timing models, and lays the block out again from its
sources. The sources now carry release 1.4's length-error pass, which
release 1.4 had as patches on release 1.3's metal layers, so one layout
holds every function. This record gives each fault's cause and mend, the
tests that failed before the mend, the trunk wire that the new layout
left below M6 and how the ECO stage clears it, and the whole run.

Faults and mends
----------------

A reset here is synchronous and lasts one cycle of its clock when its pin
is sampled low at exactly one edge. Each reset is registered once at its
pin (``core_reset_n``, ``axi_reset_n`` in ``rtl/scid.sv``), so a reset of
one cycle holds the copy low at the edge after the pin's.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend (ca0335a)
   * - A one-AXI-cycle AXI reset makes the core execute the last AXI access
       again
     - Under either reset the core's answer toggle copied the request
       toggle. The AXI copy of a one-cycle reset is low at two
       ``core_clk`` edges, and the second is the ``axi_clk`` edge at which
       the CSR clears the request toggle, so the core copied the old value.
       After an odd number of core accesses the toggles then differed, and
       the core executed the request registers again, which hold the last
       access of any kind (a flush write freed every entry, a window read
       left the next read answered with stale data 0).
     - Under the AXI reset the answer toggle takes 0, the request toggle's
       reset value, and only under a core reset alone does it copy the
       request toggle (``rtl/scid_core_regs.sv``).
   * - A one-cycle core reset lets a discarded result out and takes an LLR
       beat with no job
     - ``res_valid`` (output unit) and ``llr_ready`` (ingest) were cleared
       from the pin alone. At the edge after a one-cycle reset the pin is
       high and the copy still low, so both reloaded from ``hold_valid``
       and from the ingest's ``taking`` flag, which that edge resets.
     - Both clear from the pin and from the copy, as the AXI valid
       flip-flops already did (``rtl/scid_output.sv``,
       ``rtl/scid_ingest.sv``). Every other port flip-flop was read for
       the same cause: ``axil_bvalid`` and ``axil_rvalid`` clear from
       both; ``desc_ready`` and the AXI ready flip-flops clear from the
       pin alone and are set while the copy is low, so that a port accepts
       at the first edge after its logic leaves reset; ``res_data``,
       ``res_status`` and ``axil_rdata`` have no reset and are qualified
       by their valid.
   * - The timing models leave the on-chip variation out of their input
       checks
     - ``flow/views.tcl`` removed the derates before it wrote the models,
       so the check arcs lacked the block's 5% derates. A chip's cell
       derate does not change a check arc, so the chip timed every input
       with less setup and hold than the block's own sign-off asks.
     - The models are written with the derates loaded (1a850a2). The
       writer then takes them into the check arcs alone, and the chip
       derates the delay arcs once, as any cell's. The read-back compares
       the models with the block timed with its derates and fails a model
       without them (d776406). ``runs/views.rst``, section Derates in the
       models, corrected, gives the figures.

The specification now says that either reset may last a single cycle of
its clock, which port flip-flops clear from the pin and from the copy and
which from the pin alone, and which transfers at a reset's first edge
belong to the discarded traffic (section Clocks, resets and modes).

Tests
-----

The bench keeps its twelve runs. ``core_reset`` and ``axi_reset`` gain
four steps, written from the cases of the faults by the case generator
(801e364, 60bc2e1), and the locked top-level testbench now releases a
core reset at once (a reset of one cycle) and reports an LLR beat that
starts a codeword before its descriptor was taken. Before the mend, on
4602d9d, each new step failed on its own, and the other ten runs passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - First failing line on 4602d9d
   * - One-cycle AXI reset after an odd count of core accesses, the
       retransmission of an open entry then sent
     - ``axi_reset``
     - ``cycle 43945 ERROR result 15 mismatch`` (decoded alone, status
       0003, where 9085 was expected)
   * - One-cycle AXI reset after a lone window read, ``SLOT_LEN`` read in
       the first AXI cycle after it
     - ``axi_reset``
     - ``cycle 38885 ERROR AXI read 00c = 00000000, expected 00003039
       under mask 000fffff``
   * - One-cycle core reset with results on the port, in the held slot
       and in the output unit
     - ``core_reset``
     - ``cycle 36194 ERROR result 23 mismatch`` (t0 at cycle 36192)
   * - One-cycle core reset at about beat 80 of a codeword taken one beat
       a cycle, the next codeword offered at once
     - ``core_reset``
     - ``cycle 25698 ERROR LLR beat of codeword 0 taken before its
       descriptor`` (t0 at cycle 25696)

On the mended RTL all twelve runs pass, with the decode interval
(2,380 cycles) and the re-decode latency (1,932 cycles) unchanged. Three
deliberate bugs put each cause back (``answer_toggle_axi_reset``,
``res_valid_from_pin``, ``llr_ready_from_pin`` in ``tests/faults/``), and
the bench failed with each when it was applied to a scratch copy, with the
first failing lines above. The release 1.4 change's nine bugs now apply to
``rtl/`` directly, so ``faults`` holds 30 bugs.

The steps rest on timings that the bench does not check. The step in the
codeword waits 116 cycles after queueing, measured on the RTL, to put the
reset at about beat 80. The step with held results takes the state at the
reset edge (one result on the port, one held, one in the output unit) from
a probe that was not committed. The read after the one-cycle AXI reset was
seen accepted at the first AXI edge after the release. A change of the
RTL's timing can move a step off its state without a failure of the
bench. For the two core reset steps its deliberate bug is then no longer
caught and ``faults`` fails, as for the flush steps. The read after the
one-cycle AXI reset has no such guard, because the flush step after it
catches ``answer_toggle_axi_reset`` as well, and a drift of that read
would go unseen.

Layout
------

The mends change three units, and the length-error pass of release 1.4
lay in patches of release 1.3's sources. The block is therefore laid out
again from the sources rather than changed on release 1.4's metal layers.
The floorplan, macro places, pins, power grid and clock structure are
made by the same scripts from the same outline, so they come out as
before. The patches, cases, deliberate bugs and fingerprint of release
1.4's change moved to ``eco/release_1_4/``, outside the build and CI, and
run at 6007e5d.

Trunk wire below M6
~~~~~~~~~~~~~~~~~~~

The first layout of the mended sources (ca0335a, ``make final views``,
8 threads) closed timing (setup +74.7 ps at SS, hold +5.4 ps at FF in the
flow's final report) but failed the clock trunk check:

::

   route: 1 trunk nets left with wire below M6 after 4 rounds
   dfm_clock_trunk: trunk wire off M6 and M7: clknet_leaf_16_core_clk M5 0.103 um at (228.672, 33.204)
   FAIL: 0.103 um of clock trunk wire off M6 and M7 in 1 of 751 trunk nets (must be 0)

The net ends on the clock pin of a clock gate in path 5 near the east edge.
The M6 track over the pin (y = 33.296 um) is a reserved one, and the
router landed the trunk on the track at y = 33.232 um, with an M5 piece of
0.132 um down to the pin, just over the landing of 0.128 um that a via
stack may take. The track at y = 33.360 um on the other side, within a
landing, carried ``scan_enable_722``. Four rounds of the route stage and,
in a first trial of the ECO stage, three rounds with every net within
0.6 um routed again left the same piece, so the router chose that track
with the other one free as well.

The ECO stage now routes such a net again with its neighbours and blocks,
for one round, the part of the piece that lies more than half a landing
from the pin's centre (0f0c6aa). On the routed database of ca0335a it
cleared the net in two rounds with 0 router violations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route stage
     - ECO, neighbours only
     - ECO, far end blocked
   * - Trunk nets with wire below M6
     - 1
     - 1 (3 rounds, 21 to 23 nets each)
     - 0 (2 rounds)
   * - Trunk wire off M6 and M7
     - 0.103 um
     - 0.103 um
     - 0.000 um
   * - Setup at SS, hold at FF
     - +74.7 ps, +5.4 ps
     - +74.7 ps, +5.4 ps
     - +74.7 ps, +5.4 ps

Whole run
---------

``make signoff-record`` from a clean clone of 978c92c took 3,485 s and
ended SIGNOFF OPEN with 28 checks passed and only the mutant score open
(``runs/signoff_record.rst``, section Release 1.5, which also gives the
first attempt from bd9cbcf, stopped by the lock check on a changed unit
testbench). The route stage left the trunk net as in the trial, and the
ECO stage cleared it:

::

   route: 1 trunk nets left with wire below M6 after 4 rounds
   eco: round 1, 1 trunk nets with wire below M6, 23 nets routed again
   trunk: 1 far ends of pieces below M6 blocked for one round
   eco: round 2, 1 trunk nets with wire below M6, 20 nets routed again
   trunk: 1 far ends of pieces below M6 blocked for one round
   eco: 0 trunk nets left with wire below M6 after 2 rounds
   FIGURE dfm_trunk_wire_off_m6m7_um 0.000
   read_views: every view was read, and every model figure is within 1.0 ps of the block
   abstract_route: passed
   SIGNOFF OPEN scid (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.4
     - Release 1.5
   * - Setup, ``func`` at SS
     - At least +45 ps
     - +93.6 ps
     - +81.8 ps
   * - Hold, both modes at SS and FF
     - At least 0 ps
     - +4.702 ps (FF), +19.5 ps (SS)
     - +4.274 ps (FF), +22.2 ps (SS)
   * - ``core_clk`` skew and insertion delay, SS
     - At most 50 ps and 370 ps
     - 42.0 ps and 310.0 ps
     - 37.6 ps and 314.2 ps
   * - SLVT share
     - At most 28%
     - 8.75%
     - 5.77%
   * - Hold buffers
     - At most 3,800
     - 3,193
     - 3,316
   * - DFM: reserved-track wire, padding violations, trunk wire off M6/M7
     - 0
     - 0.000 um, 0, 0.000 um
     - 0.000 um, 0, 0.000 um
   * - Static IR drop, per rail
     - At most 3%
     - 1.426% and 1.460%
     - 1.411% and 1.445%
   * - DRC, LVS, router
     - Clean
     - Clean
     - Clean
   * - Equivalence
     - Proved
     - Two steps, the direct proof undecided
     - Final netlist against the RTL (``equiv`` 6 of 6 in the sign-off,
       ``make equiv`` in CI)
   * - Deliberate bugs, coverage
     - Caught, at least 90%
     - 27 of 27, 99.3% and 98.9%
     - 30 of 30, 99.3% and 98.9%
   * - Mutants, all modules and control
     - 26 of 30, 14 of 20
     - 25 of 30 (open), 15 of 20
     - 25 of 30 (open), 15 of 20, the same draw and survivors
   * - Spares, reach of a complete island
     - 800 to 1,600, 40 um
     - 1,000 left in 37 complete islands, 33.9 um
     - 910 in 35 complete islands, 34.6 um
   * - Power at TT, workload
     - Reported
     - 129.20 mW
     - 129.29 mW
   * - Timing models against the block with its derates
     - Within 1.0 ps
     - Not compared with the derates (18 to 21 ps short at SS)
     - Within 0.6 ps at every sampled port and corner

Setup slack fell by 11.8 ps, on a path from the decoder's control to a
path unit. Its start and end registers lie in units that the mends did not
change, and every cell of the block was placed anew, so the new placement
and routing give the difference, and the path keeps 36.8 ps above the
45 ps kept for crosstalk. Hold at FF is on an
AXI input path to ``axil_awready``, 0.4 ps below release 1.4's worst.

``.ci/run`` in a clean clone of 978c92c with an empty ``HOME``, beside
the flow of the recorded run, passed in 1,958 s. The route stage sets its
length: the layout side took 1,955 s, 1,438 s of them for routing to the
route check, because each call of the detailed router took up to 7 minutes, the
calls that route a few trunk nets again included, and this layout took
seven. The tests took 965 s.

``make picture-routed`` in the recorded run's clone drew
``runs/scid-routed.png`` from this layout. The records of earlier runs that
name that file mean the picture at their own commits.

Still open
----------

- The mutant score over all modules, 25 of 30 with 26 needed, stays in
  ``signoff/pending`` with its ``tool:`` reason, unchanged.
- The new steps rest on timings that the bench does not check (section
  Tests), and the read after the one-cycle AXI reset has no deliberate
  bug of its own.
- The four-state check of the netlist holds both resets for 16 cycles, and
  no shorter reset was run on the netlist.
- The timing models were compared with the block at the read-back's
  sampled ports only, and their minimum-period and pulse-width arcs were
  not compared.
- The recorded run ran beside CI, so its time is not that of a run alone.
