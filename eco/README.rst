Flush ECO patches
=================

Release 1.2 adds a flush to the block: an AXI write to ``CTRL`` with byte 0
strobed and bit 1 set frees all 16 tracker entries, with the boundary in
descriptor acceptance order that the specification's section Flush (from
release 1.2) defines. The sources of release 1.1 (``rtl/``, ``tb/``,
``model/``, ``tests/`` and ``design.json``) stay as they are, so that make
still rebuilds the frozen database. The change is carried by the patches in
this folder, which make applies to a copy of those sources.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - What it changes in the copy
   * - ``design.patch``
     - ``design.json`` names the RTL, testbench, cases and model of the copy
   * - ``design_bench.patch``
     - The twelve bench runs read their cases from the copy
   * - ``gen_cases.patch``
     - The case generator: descriptors and their model steps can be split
       around a flush, a flush can be placed on an exact core edge, and the
       run ``test=tracker`` gets the flush steps
   * - ``model.patch``
     - The reference model: ``CTRL`` bit 1 frees every entry, a job decided
       before the flush loses only its entry update, and a descriptor
       accepted before the flush and decided after it is decoded alone
   * - ``rtl.patch``
     - The RTL of the flush in the core registers and the tracker

The patches are unified diffs for ``patch -p1`` at the root of the copy.
``cases/`` holds the generated cases of the runs that the patches change,
which is only ``tracker``.

Building the copy
-----------------

You build the copy with::

    make eco-src

