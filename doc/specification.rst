Marmolada-SCID specification
============================

Marmolada-SCID decodes the second-stage sidelink control information (SCI-2)
of a C-V2X receiver. It takes descrambled LLRs from the PSSCH demapper,
rebuilds the polar mother code, combines blind retransmissions of one SCI-2
in soft buffers, decodes them with a CRC-aided successive-cancellation list
(SCL) decoder and returns the payload to the L1 controller.

The block is one flat level, ``scid``, with top module ``scid``. It is built
in ASAP7 for 1105.92 MHz in the SS corner (0.63 V, 100 C). Its list size L
is the parameter ``LIST_SIZE`` (4, 6 or 8), which also sets the number of
path macros, one for two paths. The block is built at ``LIST_SIZE`` = 6
with 13 SRAM macros (8 ``fakeram_256x64``, 3 ``fakeram7_64x256`` and 2
``fakeram7_128x64``), where the plan had 8 and 14 macros. Trial syntheses
of the whole RTL at 4, 6 and 8 gave 56,342, 73,243 and 91,530 cells, and 6
comes nearest the target of about 80,000 instances (List size from the
first synthesis, ``runs/list_size.rst``).

The ports and registers are defined in the interface specification, which
you should read with this document. The integration notes tell the chip
team how to place, clock, reset and power the block, and the DFM note gives
its DFM figures.

The coding follows TS 38.212, section 5.3.1 (polar coding, with
``nmax = 10``, ``I_IL = 0`` and ``n_PC = 0``), section 5.4.1 (rate matching,
with ``I_BIL = 0``) and section 5.1 (CRC-24C). Where this document and the
standard differ, this document defines the block.

Data flow
---------

Every codeword follows the same path. Up to two codewords are in flight, one
in the front end and one in the decoder.

1. The descriptor is accepted into a four-deep queue.
2. When the front end is free, the tracker takes the descriptor at the head
   of the queue and decides the job: combine, restart, open an entry, or
   decode alone. The job carries the entry state that its combine needs.
3. The frozen-set unit computes N and K, and builds the job's 1,024-bit
   frozen mask. It runs in parallel with the ingest.
4. The ingest unit de-rate-matches the LLR stream of the job into the free
   staging macro, up to ``llr_last``.
5. The combiner re-encodes the difference between the job's RV field and
   the stored one. It then streams the entry's soft buffer, flips the sign of
   every stored LLR where the difference codeword is 1, adds the staged LLRs
   and writes the sum back to both the soft buffer and the staging macro. A
   first transmission, or a restart, is copied into the soft buffer
   unchanged. Only now does the tracker commit the entry update.
6. The SCL decoder reads the staged LLRs at the root and decodes with L
   paths. It releases the staging macro when the root g step is done.
7. The output unit checks the CRC of every path, selects one and returns the
   result.

Every descriptor gives exactly one result, and results leave in descriptor
order.

Code parameters
---------------

The payload has A bits (2 to 64), and K = A + 24. E is the number of LLRs
that the codeword carries (K to 8,192). The mother code length is
N = 2^n, with n computed as in section 5.3.1:

- n1 = ceil(log2 E) - 1 when E <= (9/8) * 2^(ceil(log2 E) - 1) and
  K/E < 9/16, and n1 = ceil(log2 E) otherwise.
- n2 = ceil(log2 (8K)).
- n = max(min(n1, n2, 10), 5).

A descriptor is illegal when A is 0 or above 64, E is below K or above
8,192, or the RV field does not fit in the payload (``rv_pos + 2 > A``). An
illegal descriptor still takes its codeword from the LLR port, up to
``llr_last``, and drops it. It leaves every entry unchanged, and its result
has the descriptor-error bit set and a zero payload.

Sub-block interleaver
~~~~~~~~~~~~~~~~~~~~~

The mother code is split into 32 sub-blocks of S = N/32 positions. With the
32-entry pattern P of section 5.4.1.1, the interleaved position n holds the
coded bit J(n) = P(floor(n/S)) * S + (n mod S). The inverse maps a coded
position q to n = Pinv(floor(q/S)) * S + (q mod S).

Bit selection
~~~~~~~~~~~~~

The codeword e_0 to e_(E-1) is taken from the interleaved sequence y:

