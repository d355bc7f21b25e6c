Yellowwood-PBC interface specification
======================================

Yellowwood-PBC (level ``pbc``) buffers the packets of an eight-port switch-router in
one DDR2 channel. Packets enter on a 128-bit AXI4-Stream from the forwarding core,
wait in 64 virtual output queues (VOQs) in DRAM and leave on a 128-bit AXI4-Stream
to the switching core. This document gives what you see at the ports and registers,
in enough detail to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 125 MHz. Every port but the register port is sampled and driven on its rising edge.
   * - ``core_rst_n``
     - in
     - Active low, asserted asynchronously, released inside through a two-stage synchronizer on ``core_clk``.
   * - ``reg_clk``
     - in
     - 25 MHz, asynchronous to ``core_clk``. The register port is sampled and driven on its rising edge.
   * - ``reg_rst_n``
     - in
     - Active low, asserted asynchronously, released inside through a two-stage synchronizer on ``reg_clk``.

A reset of the ``core_clk`` domain (``core_rst_n`` low) clears every queue, the
staging and reorder buffers, the scheduler, the DDR2 state and every register to its
reset value. ``CONTROL.enable`` returns to 0, so the DRAM is initialized again only
after software sets it. The DRAM contents are then void. While ``core_rst_n`` is low
and until ``CONTROL.enable`` starts initialization, ``dfi_cke_p0/p1`` are 0,
``dfi_cs_n_p0/p1`` are 1 and ``dfi_init_start`` is 0. ``s_axis_tready`` and
``m_axis_tvalid`` are 0 from the reset until ``STATUS.init_done`` is 1. The
register port's handshake logic on both clocks is also held in reset, so ``reg_ack``
is 0 and no register access is taken.

A reset of the ``reg_clk`` domain alone (``reg_rst_n`` low) clears the register
port's handshake logic on both clocks. ``reg_ack`` and ``reg_rdata`` are 0, no access
is taken, and an access in progress is abandoned: a write whose acknowledge has not
been seen may or may not have taken effect. The registers, the queues and the traffic
are not affected.

The handshake logic of the register port is reset by either reset, so ``reg_req`` is
ignored until both resets have been released and synchronized.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 16 ``core_clk`` periods (128 ns)
     - Covers three ``reg_clk`` periods, so that the register port's synchronizer on ``reg_clk`` sees the reset.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` periods (160 ns)
     - Covers the synchronizers of the register port in both clock domains.

Both clocks must run during a reset. The first access after a reset can start in the
first cycle after the reset ends: it is held by the handshake (``s_axis_tready`` low,
``reg_ack`` late) and taken once the logic behind the port is ready.

The ingress stream's source must be reset together with ``core_rst_n``. AXI4-Stream
has no start-of-packet signal, so the first beat after a reset always starts a
packet, and a source that resumes in mid-packet would have its remaining beats
stored as a packet of its own.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode. It also opens every clock gate.
   * - ``test_mode``
     - in
     - 1 during scan: bypasses the reset synchronizers so that the reset ports control every flop.
   * - ``scan_in[16:0]``
     - in
     - Scan chain inputs. Chains 0 to 15 are on ``core_clk``, chain 16 on ``reg_clk``.
   * - ``scan_out[16:0]``
     - out
     - Scan chain outputs.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - Beat accepted when both are 1.
   * - ``s_axis_tdata[127:0]``
     - in
     - Packet bytes, first byte in bits 7:0.
   * - ``s_axis_tkeep[15:0]``
     - in
     - Byte enables. Read on the last beat only, where the valid bytes are contiguous from byte 0.
   * - ``s_axis_tlast``
     - in
     - Last beat of a packet.
   * - ``s_axis_tid[2:0]``
     - in
     - Source port, read on the first beat of a packet.
   * - ``s_axis_tdest[2:0]``
     - in
     - Destination port (output), read on the first beat of a packet.

A packet of ``n`` bytes (1 to 2,032) arrives as ``ceil(n / 16)`` beats. Its length is
``16 * (beats - 1)`` plus the number of bytes that ``s_axis_tkeep`` enables on the
last beat, counted up to its highest set bit. A last beat with no bit of
``s_axis_tkeep`` set counts as 16 bytes, so no packet has 0 bytes. ``s_axis_tkeep`` on
other beats is ignored. The packet joins VOQ ``8 * source + destination``.

