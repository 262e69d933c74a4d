Design review
=============

The architecture plan was reviewed against the requirements before design
work started. Each finding below was shown with a concrete failing case, and
the plan and this project's specification were changed to remove it. The
last column names the testbench run, model test or flow run that covers
the finding. Bench runs are named by their plusargs (``test=combine``),
and model tests by their file under ``tests/model``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A retransmission that reserves nothing further took no entry, so a
       two-transmission TB never combined and a three-transmission TB lost
       its last combine.
     - Blocks the design
     - A matched descriptor always combines and frees its entry afterwards
       when it reserves nothing. Only unmatched descriptors without a
       reservation skip the soft buffers.
     - Bench ``test=combine``, two- and three-transmission chains with the
       combine count checked
   * - R2
     - With the first transmission missed, the second opened an entry at
       index 0 (RV 0) although its RV was 2, and the third combined with the
       wrong difference, which decodes worse than decoding alone.
     - Blocks the design
     - Only a descriptor flagged as an initial transmission opens an entry.
       A match takes the index of the reservation that it hits.
     - Bench ``test=combine``, first transmission dropped, and second dropped
       with the third combined at index 2
   * - R3
     - A retransmission with a different E (PSFCH slot) restarted the entry,
       although for E at least N the information set does not depend on E.
     - Costs a target
     - Combine when N and A match and E is equal or both values are at
       least N. Otherwise restart and count it.
     - Bench ``test=combine``, E changed above N (combines) and below N
       (restarts)
   * - R4
     - An 8-bit LLR of -128 negates to itself, so a sign flip or f(-128,
       -128) gave the wrong sign on the most reliable LLRs.
     - Costs a target
     - Every LLR sum and every f and g result saturates to -127 to +127.
     - Bench ``test=combine`` with LLRs of -32 repeated eight times and a
       flip, and ``tests/model`` saturation test
   * - R5
     - With the table full, the entry nearest to expiry was evicted, which
       could be the one whose retransmission was due in the same slot.
     - Costs a target
     - Evict the entry whose next reservation is furthest away, never one
       due in the current slot. Each job carries the entry state that its
       combine needs.
     - Bench ``test=tracker``, full table with a new TB and a due
       retransmission in one slot, in both orders
   * - R6
     - A ready flip-flop reset from the registered reset was still high at
       the first edge that sampled the reset, so logic entering reset
       accepted a transfer.
     - Blocks the design
     - Each reset is registered at its pin and resets the logic from the
       copy. Port ready and valid flip-flops clear from the pin.
     - Bench ``test=core_reset`` and ``test=axi_reset``, transfers at the
       reset edge and in the first cycle after each reset
   * - R7
     - Descriptors and LLR streams are paired by order, so a core reset in
       mid-stream or an early or late ``llr_last`` shifted every later
       codeword onto the wrong descriptor.
     - Blocks the design
     - Every codeword ends at ``llr_last``, with missing LLRs as 0, extra
       beats dropped and a length-error bit, and its entry is left as it
       was. The chip restarts both producers at a codeword boundary with
       each core reset.
     - Bench ``test=errors`` (early and late ``llr_last``) and
       ``test=core_reset``
   * - R8
     - The 10-bit slot number wraps every 1,024 slots, and a stale entry
       matched an unrelated transmission after the wrap.
     - Minor
     - Entries age on a slot tick from a core_clk prescaler and expire 32
       slots after their last reservation.
     - Bench ``test=tracker``, entry left open past the wrap
   * - R9
     - The RV sequence sat in the AXI domain, so an AXI reset alone changed
       it under live entries.
     - Costs a target
     - Registers that the core reads are kept in the core domain and reset
       by ``core_rst_n`` only.
     - Bench ``test=axi_reset`` with a non-default RV sequence
   * - R10
     - Splitting the die in half put 56,000 decoder cells at 57% local
       density and 24,000 front-end cells at 26%.
     - Costs a target
     - The boundary moves to about 40% of the width, and the staging
       macros go to the decoder side.
     - Placement run in ``runs/first_placement.rst``: front end at 42.7%
       and decoder at 48.0% of the area beside their macros, no overflow
   * - R11
     - Rate-0 subtrees after the first information bit still need their
       frozen-bit penalty, which costs the parent's f or g step, and the
       cycle budget had left it out.
     - Minor
     - The penalty step is part of the decode schedule, estimated at 1,210
       to 1,430 cycles against 1,700.
     - Bench ``test=workload`` and ``test=redecode`` (figures
       ``decode_interval_cycles`` and ``redecode_latency_cycles``)
   * - R12
     - An ICGx1 driving a 25 fF SRAM clock pin gave 159 ps and a 325 ps
       slew, which put the far soft buffer over the insertion limit.
     - Costs a target
     - No clock gate drives a macro clock pin. ICGx1 drives about ten
       flip-flops at most, and larger groups use ICGx2 to ICGx5.
     - Clock-tree runs in ``runs/clock_tree.rst``: each macro clock pin has
       a buffer of its own on the register tree. On the final layout
       (71856b4) the insertion and skew script reads at most 308.0 ps and
       40.0 ps on ``core_clk``