- Repetition, when E >= N: e_k = y_(k mod N).
- Puncturing, when E < N and K/E <= 7/16: e_k = y_(k + N - E).
- Shortening, when E < N and K/E > 7/16: e_k = y_k.

Frozen set
~~~~~~~~~~

The set Q_tmp holds the positions that rate matching removes:

- Puncturing: J(n) for n < N - E, and also the positions below
  ceil(3N/4 - E/2) when E >= 3N/4, or below ceil(9N/16 - E/4) otherwise.
- Shortening: J(n) for n >= E.
- Repetition: none.

The information set holds the K most reliable positions below N that are
not in Q_tmp, in the order of the reliability sequence of Table 5.3.1.2-1.
Every other position is frozen to 0. The K bits c_0 to c_(K-1) (payload,
then CRC) go to the information positions in ascending position order, so
the CRC takes the 24 highest information positions.

CRC
~~~

The CRC is CRC-24C, g(D) = D^24 + D^23 + D^21 + D^20 + D^17 + D^15 + D^13 +
D^12 + D^8 + D^4 + D^2 + D + 1, over a_0 to a_(A-1) with the register
cleared to zero. The 24 parity bits follow the payload, highest power first.
Because the register starts at zero, the CRC is linear in the payload.

LLRs and saturation
-------------------

An LLR is positive when the bit is more likely 0. Input LLRs are 6-bit two's
complement (-32 to +31). Every internal LLR is 8-bit and every sum, every f
and every g result saturates symmetrically to -127 to +127, so the value -128
never appears and a sign flip is exact. The notation sat(x) below means
x clipped to that range.

Rate recovery
-------------

The ingest builds the N channel LLRs L_0 to L_(N-1) of the mother code in
coded order.

- Repetition: L_J(n) = sat of the running sum of every e_k with
  k mod N = n, added in arrival order with saturation after each addition.
- Puncturing: L_J(n) = e_(n - N + E) for n >= N - E, and 0 for the
  punctured positions.
- Shortening: L_J(n) = e_n for n < E, and +127 for the shortened positions.

A codeword ends at the beat with ``llr_last``. When fewer than E LLRs have
arrived by then, the missing ones count as 0. Beats after the E-th LLR and
before ``llr_last`` are dropped, and lanes of the last expected beat beyond
E are ignored. In both error cases the job is decoded alone, leaves its
entry and its soft buffer unchanged, and its result has the length-error bit set.

Reservation tracker
-------------------

The tracker keeps 16 entries. Each entry holds up to two pending
reservations, each an absolute slot (10 bits), a subchannel and a
transmission index, an expiry timer in slots, and the state of its soft
buffer: a valid flag, the stored RV, N, A, E and the combine count.

A descriptor's reservations are its nonzero slot offsets, in field order,
at the absolute slot (slot + offset) mod 1,024. The transmission index
selects the RV from the RV sequence register (default 0, 2, 3, 1).

The tracker decides a legal descriptor as follows.

1. When combining is disabled (register ``CTRL``), the job is decoded alone.
2. A descriptor with the initial-transmission flag set is unmatched,
   whatever reservation it hits, and every entry stays as it is.
3. A descriptor without the flag matches the entries that have a pending
   reservation at its slot and subchannel. When several entries are hit,
   only those whose later reservations (in field order after the hit one)
   are exactly the descriptor's own reservations (as a set of slot and
   subchannel) are kept.
   If exactly one entry is left, it is the match. Otherwise the job is
   decoded alone and every entry stays as it is.
4. A match takes the transmission index of the reservation that it hits,
   the first in field order when both of the entry's reservations are hit.
   It combines when the buffer is valid, N and A equal the buffer's, and E
   equals the buffer's or both values of E are at least N. Any other match
   restarts the buffer with this transmission and counts a restart.
5. An unmatched descriptor opens an entry only when it has the flag set and
   reserves at least one retransmission. It then takes index 0. The entry is
   the lowest-numbered free one. With no free entry, the tracker evicts the
   entry whose next pending reservation is furthest from the descriptor's
   slot, counted forward modulo 1,024, and never one with a reservation in
   that slot. A reservation already past therefore counts as nearly 1,024
   slots ahead, so stale entries go first. Ties go to the lowest entry number. When every entry has a
   reservation in that slot, the job is decoded alone.
6. Any other unmatched descriptor is decoded alone and takes no entry.

