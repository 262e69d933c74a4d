Marmolada-SCID interface
========================

This document defines what you see at the ports and registers of ``scid``.
Every stream port is a valid/ready handshake: a transfer happens on a rising
edge of its clock where both valid and ready are high, and a valid that is
high stays high with its data unchanged until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1105.92 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Synchronous reset of the core domain, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - Synchronous reset of the AXI domain, active low
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - SCI-2 LLR beat handshake
   * - ``llr_data``
     - in
     - 48
     - ``core_clk``
     - Eight 6-bit LLRs, lane i in bits 6i + 5 to 6i, e_(8b + i) in beat b
   * - ``llr_last``
     - in
     - 1
     - ``core_clk``
     - Last beat of a codeword
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``core_clk``
     - SCI-1 descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - ``core_clk``
     - Descriptor, format below
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - ``core_clk``
     - Result handshake
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - Payload, a_j in bit j, zero above A
   * - ``res_status``
     - out
     - 16
     - ``core_clk``
     - Result status, format below
   * - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - AXI4-Lite write address
   * - ``axil_wvalid``, ``axil_wready``, ``axil_wdata``, ``axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - AXI4-Lite write data
   * - ``axil_bvalid``, ``axil_bready``, ``axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - AXI4-Lite write response
   * - ``axil_arvalid``, ``axil_arready``, ``axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - AXI4-Lite read address
   * - ``axil_rvalid``, ``axil_rready``, ``axil_rdata``, ``axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - Scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - Scan chain ends, chain 15 on ``axi_clk``

The address and data of AXI4-Lite have no protection signals. Byte address
bits 1 and 0 are ignored.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 9:0
     - ``slot``
     - Slot of this transmission
   * - 14:10
     - ``subch``
     - First subchannel of this transmission
   * - 19:15
     - ``resv1_offset``
     - Slot offset of the first reserved retransmission, 1 to 31, 0 for none
   * - 24:20
     - ``resv1_subch``
     - Its first subchannel
   * - 29:25
     - ``resv2_offset``
     - Slot offset of the second reserved retransmission, 0 for none
   * - 34:30
     - ``resv2_subch``
     - Its first subchannel
   * - 48:35
     - ``e``
     - E, the number of LLRs of the codeword
   * - 55:49
     - ``a``
     - A, the payload length
   * - 61:56
     - ``rv_pos``
     - Payload position of the RV field; a[rv_pos] is the RV's upper bit
   * - 62
     - ``initial``
     - Initial transmission, set when the SCI-1 reserves the pool's largest
       number of retransmissions
   * - 63
     -
     - Reserved, ignored

The descriptor and the LLR stream are paired by order: the n-th descriptor
accepted describes the n-th codeword, which ends with the n-th
``llr_last``. The two ports are independent, and either may run ahead. The
descriptor queue holds four descriptors. LLR beats are accepted only while
the ingest is working on a job, so a codeword waits at the port until its
descriptor has reached the front end and a staging macro is free.

Result status
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``pass``
     - The chosen path's CRC-24C is zero and the job has no length error,
       or only the CRC when ``CTRL`` bit 2 is set. Decided when the result
       is formed, and kept while it waits
   * - 3:1
     - ``count``
     - Transmissions combined in this decode, 1 when decoded alone, 0 for an
       illegal descriptor
   * - 4
     - ``length_error``
     - The codeword ended early or late at ``llr_last``
   * - 5
     - ``desc_error``
     - The descriptor was illegal, and nothing was decoded
   * - 6
     - ``restart``
     - The descriptor matched an entry that was restarted
   * - 7
     - ``entry_valid``
     - The job opened or matched an entry, and bits 11:8 give it
   * - 11:8
     - ``entry``
     - Entry number, 0 when bit 7 is clear
   * - 13:12
     - ``index``
     - Transmission index of the job, 0 when decoded alone
   * - 15:14
     - ``rv``
     - RV of the job, from the RV sequence at its index

Results leave in descriptor order. While ``res_ready`` is low the result
stays on the port, the output unit holds one more, and the decoder then
stops before its next result.

Registers
---------