One proposal was not adopted: keeping L = 8 unless synthesis exceeds
110,000 cells. L stays the sizing parameter and is set within its range to
come nearest the specification's 80,000 instances. The trial syntheses at
4, 6 and 8 then gave 56,342, 73,243 and 91,530 cells, so the block is built
at ``LIST_SIZE`` = 6 with 13 SRAM macros (8 ``fakeram_256x64``, 3
``fakeram7_64x256`` and 2 ``fakeram7_128x64``) in place of the planned 8
and 14 (``runs/list_size.rst``).

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A user that did not hear another user's reservation sends an initial
       transmission on the reserved resource. Its slot and subchannel hit
       the other entry, and its LLRs were added to a different payload.
     - Costs a target
     - A descriptor with the initial-transmission flag is unmatched,
       whatever it hits, and the hit entry stays as it was.
     - Bench ``test=tracker``
   * - S2
     - The entry was updated when the descriptor arrived, but a length
       error is known only at ``llr_last``. A later retransmission then
       combined with a buffer that held another user's LLRs, or with the
       wrong stored RV.
     - Costs a target
     - The entry and its buffer state (valid flag, RV, N, A, E, count) are
       committed only when the combine pass ends, and dropped on a length
       error. A match on an invalid buffer restarts it.
     - Bench ``test=errors``, length error on a first and on a later
       transmission followed by a retransmission
   * - S3
     - Between information bits 511 and 751 of N = 1,024, K = 88, the rate-0
       penalties of 239 LLRs with eightfold repetition can raise every
       12-bit metric to 4,095, so the ranking is lost.
     - Costs a target
     - After every 16-LLR penalty step the smallest active metric is
       subtracted. One step adds at most 2,032, so the best path cannot
       saturate.
     - Bench ``test=metric`` and ``tests/model`` metric test
   * - S4
     - Two users that cannot hear each other reserve the same slot and
       subchannel, and one descriptor hits both entries. A one-hot encoder
       or a priority encoder picks a wrong entry.
     - Costs a target
     - Several hits are narrowed to the entries whose remaining
       reservations equal the descriptor's. Unless exactly one is left, the
       job is decoded alone and no entry changes.
     - Bench ``test=tracker``
   * - S5
     - A window read waits in the core while the combiner uses its macro,
       and an AXI reset alone leaves it pending. The next read after the
       reset then receives the old data.
     - Minor
     - An AXI reset cancels the pending core-side read. Its request and
       return flip-flops clear from the registered ``axi_rst_n`` as well.
     - Bench ``test=axi_reset`` with a window read pending
   * - S6
     - The plan lets A be 1, but the 2-bit RV field cannot fit in a 1-bit
       payload, so the combiner's difference vector would fall outside it.
     - Minor
     - A descriptor is illegal when the RV field does not fit
       (``rv_pos + 2 > A``). It is dropped with the descriptor-error bit.
     - Bench ``test=errors``