The entry update is committed when the combine pass ends, and is dropped
when the codeword has a length error. A committed entry gets the
descriptor's reservations, the k-th of them (k = 0, 1) with index
min(index + 1 + k, 3), and an expiry timer of 32 slots plus its largest
offset. An entry whose job
reserves nothing further is freed. The soft-buffer state takes the job's RV,
N, A and E, and its combine count becomes 1 on a first transmission or
restart, or one more than before (at most 7) on a combine.

A slot tick comes every ``SLOT_LEN`` core_clk cycles. Each tick decrements
every open entry's expiry timer, and an entry whose timer reaches zero is
freed. Ticks skip the entry of the job in the front end, so it does not age
while the job is there. Ticks that come while a decision reads the table wait,
and are applied afterwards all together, in one cycle, to the entries open
then. The restart and eviction counters count at the
commit, so a job with a length error counts in neither.

A job decoded alone, for any reason, has index 0 and the RV at index 0, a
combine count of 1, and no entry in its status. A length error makes the
job decoded alone, whatever the tracker had decided, and clears its pass
bit unless ``CTRL`` bit 2 is set (section Length-error pass). The result of an illegal descriptor has only the
descriptor-error bit in its status, and counts in ``DECODED`` and, because
its pass bit is clear, in ``CRC_FAIL``.

Flush
-----

When the sidelink timing jumps (a new
synchronization reference or a new resource pool), every open entry's
reservations name slots of the old timing. A write to ``CTRL`` with byte 0
strobed and bit 1 (``FLUSH``) set frees all 16 entries while traffic goes
on; jobs in flight, queued descriptors, codewords and results are kept. Bit
0 is written by the same write as before, so the controller writes 3 to
flush with combining enabled and 2 to flush with it disabled. Bit 1 reads 0.

The flush takes effect at the core_clk edge that ends the core's execute
cycle of the write, the edge at which bit 0 of the same write takes effect.
That edge comes before the core answers, so the flush has taken effect
when ``axil_bvalid`` rises.

The flush is a boundary in descriptor order. A descriptor is accepted
before the flush when its handshake on ``desc_valid`` and ``desc_ready``
completes at or before the edge at which the flush takes effect; a
handshake at that same edge counts as before. A job is decided before the
flush when the tracker chose its kind (combine, restart, open, alone) at an
edge before that one; a flush at the edge of the choice counts as before
the choice. Then:

1. Every entry is free after the edge, whatever its timer or reservations.
2. A descriptor accepted before the flush and not decided before it (still
   in the descriptor queue, or in the tracker's load, sizing or table scan,
   or in the cycle of the choice) is decoded alone, as with combining
   disabled: index 0, the RV at index 0, a combine count of 1 and no entry
   in its status, and no entry is opened, matched or changed by it.
3. A job decided before the flush whose entry update is not yet committed
   is decoded as it was decided, and only its entry update is dropped: its
   entry, reservations and soft-buffer state are not written, and it counts
   neither as a restart nor as an eviction. Its combine pass still reads
   and writes its soft buffer, and its result reports the decision (entry,
   index, RV and count) as made. It is not turned into a lone decode,
   because its combine pass may already have started on the soft buffer and
   the result of a decode already under way cannot change its input; the
   update is dropped because the reservations it would write name slots of
   the old timing.
4. A descriptor accepted after the flush is decided against a table in
   which every entry opened before the flush is free.

The outcome therefore depends only on the order of the descriptor's
acceptance, its decision and the flush, not on which entry the table scan
reads when the flush comes. The cases:

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
   * - Four descriptors queued behind a decided job
     - The decided job follows rule 3; the four queued descriptors are
       decoded alone (rule 2), in order, one result each.
   * - Flush on the first or the last cycle of a table scan, or between the
       scan and the choice
     - The descriptor under decision is decoded alone (rule 2); entries
       read by the scan before the flush are not matched or evicted.
   * - Flush while a decided job's commit is pending
     - Rule 3: its entry update is dropped, the entry stays free.
   * - Flush at the edge of a commit
     - The commit is dropped (the job was decided before the flush); the
       entry stays free and no restart or eviction is counted.
   * - Flush at the edge of a slot tick's expiry
     - The entry is freed either way; no other entry is changed by the tick.
   * - Flush with combining disabled
     - Every entry is freed; jobs are decoded alone as before.
   * - Flush during a core reset
     - Answered with SLVERR and no effect, as any core register access;
       the reset frees every entry anyway.
   * - Soft-buffer window after a flush
     - The soft buffers keep their contents: the window returns the last
       data written into the selected buffer, until a later job opens the
       entry and writes it again.
   * - Counters
     - A flush counts neither as an eviction nor as a restart, and changes
       no counter.