This copies ``rtl``, ``model``, ``tb``, ``tests/gen_cases.py``,
``tests/cases`` and ``design.json`` to ``build/eco/src``, applies every
``eco/*.patch`` in name order, and then copies ``eco/cases`` over the
copy's ``tests/cases``. The copy is rebuilt whenever a patch or a copied
file changes.

The bench runs from the project's root, and the testbench opens
``tests/cases/<test>`` there. Every run in the copy's ``design.json``
therefore reads ``+test=../../build/eco/src/tests/cases/<run>``. The
sign-off names a run after the last part of that path, so the runs keep
their names (``test=tracker``). Note that ``tests/run_bench.sh`` cannot run
the copy as it stands, because it reads the ``design.json`` at its own
root and makes log names from the run entries.

You check the copy with::

    signoff run signoff/scid_flush.toml --only lock,design,bench,coverage --out build/so-eco-tb

Regenerating the cases
----------------------

The patched generator writes every run, and a run that the patches leave
alone comes out byte for byte as in ``tests/cases``, apart from its header
line. Only ``tracker`` is kept here::

    make eco-src
    python3 build/eco/src/tests/gen_cases.py tracker --out eco/cases
    make eco-src

The second ``make eco-src`` puts the new files into the copy. The files
say in their first line that the patched generator wrote them.

The model and the flush
-----------------------

The model is sequential: ``start()`` decides a job and ``finish()`` ingests,
combines, commits and decodes it. A write of ``CTRL`` with bit 1 calls
``flush()``, which frees every entry and marks the job in the front end, if
any, so that its entry update and counts are dropped. The generator tells
the model where each descriptor falls by the order of its calls:

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Calls
   * - Accepted and decided before the flush
     - ``start()``, flush, ``finish()``
   * - Accepted before the flush, decided after it
     - flush, ``start(word, accepted_before_flush=True)``, ``finish()``
   * - Accepted after the flush
     - flush, ``start()``, ``finish()``
   * - Committed before the flush
     - ``start()``, ``finish()``, flush

In the generator, ``offer()`` and ``deliver()`` queue a descriptor and its
codeword on the ports, and ``decide()`` and ``conclude()`` run the model.
``send_with_flush()`` queues a descriptor on the idle block and writes
``CTRL`` so that the flush takes effect a given number of core edges after
the descriptor's handshake, and runs the model in the matching order.

Timing calibration
------------------

The edges below were measured once with a scratch copy of the testbench
that printed the tracker state, the core register write, the commit and
the slot tick on every core edge. The probes are not kept. A waiting AXI
access leaves the next command in a known ``axi_clk`` phase, and edges are
counted from there, or from the descriptor's handshake for the tracker.

.. list-table::
   :header-rows: 1

   * - Event
     - Core edge
   * - Handshake of a descriptor queued with gap g
     - 2 + g
   * - ``CTRL`` write queued k cycles later takes effect (k even)
     - k + 8
   * - Same, k odd
     - k + 7
   * - Tracker load, for a descriptor taken at once
     - handshake + 3
   * - Table scan
     - handshake + 8 to + 27
   * - Choice
     - handshake + 28
   * - Commit of a restart, N = 64, A = 12, E = 60 after E = 72
     - handshake + 448
   * - First tick after a waiting write of ``SLOT_LEN`` = 0
     - the edge before the next command

The generator keeps to even waits and moves the handshake by its gap, so
every flush lands on the edge that it aims at. A run of the final case
with the probes showed each landing:

.. list-table::
   :header-rows: 1

   * - Step
     - Flush edge, from the handshake
     - Tracker or event at that edge
   * - ``F1 same edge``
     - 0
     - Handshake
   * - ``F1 next edge``
     - -1
     - One edge before the handshake
   * - ``F2 scan 1st``
     - +8
     - First scan cycle
   * - ``F2 scan last``
     - +27
     - Last scan cycle
   * - ``F2 choice``
     - +28
     - Choice
   * - ``F2 decided``
     - +29
     - First cycle after the choice
   * - ``commit pend``
     - +200
     - Commit due at +545
   * - ``commit -1``, ``+0``, ``+1``
     - +447, +448, +449
     - Commit at +448
   * - ``tick edge``
     - timer of entry 0 at 1
     - Tick that expires entry 0

Flush steps of the tracker run
------------------------------

The flush steps follow the release 1.1 steps of ``test=tracker``. Each
step begins with its progress label, and ``STATUS`` is read after every
flush.

.. list-table::
   :header-rows: 1

   * - Step
     - What it checks
   * - ``flush full``
     - A full table is freed, and no counter changes
   * - ``F1 queued``
     - A combine is decided and waits for its codeword while four initial
       transmissions with reservations fill the queue. After the flush the
       combine keeps its decision and loses its update, the four are
       decoded alone, and retransmissions at a queued reservation and at
       the combine's reservation are decoded alone
   * - ``F1 same edge``
     - A handshake at the edge of the flush counts before it, so the
       initial transmission opens no entry
   * - ``F1 next edge``
     - A handshake one edge after the flush counts after it, and opens
       entry 0 of the freed table
   * - ``F2 scan 1st``
     - A flush in the first scan cycle, while entry 0 is fetched, turns a
       retransmission that matches entry 0 into a lone decode
   * - ``F2 scan last``
     - The same in the last scan cycle, with entry 9 hit
   * - ``F2 choice``
     - A flush at the edge of the choice turns an initial transmission
       that would evict from a full table into a lone decode, with no
       eviction counted
   * - ``F2 decided``
     - A flush one edge after the choice keeps the eviction as decided, and
       drops its update and count
   * - ``commit pend``
     - A combine whose commit is pending keeps its result and loses its
       update, and the next transmission is decoded alone
   * - ``window``
     - ``SB_ENTRY`` and the selected buffer are kept, entry 0 shows the
       combine whose update was dropped, and a later job rewrites it
   * - ``commit -1``, ``commit +0``, ``commit +1``
     - A restart with the flush one edge before, at and one edge after its
       commit: the restart is counted only in the last case, and the entry
       is free in all three
   * - ``tick edge``
     - A flush at the edge of a tick that expires entry 0 also frees
       entries 1 and 2, which the tick only ages
   * - ``CTRL 2``
     - A flush written with combining disabled frees every entry, and a
       retransmission after combining is enabled again is decoded alone
   * - ``core reset``
     - A flush written during a core reset answers SLVERR and leaves
       ``CTRL`` and the first entry after the release as they would be
       without it

Deliberate bugs
---------------

Each patch in ``faults/`` breaks the flush in the copy's RTL and is listed
as a fault in ``signoff/scid_flush.toml``. On a scratch copy of the project
each made ``signoff run signoff/scid_flush.toml --only bench`` fail in the
run ``test=tracker`` alone, with the other eleven runs passing, and the
sign-off's own ``faults`` check catches all twelve:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bug
     - First error in ``test=tracker``
   * - ``flush_queue_unmarked``
     - Queued descriptors not marked
     - ``F1 queued``: a queued initial transmission opens entry 0
   * - ``flush_push_wins``
     - A handshake at the flush's edge counts after it
     - ``F1 same edge``: the initial transmission opens entry 0
   * - ``flush_scan_first``
     - A flush in the first scan cycle does not mark the job
     - ``F2 scan 1st``: the retransmission combines on entry 0
   * - ``flush_scan_last``
     - A flush in the last four scan cycles does not mark the job
     - ``F2 scan last``: the retransmission combines on entry 9
   * - ``flush_choice_ignored``
     - The choice does not see a flush at its edge
     - ``F2 choice``: the initial transmission evicts entry 15
   * - ``flush_after_choice``
     - A flush after the choice reopens it
     - ``F2 decided``: the decided eviction comes back as a lone decode
   * - ``flush_commit_kept``
     - The commit of a job decided before the flush is kept
     - ``F1 queued``: ``STATUS`` reads entry 0 open after the combine
   * - ``flush_commit_same_edge``
     - A commit at the flush's edge wins
     - ``commit +0``: ``STATUS`` reads entry 0 open and ``RESTARTS`` 1
   * - ``flush_tick_wins``
     - A tick at the flush's edge wins
     - ``tick edge``: ``STATUS`` reads entries 1 and 2 open
   * - ``flush_needs_enable``
     - The flush is ignored when combining is disabled
     - ``CTRL 2``: ``STATUS`` reads entries 0 and 1 open
   * - ``flush_answered_in_reset``
     - A flush during a core reset is answered OKAY
     - ``core reset``: write response OKAY where SLVERR is expected
   * - ``flush_clears_window``
     - A flush returns ``SB_ENTRY`` to 0
     - ``window``: ``SB_ENTRY`` reads 0 where 3 is expected, and the
       window shows entry 0