The flush ECO on release 1.1
----------------------------

The flush of release 1.2 (``CTRL`` bit 1) was reviewed against the
specification, the tracker and register RTL of release 1.1 and the ECO
method. Rows H1 to H11 are the cases of the specification's section Flush
(from release 1.2), each with the deliberate bug that its test catches.
Rows F1 to F5 are the findings of that review. The steps named in the last
column are the progress labels of the bench run ``test=tracker``. In
release 1.2 these ran on the patched copy, with the bugs under
``eco/faults`` and the ECO's own configuration. From release 1.3 the flush
is part of the sources, the bugs are under ``tests/faults`` and listed in
``signoff/scid.toml``, and five more pin single edges (row G3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Four initial transmissions of the old timing wait in the queue
       behind a decided job, and open entries in the freed table.
     - Blocks the change
     - Every queued descriptor is marked by the flush and decoded alone.
       The decided job keeps its decision and loses its entry update.
     - Bench ``test=tracker``, step ``F1 queued``, with a retransmission
       at a queued reservation decoded alone (``flush_queue_unmarked``)
   * - H2
     - The flush lands on the first scan cycle, while entry 0 is fetched
       from the table as it was before the flush.
     - Blocks the change
     - The descriptor under decision is marked by the flush and decoded
       alone, whatever the scan has read.
     - Bench ``test=tracker``, step ``F2 scan 1st`` (``flush_scan_first``)
   * - H3
     - The flush lands on the last scan cycle, after every entry was read,
       and the descriptor matches entry 9.
     - Blocks the change
     - As H2.
     - Bench ``test=tracker``, step ``F2 scan last``
       (``flush_scan_last``)
   * - H4
     - The flush lands between the scan and the choice, on the edge of the
       choice, and a full table would evict.
     - Blocks the change
     - A flush at the edge of the choice counts before it. A flush one edge
       later leaves the decision as made.
     - Bench ``test=tracker``, steps ``F2 choice`` and ``F2 decided``
       (``flush_choice_ignored``, ``flush_after_choice``)
   * - H5
     - A combine decided before the flush commits its old-timing
       reservations after it.
     - Blocks the change
     - The entry update and its counts are dropped. The combine pass and
       the result stay as decided.
     - Bench ``test=tracker``, step ``commit pend`` (``flush_commit_kept``)
   * - H6
     - The flush and the commit of a restart fall on the same edge.
     - Blocks the change
     - The flush wins over the commit. The entry stays free and no restart
       is counted.
     - Bench ``test=tracker``, steps ``commit -1``, ``commit +0`` and
       ``commit +1``, one edge before, at and after the commit
       (``flush_commit_same_edge``)
   * - H7
     - The flush and a slot tick that expires entry 0 fall on the same
       edge, and the tick ages entries 1 and 2.
     - Blocks the change
     - The flush frees every entry whatever the tick does.
     - Bench ``test=tracker``, step ``tick edge`` (``flush_tick_wins``)
   * - H8
     - The flush is written together with combining disabled (``CTRL`` =
       2), and the entries survive until combining is enabled again.
     - Blocks the change
     - Bit 1 frees every entry whatever bit 0 holds.
     - Bench ``test=tracker``, step ``CTRL 2`` (``flush_needs_enable``)
   * - H9
     - A flush is written while the core is in reset.
     - Minor
     - It completes with SLVERR and has no effect, as any core register
       access in reset.
     - Bench ``test=tracker``, step ``core reset``
       (``flush_answered_in_reset``)
   * - H10
     - After a flush the window must still show the selected buffer, and
       the buffer written by a job whose update was dropped.
     - Minor
     - The soft buffers and ``SB_ENTRY`` keep their contents until a later
       job opens the entry.
     - Bench ``test=tracker``, step ``window`` (``flush_clears_window``)
   * - H11
     - A flush is counted as an eviction or a restart, or ``STATUS`` shows
       open entries after it.
     - Minor
     - A flush changes no counter, and ``STATUS`` reads 0 open entries
       after it.
     - Bench ``test=tracker``, step ``flush full`` and the counter and
       ``STATUS`` reads after every step
   * - F1
     - A flush frees every entry, but an initial descriptor of the old
       timing that waits in the queue is decided after it, opens entry 0
       with an old-timing reservation, and a new-timing retransmission then
       combines with an unrelated codeword.
     - Blocks the change
     - The flush is a boundary in descriptor acceptance order. A handshake
       at the edge of the flush counts before it.
     - Bench ``test=tracker``, steps ``F1 queued``, ``F1 same edge`` and
       ``F1 next edge`` (``flush_queue_unmarked``, ``flush_push_wins``)
   * - F2
     - The table scan takes about 20 cycles and the write response about 4,
       so a flush after entry 9 is read would give a match on entry 9, and an
       initial descriptor would open entry 10 where the model opens entry 0.
     - Blocks the change
     - Covered by the boundary of F1, so the outcome does not depend on the
       scan phase. The edge at which the flush takes effect is defined
       against the response.
     - Bench ``test=tracker``, steps ``F2 scan 1st``, ``F2 scan last``,
       ``F2 choice`` and ``F2 decided``, against the model
   * - F3
     - The bench takes twelve runs at most and the block has twelve, and
       the cases and their generator were not in the patch.
     - Costs the change
     - The flush cases go into the run ``test=tracker`` of the patched
       copy. The model, the case generator and the run list are patched in
       ``eco/``.
     - ``signoff run --only design,bench`` on the ECO's configuration
   * - F4
     - Gating the commit changes only load enables, which synthesis turns
       into clock gates, so copying next-state cones alone would leave
       equivalence failing on about a thousand registers, and the final
       database's fill leaves no site for new cells.
     - Blocks the ECO
     - Registers whose clock gate changes are copied too, and the fill is
       removed before placement and added again.
     - ``equiv`` of the ECO netlist against the patched RTL, and the frozen
       check's figures (run record of the ECO)
   * - F5
     - An ECO configuration of another name that includes the block's
       limits fails ``lock``, and goals on figures that the run does not
       make cannot run.
     - Blocks the sign-off
     - ``signoff/scid_flush.limits.toml`` is locked. Goals bound only
       figures of the run, and the project's own scripts measure the rest.
     - ``signoff run --only lock`` on the ECO's configuration, and its
       whole run

The base re-spin of release 1.3
-------------------------------

Release 1.3 folds the flush into the sources, adds the metal revision
register and spare-cell islands, and lays the block out again. The request
was reviewed against the requirements, the locked testbench, the flush
patches and the project's own checks, for cases that fail in ordinary
operation, at mode changes and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A metal revision field inside ``ID`` breaks the first metal change
       that sets it: the testbench reads the list size from ``ID`` bits
       15:0 and stops every run unless it reads 4, 6 or 8, and software
       compares ``ID`` whole. Release 1.3 reads 0, so nothing shows until
       then.
     - Blocks the next change
     - ``ID`` stays as it is. The revision has its own read-only register,
       ``METAL_REV`` at 0x044, in the AXI domain, answering in core reset
       as ``ID`` does.
     - Bench ``test=axi`` (read against the model, and a write answered
       with SLVERR) and ``test=core_reset`` (read in and after reset); the
       fault ``metal_revision_bit``, which sets bit 5, is caught by the
       bench
   * - G2
     - Spare flip-flops kept out of the chains fail the scan-shift check,
       which leaves no scan flop out, a tied clock pin fails the route
       check's unclocked-register check, and a kept flip-flop stops the
       tree builder.
     - Breaks CI and the whole run
     - Spare flip-flops are scan flops in the chains, clocked from ungated
       ``core_clk`` leaves, free during the tree stage and kept after it,
       with their data input tied low.
     - ``scripts/scan_shift.py`` on the final netlist with the spares in
       the chains, and the route check in both modes (run record of
       release 1.3)
   * - G3
     - A simulation-only check of each flush's landing edge has no lawful
       place: the RTL may hold no system task, the bench may not reach
       inside the design, and gate-level runs carry no assertions.
     - Leaves a weakness open
     - Every flush step that aims at an edge has a fault that breaks the
       flush only at that edge, so ``faults`` fails when a step moves off
       its edge. ``faults`` runs in CI.
     - ``make test-faults`` in CI, and one case moved by one edge, seen to
       fail (run record of release 1.3)
   * - G4
     - Applying all of release 1.2's patches to the sources points the
       bench list at ``build/eco/src``, which nothing builds once the flush
       patches leave, so every bench run stops with no commands.
     - Breaks every run
     - Only the RTL, model and case-generator patches and the tracker cases
       are applied. The two design patches are dropped.
     - ``signoff run --only design,bench`` on ``signoff/scid.toml``

The metal-only change of release 1.4
------------------------------------

Release 1.4 clears ``pass`` on a result with a length error unless
``CTRL`` bit 2 is set, and sets ``METAL_REV`` to 1, on the metal layers of
release 1.3 alone. The request was read against the requirements, the
specification, the ECO make targets, the CI script and the sign-off
command's frozen and ECO notes, for cases that fail in ordinary operation,
at resets and mode changes and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The rebuilt start differs from release 1.3's layout by a few cells or
       fill, yet ``record`` (sixteen figures within tolerance) and
       ``frozen`` (the change against its own start) both pass, and the new
       metal masks fit no held wafer.
     - Masks that fit no wafer
     - A fingerprint of release 1.3's base layers (name, master, place,
       orientation, fill) is committed with its generator, and the change
       stops at once when the rebuilt start differs.
     - ``make eco-base`` ahead of the mapping, seen to stop on a DEF with
       one filler moved; the fingerprint's bad-input runs in CI
   * - K2
     - The specification as a patch in ``eco/`` stops ``make eco-src``,
       which copies only the RTL, model, testbench, cases and bench list,
       and the shipped documents would still describe release 1.3.
     - Breaks every ECO target
     - The documents are edited in place and marked from release 1.4.
       Only RTL, model, generator, cases and bench list are patches.
     - ``make eco-src`` in CI
   * - K3
     - Bit 2 ANDed into ``pass`` after the status register changes a result
       that waits on the port, which breaks the rule that a valid result's
       data holds until its transfer.
     - Wrong result at the port
     - ``pass`` is decided once, when the output unit forms the result.
       The bench writes bit 2 while results wait on the port, in the held
       slot and in decode.
     - The ``backpressure`` cases and the fault ``pass_gated_at_port`` in
       ``faults`` on ``signoff/scid_metal.toml``
   * - K4
     - CI runs ``lock``, ``design``, ``bench`` and ``faults`` only on the
       block's configuration, so a patch that no longer applies, or a case
       that no longer catches bit 2 ignored, lands unseen.
     - Lets a broken change land
     - CI runs them on ``signoff/scid_metal.toml`` too.
     - ``make test-eco`` and ``make test-eco-faults`` in ``.ci/run``
   * - K5
     - Bit 2 reset from the combined reset beside it reads 0 after an AXI
       reset alone and clears pass on the next length-error result.
     - Wrong pass after an AXI reset
     - Bit 2 is reset by ``core_rst_n`` only.
     - The ``axi_reset`` cases and the fault ``lenerr_pass_axi_reset`` in
       ``faults`` on ``signoff/scid_metal.toml``