Ticks that wait while a decision reads the table find no open entry left
from before the flush.

Metal revision
--------------

``METAL_REV`` gives the metal revision of the layout in bits 7:0. It reads
1 as built (bit 0 from a high tie cell, bits 7:1 from low ones), and a
later change on the metal layers alone can set any of its bits without new
base layers. Each bit is driven by a tie cell of its
own, and a tie cell of the other polarity stands beside it with its output
open, so that such a change only moves the bit's wire from one to the
other. The register is in the AXI domain and answers while the core is in
reset, as ``ID`` does. ``ID`` keeps its value in every revision.

Length-error pass
-----------------

The L1 controller takes a result's payload when ``pass`` is set, and reads
the other status bits only for statistics. A codeword with a length error
(it ended early and the missing LLRs counted as 0, or late and the extra
beats were dropped) can still decode with a zero CRC, and its payload must
not reach the MAC, because the demapper and the descriptor disagree on the
codeword:

1. ``pass`` (result status bit 0) is set when the chosen path's CRC-24C is
   zero and the job has no length error. While ``CTRL`` bit 2
   (``LENERR_PASS``) is set, ``pass`` follows the CRC alone.
2. ``pass`` is decided once, at the core_clk edge at which the output unit
   forms the result: the edge that ends the path scan and loads the result's
   status. Bit 2 counts as it stands at that edge. A result already formed
   keeps its pass while it waits in the output unit's held slot or on the
   port, because a valid result's data may not change before its transfer.
   A result whose scan ends while the port and the held slot are both full
   is formed too, and waits in the output unit with the pass of that edge.
   A write of bit 2 therefore changes the pass of the jobs whose scan ends
   after the write has taken effect, and of no result formed before.
3. A result with ``pass`` clear counts in ``CRC_FAIL``. Its payload, its
   other status bits (the length-error bit among them) and every other
   counter do not depend on bit 2, and the result of an illegal descriptor
   has its pass clear.
4. Bit 2 is a core register bit: RW, reset to 0 by ``core_rst_n`` only, and
   written by a ``CTRL`` write with byte 0 strobed, at the same edge as bits
   0 and 1. An AXI reset alone leaves it as it was. A write without byte 0
   strobed leaves bits 2 to 0 as they were.
5. Every ``CTRL`` write with byte 0 strobed writes bit 2. The flush write of
   section Flush, 3 or 2, therefore clears it, so software that keeps bit 2
   set writes 7 to flush with combining enabled and 6 with it disabled.

.. list-table::
   :header-rows: 1

   * - Case
     - Bit 2 clear
     - Bit 2 set
   * - No length error, CRC zero
     - pass set
     - pass set
   * - Length error (early or late), CRC zero
     - pass clear, counts in ``CRC_FAIL``
     - pass set
   * - CRC not zero
     - pass clear
     - pass clear
   * - Illegal descriptor
     - pass clear
     - pass clear

Combining
---------

For a combine, the difference payload d has d[rv_pos] = r[1] and
d[rv_pos + 1] = r[0], with r = RV_old xor RV_new, and zeros elsewhere. Its
CRC-24C is computed as above, and the K bits (difference payload, then its
CRC) are placed on the job's information positions. The difference codeword
is the polar transform of that vector (x times the n-fold Kronecker power of
[[1, 0], [1, 1]]), so coded bit j is the XOR of the vector's bits at the
positions p with (j and not p) = 0.

For each coded position j below N, the combined LLR is
sat(s_j * B_j + L_j), where B_j is the stored LLR, s_j is -1 where the
difference codeword is 1 and +1 elsewhere, and L_j is the staged LLR. The
sum goes to the soft buffer and to the staging macro. For a first
transmission or a restart, B_j is taken as 0. The RV payload field of the
decoded result is the transmission's own (RV_new).

SCL decoding
------------

Definitions
~~~~~~~~~~~