A packet is dropped whole and counted, with every beat still accepted, in two cases:

* ``DROP_FULL``: at the packet's first beat its VOQ holds more than
  ``QUEUE_LIMIT - 288`` cells. A VOQ holds the cells that the queue manager has given
  slots and whose slots have not been released; a packet's cells get their slots
  after it has been fully received, and a cell's slot is released as its last beat
  is read for the egress stream. The 288 cells cover the 255 cells that can still be
  waiting in staging and one largest packet, so a VOQ never holds more than
  ``QUEUE_LIMIT`` cells. Seen from the ports, let ``W`` be the cells of the VOQ's
  admitted packets that have fully arrived, have not yet left on the egress stream
  and were not discarded by a flush (see `Errors`_). A
  packet is always admitted when ``W`` is at most ``QUEUE_LIMIT - 288`` at its first
  beat, and always dropped when ``W`` is more than ``QUEUE_LIMIT + 1``. In between,
  either can happen.
* ``DROP_OVERSIZE``: the packet has more than 2,032 bytes, that is 128 beats or more.
  A packet that is both is counted in ``DROP_FULL`` only.

A packet dropped for a full VOQ is never written to staging. An oversize packet's
staging slots are given back at once.

``s_axis_tready`` is 0 only while the staging buffer is full, while four received
packets wait for the queue manager (which happens when banks' write FIFOs are full),
before the DRAM is initialized, and in reset. A full VOQ never holds it low.

Cells
-----

Each packet is stored as a 16-byte buffer header followed by its bytes, cut into
64-byte cells. A packet of ``n`` bytes takes ``ceil((n + 16) / 64)`` cells, so a
packet of 48 bytes or fewer takes one cell, a 64-byte frame takes two and a packet of
2,032 bytes takes 32. Byte ``k`` of a cell is byte ``k - 16`` of the packet in its
first cell and ``64 * i + k - 16`` in cell ``i``. Bytes past the packet's end are
undefined. Credits, throughput figures and queue limits count cells.

The buffer header occupies bytes 0 to 15 of the first cell. Its two 64-bit halves are
identical, so that one DRAM beat that cannot be corrected still frames the packet:

.. list-table:: Buffer header, bits of each 64-bit half
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Length in bytes, 1 to 2,032
   * - 13:11
     - Source port
   * - 16:14
     - Destination port
   * - 23:17
     - 0
   * - 31:24
     - Marker ``8'hA5``
   * - 63:32
     - 0

A header half is valid when its marker is ``8'hA5`` and its length is 1 to 2,032. When
both halves of a returned header are uncorrectable or invalid, or the valid ones
disagree in length, source or destination, the header cannot frame its VOQ: see
`Errors`_.

DRAM map and DDR2 device
------------------------

The DRAM is nine 1 Gb x8 DDR2 devices (64 data and 8 check bits) at 250 MHz: 8 banks,
16,384 rows and 1,024 columns. One cell is one BL8 burst. VOQ ``q`` owns a circular
region of 262,144 cells. Its cell slot ``n`` (0 to 262,143) goes to bank ``n mod 8`` at
bank address ``A = {q[5:0], n[17:3]}`` (21 bits), row ``A[20:7]`` and column
``A[6:0] * 8``. Byte ``8 * i + j`` of a cell is byte ``j`` (bits ``8j+7:8j``) of DRAM
beat ``i`` of the burst.

The mode registers are fixed:

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Meaning
   * - MR (bank 0)
     - ``14'h0743`` with DLL reset, ``14'h0643`` without
     - BL 8, sequential, CAS latency 4, write recovery 4
   * - EMR1 (bank 1)
     - ``14'h0004``; ``14'h0384`` for OCD default
     - DLL on, full drive, 75 ohm termination, additive latency 0
   * - EMR2, EMR3 (banks 2, 3)
     - ``14'h0000``
     -

Read latency is therefore 4 DRAM clocks and write latency 3.

DDR2 initialization
-------------------

Setting ``CONTROL.enable`` starts initialization. The block asserts
``dfi_init_start`` and holds it until ``dfi_init_complete`` is 1, with CKE low. If
``dfi_init_complete`` is already 1, ``dfi_init_start`` is 1 for one cycle. It then
runs the JEDEC sequence, in DRAM clocks (tCK = 4 ns):

#. CKE low for at least ``T_INIT`` clocks: CKE rises ``max(ceil(T_INIT / 2), 1) + 3`` cycles after ``dfi_init_start`` falls.
#. CKE high, NOPs for 100 clocks (400 ns).
#. PRECHARGE ALL, then ``T_RP + 1`` clocks.
#. EMR2, EMR3, EMR1 (``14'h0004``), MR with DLL reset (``14'h0743``), each followed by ``T_MRD`` clocks.
#. PRECHARGE ALL, then ``T_RP + 1`` clocks.
#. Two REFRESH commands, each followed by ``T_RFC`` clocks.
#. MR without DLL reset (``14'h0643``), then ``T_MRD`` clocks.
#. NOPs until 200 clocks have passed since the MR with DLL reset.
#. EMR1 with OCD default (``14'h0384``), EMR1 with OCD exit (``14'h0004``), each followed by ``T_MRD`` clocks.

``STATUS.init_done`` is then 1 and traffic starts. Refresh is counted from the end of
initialization.

DFI
---

The DFI runs at a 1:2 frequency ratio. Each ``core_clk`` cycle carries two DRAM
clocks, phase 0 first. Commands use the ``_p0`` and ``_p1`` ports of their phase; a
phase without a command carries a NOP (``cs_n`` 0, ``ras_n``, ``cas_n``, ``we_n`` 1) or,
during initialization before CKE rises, a deselect (``cs_n`` 1).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dfi_address_p0/p1[13:0]``
     - out
     - Row, column (bits 9:0; bit 10 is 1 only for PRECHARGE ALL) or mode register value
   * - ``dfi_bank_p0/p1[2:0]``
     - out
     - Bank
   * - ``dfi_cs_n_p0/p1``, ``dfi_ras_n_p0/p1``, ``dfi_cas_n_p0/p1``, ``dfi_we_n_p0/p1``
     - out
     - DDR2 command
   * - ``dfi_cke_p0/p1``
     - out
     - Clock enable
   * - ``dfi_odt_p0/p1``
     - out
     - On-die termination
   * - ``dfi_init_start``
     - out
     - Request to the PHY to initialize
   * - ``dfi_init_complete``
     - in
     - PHY initialized
   * - ``dfi_wrdata_en_p0/p1``
     - out
     - Write data valid in that phase
   * - ``dfi_wrdata_p0/p1[143:0]``
     - out
     - Two DRAM beats a phase, the first in bits 71:0
   * - ``dfi_rddata_en_p0/p1``
     - out
     - Read data expected in that phase
   * - ``dfi_rddata_w0/w1[143:0]``
     - in
     - Read data, the first two beats of a DFI word on ``w0``, the next two on ``w1``
   * - ``dfi_rddata_valid_w0/w1``
     - in
     - Read data valid. The PHY asserts both in the same cycle.

Within a 72-bit beat, bits 63:0 are data and bits 71:64 are the SEC-DED check bits.
A cell's eight beats take two ``core_clk`` cycles on each data bus.

Column commands are placed so that their burst starts on phase 0. Reads use phase 0
and writes phase 1, always without auto-precharge (address bit 10 is 0). ACTIVATE, PRECHARGE, REFRESH and mode register commands use
phase 0. For a write command in cycle ``t``, ``dfi_wrdata_en_p0/p1`` and the data are
driven in cycles ``t + (TPHY_WRLAT + 1) / 2`` and the next, so ``TPHY_WRLAT`` counts DRAM
clocks from the command to the first data phase. For a read command in cycle ``t``,
``dfi_rddata_en_p0/p1`` are asserted in cycles ``t + TRDDATA_EN / 2`` and the next. The
PHY returns read data in command order, two words a burst, the first word 1 to 21
cycles after the first ``dfi_rddata_en`` cycle of its read, the second in any later
cycle before the next burst. A read is outstanding from the cycle after its READ
command has been on the DFI until its second word arrives. Read data that arrives
while no read is outstanding is ignored. The PHY must be reset or
initialized again together with ``core_rst_n``, since a burst in flight at the reset
is lost.

``dfi_odt_p0/p1`` are 1 in the cycle of a write command and the three cycles after it,
and 0 otherwise. These four cycles cover the burst at the DRAM (write latency 3,
burst 4 clocks) whatever ``TPHY_WRLAT`` is, so termination is off again before a READ
that tWTR allows.

The block keeps these DDR2 rules, in DRAM clocks: tRCD, tRP (tRP + 1 after PRECHARGE
ALL), tRAS, tRC, tRRD, tFAW, tWR (write recovery, from the end of the burst to
PRECHARGE), tWTR (end of write burst to READ), tRTP (READ to PRECHARGE at least
``2 + max(T_RTP, 2)`` clocks, the BL8 rule), tRFC and tMRD from the ``T_*`` registers; READ to WRITE at least 6 clocks; consecutive column
commands at least 4 clocks apart; a REFRESH at least every ``T_REFI`` clocks on average,
with at most eight postponed; every bank precharged before REFRESH and mode register
commands.

SEC-DED
-------

Each 72-bit beat carries a (72,64) Hsiao code. Check bit ``i`` is the even parity of the
data bits whose column has bit ``i`` set. Data bit ``j`` has as its column the ``j``-th
8-bit value of weight 3 in ascending order for ``j`` below 56, and the ``(j - 56)``-th
value of weight 5 in ascending order for ``j`` of 56 and above. Check bit ``i`` has the
column ``1 << i``. A nonzero syndrome that equals a column is a single-bit error and is
corrected. Any other nonzero syndrome is uncorrectable.

Egress stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tvalid``
     - out
     - Beat valid
   * - ``m_axis_tready``
     - in
     - Beat taken when both are 1
   * - ``m_axis_tdata[127:0]``
     - out
     - Packet bytes, first byte in bits 7:0
   * - ``m_axis_tkeep[15:0]``
     - out
     - All ones but on the last beat, where the valid bytes are contiguous from byte 0
   * - ``m_axis_tlast``
     - out
     - Last beat of a packet
   * - ``m_axis_tid[2:0]``
     - out
     - Source port
   * - ``m_axis_tdest[2:0]``
     - out
     - Output port
   * - ``m_axis_tuser``
     - out
     - On the last beat: 1 if any DRAM beat of the packet's cells but the two header halves was uncorrectable, unused beats of the last cell included
   * - ``credit[7:0]``
     - in
     - A one-cycle pulse on bit ``o`` returns one cell of space for output ``o``

Packets leave whole, never interleaved, with the buffer header removed. The packets of
one output leave in the order in which they arrived from each source. Between the VOQs
of one output, a round robin takes one packet at a time, so a waiting VOQ is served
after at most one packet from each other source. Between outputs, the egress takes
whole packets in round robin order of output among those complete in the reorder
buffer. It chooses in the cycle after the previous packet's last beat is read out of
the reorder buffer, while up to four beats may still wait for ``m_axis_tready``. A
packet is complete when all its cells are present and its header has been fetched
from the reorder buffer. The header is fetched after the output's previous packet has
been chosen and, in a one-cell packet, after the cell has arrived. A packet of ``n``
cells (``n`` of 2 or more) is complete at most ``5 + n`` cycles after its last word on
``dfi_rddata_w0/w1``, or one cycle after its header has been fetched if that is later.
A one-cell packet is complete at the earliest 10 cycles after that word, and later
while the drain or the header fetches of lower-numbered outputs use the fetch port. A
discarded header ahead of a complete packet holds the packet back until the header is
dropped, so the packet can miss one turn. Once ``m_axis_tvalid`` is 1 it stays 1 with
the same beat until ``m_axis_tready`` is 1.

An output that waits only for a credit, with the bank of its next cell idle, that
bank's row open and no turnaround pending on the data bus, puts the READ of that cell
on the DFI at most 10 cycles after the credit pulse. Four cycles register the pulse,
count it and register the request, and the request reaches the DFI in six.

The switching core returns one credit for each cell that it has received and freed,
``ceil((n + 16) / 64)`` for a packet of ``n`` bytes. Each output starts with
``CREDIT_INIT`` credits, at least 32 (one largest packet). A cell is requested from
DRAM only with a credit and a free reorder slot of its output, and a cell that the
block discards returns its credit itself. ``core_rst_n`` sets every count back to
``CREDIT_INIT``, so the switching core's egress side must be reset with the block.

Ordering rules
--------------

* A packet becomes readable only when all its cells have been written to DRAM, and
  packets become readable in the order in which they arrived.
* A cell slot of a VOQ is reused only after the cell in it has left on the egress
  stream (or has been discarded), and VOQ slots are released in queue order.
* For each output, the block requests the first cell (the header) of the packet at the
  head of the granted VOQ, waits for its header to return, and then requests the
  packet's other cells. Reorder slots are taken in request order and drained in that
  order, and a packet starts to drain only when all its cells are present.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one VOQ slot
     - Cannot meet. A slot is read only after its packet became readable, which is after its write data has left on the DFI, and it is written again only after its previous cell has left on the egress stream.
   * - A slot wrap
     - Slot 262,143 is followed by slot 0 of the same VOQ. The occupancy rule keeps the newest cell from reaching the oldest.
   * - Two outputs on one bank
     - The order between them is free. Commands of one bank keep DDR2 timing, and each output's data is restored to request order in its reorder slots.
   * - Two reads, or two writes, of one bank for two rows
     - The order is free within a bound. An access to the open row may pass an older access of the same bank and direction for another row. Once an access has been the oldest waiting access of its bank and direction for 256 cycles, no younger access of that bank and direction is issued before it.
   * - A write and a read for one bank's pending table in one cycle
     - The write descriptor is pushed and the read is held for one cycle. The order between them in DRAM is free.
   * - Refresh against a batch
     - When refresh is due, no new command is selected, the open rows are precharged and REFRESH is issued. Descriptors wait in their windows and keep their order.
   * - A register write during traffic
     - ``T_*``, ``TPHY_WRLAT``, ``TRDDATA_EN`` and ``CREDIT_INIT`` writes while ``CONTROL.enable`` is 1 are refused. ``QUEUE_LIMIT`` takes effect for packets whose first beat comes at least 4 cycles after the write is taken (before ``reg_ack`` rises). A packet whose first beat came earlier but still waits to be judged behind a held beat can be judged by either value. A counter write clears the counter; an event in the same cycle is lost.
   * - A register read during traffic
     - Returns a value that the register held between the rise of ``reg_req`` and the rise of ``reg_ack``.
   * - A credit pulse and a request of one output in one cycle
     - Both count.

Errors
------

A correctable beat is corrected and counted in ``ECC_CORRECTED``. An uncorrectable data
beat is counted in ``ECC_UNCORRECTABLE``, and its packet leaves with ``m_axis_tuser`` set
on its last beat. An uncorrectable header half is counted in ``ECC_UNCORRECTABLE`` too;
the packet is framed by the other half.

When a returned header cannot frame its VOQ (both halves uncorrectable or invalid, the
halves disagree, or the length is more than the VOQ's readable cells), the header
cell is discarded with its credit returned, every readable cell of that VOQ is
discarded unread, and ``HEADER_FLUSH`` counts the event. Seen from the ports, the
header's packet and every later packet of that VOQ that was readable (it and every
packet that arrived before it written to DRAM) when the header returned are lost, and the VOQ's other packets are
served normally. A packet that arrived before the flush can therefore go either way.
The VOQ is requested again only after the discarded header has drained, that is after
every packet that its output requested before the header has been read out of the
reorder buffer (up to four of their beats may still wait for ``m_axis_tready``).

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, held until ``reg_ack`` is 1
   * - ``reg_write``
     - in
     - 1 for a write
   * - ``reg_addr[9:0]``
     - in
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is 1

The port uses a four-phase handshake on ``reg_clk``. You hold ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable and raise ``reg_req``. The block takes the access on
``core_clk`` and raises ``reg_ack``. You then drop ``reg_req``, and the block drops
``reg_ack``. A new request can start once ``reg_ack`` is 0. A read of an unmapped address
returns 0, and a write to it or to a read-only register is ignored. Range checks
apply to the whole 32-bit write value, so a write with bits set above a field is
refused. A refused write leaves its register unchanged and sets ``STATUS.refused``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``32'h5042_4341``
     - Block identifier
   * - ``0x001``
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``enable``: starts DDR2 initialization and traffic. Cleared only by ``core_rst_n``. A write with any bit above bit 0 set, or of 0 while enabled, is refused.
   * - ``0x002``
     - ``STATUS``
     - RO, W clears bit 1
     - 0
     - Bit 0 ``init_done``; bit 1 ``refused``, set when a write was refused. A write of any value clears bit 1 and is never refused.
   * - ``0x003``
     - ``QUEUE_LIMIT``
     - RW
     - 262,144
     - Most cells a VOQ may hold, bits 18:0. A write below 320 or above 262,144 is refused.
   * - ``0x010``
     - ``T_RCD``
     - RW
     - 4
     - DRAM clocks, bits 5:0, as every ``T_*`` register unless stated
   * - ``0x011``
     - ``T_RP``
     - RW
     - 4
     -
   * - ``0x012``
     - ``T_RAS``
     - RW
     - 10
     -
   * - ``0x013``
     - ``T_RC``
     - RW
     - 14
     -
   * - ``0x014``
     - ``T_RRD``
     - RW
     - 2
     -
   * - ``0x015``
     - ``T_FAW``
     - RW
     - 10
     -
   * - ``0x016``
     - ``T_WR``
     - RW
     - 4
     -
   * - ``0x017``
     - ``T_WTR``
     - RW
     - 2
     -
   * - ``0x018``
     - ``T_RTP``
     - RW
     - 2
     -
   * - ``0x019``
     - ``T_RFC``
     - RW
     - 32
     - Bits 7:0
   * - ``0x01A``
     - ``T_REFI``
     - RW
     - 1,950
     - Bits 11:0. A write below 100 is refused. Must be at least ``max(C + T_RFC, T_FAW + 1, T_RRD + 1) + A + T_RCD + 16`` and at least ``T_WTR + 9`` (94 at the reset values). ``C`` is the time that closing the rows before a REFRESH can take, ``max(T_WR + 8, T_RAS, T_RTP + 2) + T_RP + 5``, or ``T_RC + 3`` if that is more. ``A`` is the time that eight ACTIVATEs can take, ``max(7 R, 3 R + T_FAW + 1)`` with ``R = max(T_RRD + 1, 2)``. With less, a refresh interval can end before its first READ or WRITE, and traffic can stop.
   * - ``0x01B``
     - ``T_MRD``
     - RW
     - 2
     -
   * - ``0x01C``
     - ``T_INIT``
     - RW
     - 50,000
     - Bits 15:0 (200 us)
   * - ``0x01D``
     - ``TPHY_WRLAT``
     - RW
     - 3
     - Bits 3:0. Must be odd; an even value is refused.
   * - ``0x01E``
     - ``TRDDATA_EN``
     - RW
     - 4
     - Bits 3:0. Must be even and at least 2; other values are refused.
   * - ``0x020`` to ``0x027``
     - ``CREDIT_INIT[o]``
     - RW
     - 32
     - Initial credits of output ``o``, bits 9:0. A write below 32 is refused. ``CREDIT[o]`` follows it while ``CONTROL.enable`` is 0.
   * - ``0x030``
     - ``DROP_FULL``
     - RO, W clears
     - 0
     - Packets dropped for a full VOQ, bits 31:0, saturating like every counter
   * - ``0x031``
     - ``DROP_OVERSIZE``
     - RO, W clears
     - 0
     - Packets dropped for length
   * - ``0x032``
     - ``ECC_CORRECTED``
     - RO, W clears
     - 0
     - Beats corrected
   * - ``0x033``
     - ``ECC_UNCORRECTABLE``
     - RO, W clears
     - 0
     - Beats not correctable
   * - ``0x034``
     - ``HEADER_FLUSH``
     - RO, W clears
     - 0
     - VOQ flushes for an unusable header
   * - ``0x040`` to ``0x047``
     - ``CREDIT[o]``
     - RO
     - ``CREDIT_INIT[o]``
     - Credits that output ``o`` holds now, bits 10:0

The ``T_*`` reset values are those of the 1 Gb x8 device at 250 MHz: tRCD 15 ns,
tRP 15 ns, tRAS 40 ns, tRC 55 ns, tRRD 7.5 ns, tFAW 37.5 ns, tWR 15 ns, tWTR 7.5 ns,
tRTP 7.5 ns, tRFC 127.5 ns, tREFI 7.8 us and tMRD 2 clocks, each rounded up to whole
clocks of 4 ns.