The registers are on the AXI4-Lite port. Registers marked core are kept in
the core domain and reset by ``core_rst_n`` only. An access to them, or to
the soft-buffer window, while the core is in reset completes with SLVERR
and read data 0. An access under way when a core reset comes completes
either that way or normally. An access to an unmapped address, or a write to a
read-only one, completes with SLVERR and has no effect, and such a read
returns 0. Unused register bits read 0. Writes honor ``axil_wstrb``.
``ID``, ``METAL_REV`` and ``SB_ENTRY`` are in the AXI domain and answer
while the core is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - AXI
     - 0x5C1D0000 + L
     - Block identifier and list size, 0x5C1D0006 as built
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - 0x1
     - Bit 0: combining enabled. When clear, every job is decoded alone and
       the tracker is left unchanged. Bit 1 (``FLUSH``): write 1 to free
       every entry, as the specification's section Flush defines. It reads
       0. Bit 2 (``LENERR_PASS``, reset 0): when set, ``pass`` follows the
       CRC alone and ignores a length error, as the specification's section
       Length-error pass defines. A flush write of 3 or 2 clears it, so
       write 7 or 6 to keep it
   * - 0x008
     - ``RV_SEQ``
     - RW
     - core
     - 0x78
     - RV of transmission index i in bits 2i + 1 to 2i
   * - 0x00C
     - ``SLOT_LEN``
     - RW
     - core
     - 552,960
     - Bits 19:0: core_clk cycles per slot tick, 0 counts as 1. A write
       does not restart the count. The next tick comes when the cycles
       since the last tick reach the new value, at once if they already
       have
   * - 0x010
     - ``STATUS``
     - RO
     - core
     - 0
     - Bits 15:0 open entries, bit 16 front end busy, bit 17 decoder busy,
       bits 20:18 descriptors queued. The busy and queue bits depend on
       timing, so a testbench compares only the open entries
   * - 0x014
     - ``DECODED``
     - RO
     - core
     - 0
     - Results taken on the result port, wrapping
   * - 0x018
     - ``CRC_FAIL``
     - RO
     - core
     - 0
     - Results taken with ``pass`` clear, wrapping
   * - 0x01C
     - ``RESTARTS``
     - RO
     - core
     - 0
     - Entries restarted, wrapping
   * - 0x020
     - ``EVICTIONS``
     - RO
     - core
     - 0
     - Entries evicted, wrapping
   * - 0x024
     - ``ERRORS``
     - RO
     - core
     - 0
     - Bits 15:0 results taken with the length-error bit, bits 31:16
       results taken with the descriptor-error bit, each wrapping
   * - 0x040
     - ``SB_ENTRY``
     - RW
     - AXI
     - 0
     - Bits 3:0: entry shown in the soft-buffer window
   * - 0x044
     - ``METAL_REV``
     - RO
     - AXI
     - 0x01
     - Bits 7:0: metal revision of the layout, 0x01 as built. A later
       change on the metal layers alone can set any bit, so software reads
       it to tell such layouts apart
   * - 0x800 to 0xBFC
     - ``SB_WINDOW``
     - RO
     - core
     -
     - Word w gives LLRs 4w to 4w + 3 of the selected entry's soft buffer,
       LLR 4w + i in bits 8i + 7 to 8i. A pass writes only the first N
       LLRs of the entry, so LLRs N to 1,023 keep older data

A result counts at the edge after its transfer.

The block handles one AXI access at a time. When a write (address and data)
and a read are both waiting, the write goes first. A register write takes
effect before its write response, so a descriptor whose tracker decision
comes after the response sees the new value. The flush (``CTRL`` bit 1)
orders by descriptor acceptance instead, as the specification's section
Flush defines.

Where requests meet
-------------------

- Window reads and the combiner share a soft-buffer macro. The combiner has
  priority, and a window read of the macro under a combine pass waits until
  the pass ends (at most 300 core cycles). A window read returns the buffer
  as it is at the moment of the macro read, so its order against a pass on
  another macro is free.
- An AXI reset cancels a window read that is waiting in the core, and its
  data is never returned. A core-register write whose address and data
  were both taken before the AXI reset may or may not take effect, and gets
  no response.
- Descriptors and LLR beats meet only by their order, as stated above.
- Result back-pressure stops the decoder, then the front end, then the
  ports. Nothing is dropped.