The decoder walks the code tree of the N channel LLRs depth first, left
child before right. A node of size M at stage log2 M has LLRs a_0 to
a_(M-1), and its children have size M/2:

- left: f(a_i, a_(i+M/2)) = sign * min(abs(a_i), abs(a_(i+M/2))), negative when
  exactly one operand is negative;
- right: g(a_i, a_(i+M/2), b_i) = sat(a_(i+M/2) + a_i) when b_i = 0, and
  sat(a_(i+M/2) - a_i) when b_i = 1, where b is the left child's codeword
  (its partial sums).

A node's codeword is (b_left xor b_right, b_right). A leaf's codeword is its
decided bit u. A node is rate-0 when every leaf below it is frozen.

Paths and metrics
~~~~~~~~~~~~~~~~~

Path metrics are 12-bit unsigned and every addition saturates at 4,095.
The decoder starts with one active path, path 0, with metric 0.

Before the first information bit, every rate-0 node is skipped: its
codeword is zero and no metric changes. After the first information bit,
the LLRs of a rate-0 node are computed by its parent's f or g step and every
active path adds the node's penalty, the sum of abs(a_i) over its negative
LLRs. The penalty is applied in steps of 16 LLRs (a_0 to a_15, then a_16 to
a_31 and so on; a node of 16 LLRs or fewer is one step). After each step,
the smallest active metric is subtracted from every active metric.

At an information leaf with LLR a, each active path p gives two candidates,
c = 2p (bit 0) and c = 2p + 1 (bit 1). The hard decision h is 1 when a is
negative and 0 otherwise, and a candidate's metric is the path's metric,
plus abs(a) when its bit differs from h. The candidates are ranked by metric,
then by candidate number. The first min(L, number of candidates) survive,
and the survivor of rank r becomes path r, with its parent's history and
the new bit. Path 0 then holds the best metric, which is subtracted from
every active metric.

Selection
~~~~~~~~~

After the last leaf, the CRC-24C remainder of every active path's K
information bits is computed. The chosen path is the one with the lowest
metric among those whose remainder is zero, with ties to the lowest path
number, and the CRC check passes. When no path passes, the path with the
lowest metric is chosen, ties to the lowest number, and the CRC check
fails. The payload is the chosen path's first A information bits. The pass
flag of the result is the CRC check, and a length error clears it too
unless ``CTRL`` bit 2 is set (section Length-error pass).

Schedule
~~~~~~~~

Each path has 16 f/g units. Stage outputs of 32 LLRs or more stay in the path
macros, and smaller ones in registers of the path datapath. A step with
macro operands takes three cycles (two reads and a write), and a root step
four, because the staging macro gives eight LLRs a cycle. The selection,
pointer update and crossbar select are pipelined over at most four cycles
per information bit.

Lazy copy works through a pointer table of L paths by 10 stages. A path
reads a stage from the slot that its pointer names and always writes its own
slot. All paths run in lockstep, so no slot is overwritten while another
path still needs it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Organization
   * - ``fakeram_256x64``
     - 8
     - Soft buffers
     - Entry e is in macro e/2 at words 128 (e mod 2) to 128 (e mod 2) + 127,
       with LLRs 8w to 8w + 7 of the entry in word w, LLR 8w + i in bits
       8i + 7 to 8i
   * - ``fakeram7_64x256``
     - L / 2, 3 as built
     - Path LLR memories
     - Macro m holds slots 2m and 2m + 1, 16 LLRs of each in a word
   * - ``fakeram7_128x64``
     - 2
     - Channel-LLR staging, ping-pong
     - One codeword, LLRs 8w to 8w + 7 in word w

Every macro is single-port and sits behind a wrapper. Its outputs are
registered before any logic and its inputs come from flip-flops. Chip
enables are held low while ``scan_en`` is high.

The soft buffers have two clients, the combiner and the AXI read window. The
combiner has priority. A window read of the macro that the combiner is using
waits until the pass ends.

Cycle budget
------------

The figures are for N = 1,024 and K = 88 (A = 64), the worst case, with E at
most 8,192.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Ingest, first N/8 beats, then one beat every two cycles (E = 8,192)
     - 1,920
   * - Combine pass, 128 words, read and write on single-port macros
     - 270
   * - Frozen mask and re-encode, from the tracker decision
     - 460
   * - Decode with rate-0 pruning and penalties
     - 1,700
   * - CRC check, selection and result
     - 40

