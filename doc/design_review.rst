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