The sustained interval is the larger of ingest plus combine (2,190 with the
tracker decision) and decode plus output (1,740), against 2,700. The
re-decode latency from the last LLR beat to the result is at most
460 + 270 + 1,700 + 40 = 2,470 cycles when the decoder is free, against
2,800. The frozen mask and re-encode count in full only for a short
codeword, whose ingest hides less of them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - 904.22 ps (1105.92 MHz)
     - 27.13 ps
     - 8 ps
     - All logic except ``scid_csr``
   * - ``axi_clk``
     - 1808.44 ps (552.96 MHz)
     - 54.26 ps
     - 8 ps
     - ``scid_csr`` and the AXI4-Lite port

``axi_clk`` is the chip's divide-by-two of ``core_clk``, with its rising
edges on every second rising edge of ``core_clk``. The crossings between the
two are timed single-cycle paths with no synchronizer. A request from the
AXI side toggles a flip-flop, and the core answers with a toggle of its own,
so neither side depends on the phase of the other.

Each domain has its own synchronous active-low reset, ``core_rst_n`` and
``axi_rst_n``. Each is registered once at its pin, and the domain's logic is
reset from that copy. The valid flip-flops of the domain's ports and
``llr_ready`` are cleared from the pin and from the copy, and
``desc_ready`` and the AXI ready flip-flops from the pin alone, so a port
stops accepting at the first edge that samples the reset and accepts again
at the first edge after the logic leaves reset. A descriptor or LLR beat
taken at the first edge that samples the core reset, and an AXI request
taken at the first edge that samples the AXI reset, belong to the traffic
that the reset discards. Either reset may last a single cycle of its clock.

A core reset alone discards every job in flight, every entry and every
queued descriptor, and returns the core registers to their defaults. The
chip must restart both producers at a codeword boundary whenever it asserts
``core_rst_n``. An AXI reset alone leaves decoding unchanged, because the
registers that the core reads are kept in the core domain. It cancels a
window read that is waiting in the core.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is high and
both clock ports carry the 100 MHz tester clock. Every flip-flop is a scan
flip-flop with a synchronous reset, on 16 chains. Chain 15 holds the
``axi_clk`` flip-flops and chains 0 to 14 the ``core_clk`` flip-flops,
balanced within 5%. Clock gates are integrated cells (``ICGx1`` to
``ICGx5``) whose test enable is ``scan_en``. No clock gate drives a macro
clock pin.

Idle state and clock gating
---------------------------

The block saves power by deselecting its macros and stopping its gated
clocks whenever it has nothing to do. The decoder's registers that load only
in some cycles (the frozen mask, the frozen-node levels, and each path's LLR
stages, partial sums and result) are clocked through integrated clock gates,
112 of them as built. In ``func``, no clock gate passes a clock while its
enable is low, so the test enable of every gate must stay low whenever
``scan_en`` is low.

The block is idle in these cycles:

- from the first ``core_clk`` edge after ``core_rst_n`` is released, until
  the first descriptor, LLR beat or AXI access is offered, because the reset
  ends every job and access;
- from 2 ``core_clk`` cycles after the traffic ends, until it starts again.

The traffic has ended when no descriptor, LLR beat or result is offered,
every accepted descriptor and every codeword ended by ``llr_last`` has had
its result taken, and no AXI access is in flight. An access is in flight
from the cycle its address or data is offered until its response is taken,
and through an AXI reset that cancels it.

While the block is idle, no macro has its chip enable (``ce_in``) high at a
``core_clk`` edge and no clock gate passes a clock. No macro or gate has to
stay active at idle. The slot counter, the tracker's ageing and the event
counters use ungated flip-flops and reach no macro.

The idle time of 2 cycles is the drain of a macro access. The soft-buffer
and staging wrappers register a request and select their macro in the next
cycle, and the path memories are selected in the cycle of the request. Every
request that the ports start ends before the port's own response: the decoder
reads the path memories for the last time before the result is offered, and a
window read returns data that the macro has already delivered. A window read
that an AXI reset cancels leaves the core's state machine at the first edge
that samples the reset, and an AXI reset lasts at least one AXI cycle, so its
last macro access ends before the reset is released.
