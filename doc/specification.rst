Yellowwood-PBC specification
============================

Yellowwood-PBC is the packet buffer controller of an eight-port Gigabit Ethernet
switch-router. It stores every packet in one DDR2 channel, in 64 virtual output
queues (VOQs, one per input and output pair), and returns each output's packets in
order to the switching core. It is one flat level, ``pbc``, on IHP SG13G2 at 125 MHz,
with about 100,000 cells and 24 SRAMs. What is seen at the ports and registers is
given in the interface specification; this document gives the design behind it.

Data flow
---------

The ingress writer cuts each packet into 64-byte cells in the staging SRAMs and
writes its buffer header once the packet has ended. The queue manager then gives
every cell of the packet the next slot of its VOQ and pushes one write descriptor a
cell into the pending table of the cell's bank. The batch scheduler moves descriptors
from the pending tables into per-bank windows, selects one DDR2 command a cycle and
sends it down a two-cycle command pipe to the DFI. The DFI write path reads the
staging SRAMs for each write command, adds SEC-DED and drives the write data. Once
every cell of the oldest staged packet has left on the DFI, the ingress writer frees
its staging slots and the packet becomes readable.

Each output's read requester takes the VOQs of its output in round robin order. For
the packet at the head of the granted VOQ it first requests the header cell, waits
until the DFI read path has decoded the returned header, and then requests the
packet's other cells. Each request takes one credit and one reorder slot of the
output. The DFI read path corrects the returned data and writes it into the reorder
SRAMs at the slot that the descriptor carries. The reorder buffer drains each output's
slots in request order, a whole packet at a time, onto the egress stream, and releases
each drained cell's VOQ slot to the queue manager.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
     - Cells (estimate)
   * - reset and clock control
     - ``u_resets``
     - reset synchronizers, test bypass
     - 50
   * - ingress writer
     - ``u_ingress``
     - AXI4-Stream slave, cell cutter, buffer header, staging slot map, drops
     - 5,000
   * - staging buffer
     - ``u_staging``
     - eight 512x32 SRAMs with read capture
     - 300
   * - queue manager
     - ``u_queue``
     - VOQ pointers, write walker, read requesters, credits, reorder slot allocation
     - 15,000
   * - batch scheduler
     - ``u_scheduler``
     - pending tables, 8 banks x 2 directions x ``WINDOW_DEPTH`` windows, bank state, command select, refresh, DDR2 initialization, command pipe
     - 55,000
   * - DFI write path
     - ``u_dfi_write``
     - staging read, SEC-DED encode, write data pipeline
     - 6,000
   * - DFI read path
     - ``u_dfi_read``
     - read data capture, SEC-DED decode and correction, header decode, reorder write
     - 6,000
   * - reorder buffer
     - ``u_reorder``
     - eight 512x32 SRAMs, slot state, per-output drain, egress arbiter, AXI4-Stream master
     - 7,000
   * - register port
     - ``u_registers``
     - request/acknowledge crossing, control and status registers, counters
     - 3,000

``WINDOW_DEPTH`` is the parameter of ``pbc`` that sizes the scheduler windows. It is set
after the first synthesis (see `Sizing`_).

Every port is registered at the block edge by the unit that owns it: the stream ports
by ``u_ingress`` and ``u_reorder``, the DFI command ports by ``u_scheduler``, the DFI data
ports by ``u_dfi_write`` and ``u_dfi_read``, and the register port by ``u_registers``.
Every flop has an asynchronous reset to 0 unless stated.

Unit interfaces
---------------

All signals between units are on ``core_clk`` unless stated. A ``_valid`` signal is a
one-cycle event unless a ``_ready`` goes with it, in which case the transfer happens
in a cycle where both are 1. Widths: VOQ 6 bits (``8 * source + destination``), slot 8
bits, cells 6 bits (1 to 32), bank 3 bits.

Resets (``u_resets``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``core_reset_n``
     - ``core_rst_n`` released through two flops on ``core_clk``; ``core_rst_n`` itself in ``test_mode``
   * - ``reg_reset_n``
     - ``reg_rst_n`` and ``core_rst_n`` together, released through two flops on ``reg_clk``; ``reg_rst_n`` in ``test_mode``
   * - ``port_core_reset_n``
     - ``reg_rst_n`` and ``core_rst_n`` together, released through two flops on ``core_clk``; ``core_rst_n`` in ``test_mode``

Staging SRAMs (``u_staging``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A staging cell ``c`` (slot, 0 to 255) occupies words ``2c`` and ``2c + 1`` of all eight
SRAMs. Word ``2c + w`` holds DRAM beats ``4w`` to ``4w + 3`` of the cell, SRAM ``2i`` bits 31:0
and SRAM ``2i + 1`` bits 63:32 of beat ``4w + i``. An ingress beat covers 16 bytes, two DRAM
beats, so cell quarter ``k`` (bytes ``16k`` to ``16k + 15``) lies in word ``2c + k / 2`` of SRAMs
0 to 3 for even ``k`` and SRAMs 4 to 7 for odd ``k``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``staging_write_low``, ``staging_address_low[8:0]``, ``staging_data_low[127:0]``
     - ``u_ingress``
     - Port A write of SRAMs 0 to 3, data bits 31:0 to SRAM 0
   * - ``staging_write_high``, ``staging_address_high[8:0]``, ``staging_data_high[127:0]``
     - ``u_ingress``
     - Port A write of SRAMs 4 to 7
   * - ``staging_read``, ``staging_read_address[8:0]``
     - ``u_dfi_write``
     - Port B read of all eight SRAMs
   * - ``staging_read_data[255:0]``
     - ``u_staging``
     - Read data two cycles after the cycle in which ``staging_read`` is 1, from capture flops at the SRAM pins, SRAM 0 in bits 31:0

Ingress to queue manager
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``commit_valid``, ``commit_ready``, ``commit_queue[5:0]``, ``commit_slot[7:0]``, ``commit_cells[5:0]``
     - ingress to queue
     - A packet whose cells and header are in staging slots ``commit_slot`` onward (modulo 256)
   * - ``retire_valid``, ``retire_queue[5:0]``, ``retire_cells[5:0]``
     - ingress to queue
     - The oldest committed packet has left on the DFI and becomes readable
   * - ``queue_room[63:0]``
     - queue to ingress
     - Registered: VOQ ``q`` holds at most ``QUEUE_LIMIT - 288`` cells
   * - ``cell_written_valid``, ``cell_written_slot[7:0]``
     - DFI write to ingress
     - The second word of the staging cell has been read for the DFI

The ingress takes staging slots in circular order and frees them in the same order.
A slot is free again once its ``cell_written`` has been seen and every older slot is
free. Freeing walks one slot a cycle; at the last cell of a packet it sends
``retire``. Packets are committed, written and retired in arrival order.

Queue manager to scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is 32 bits: bits 20:0 the bank address, bits 28:21 the staging slot
(write) or reorder slot (read), bit 29 header (read of a packet's first cell), bits
31:30 zero.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``write_push_valid``, ``write_push_bank[2:0]``, ``write_push_descriptor[31:0]``
     - queue to scheduler
     - A write descriptor for a bank's pending table
   * - ``read_push_valid``, ``read_push_bank[2:0]``, ``read_push_descriptor[31:0]``
     - queue to scheduler
     - A read descriptor. Never for the same bank as a write push in the same cycle.
   * - ``write_space[7:0]``, ``read_space[7:0]``
     - scheduler to queue
     - Registered: the bank's write or read FIFO can take two more descriptors

Scheduler to DFI paths
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``issue_valid``, ``issue_write``, ``issue_slot[7:0]``, ``issue_header``
     - A column command was selected in the previous cycle. It appears on the ``dfi_*`` command ports two cycles after ``issue_valid``.
   * - ``tphy_wrlat[3:0]``, ``trddata_en[3:0]``
     - Register values, static while enabled

Let ``i`` be the cycle of ``issue_valid`` for a write and ``D = (TPHY_WRLAT + 1) / 2``. The
write command is on the DFI in cycle ``i + 2`` and its data in cycles ``i + 2 + D`` and
``i + 3 + D``. The DFI write path presents the staging read of word ``2 * slot`` in cycle
``i + D - 1`` and of word ``2 * slot + 1`` in the next, encodes the captured data and
registers it for the DFI. With ``D = 1`` the read is driven straight from the issue
register, so ``TPHY_WRLAT`` must be at least 1, which is why an even or zero value is
refused. ``cell_written`` follows the second read.

DFI read path to reorder and queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read path keeps a FIFO of the outstanding reads (slot, header) in command order
and pairs each returned burst with its oldest entry.

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``reorder_write``, ``reorder_write_address[8:0]``, ``reorder_write_data[255:0]``
     - Port A write of all eight reorder SRAMs, one word a cycle, layout as in staging
   * - ``cell_arrived_valid``, ``cell_arrived_slot[7:0]``, ``cell_arrived_error``
     - Both words of the cell are written; ``error`` if a data beat was uncorrectable
   * - ``header_valid``, ``header_slot[7:0]``, ``header_good``, ``header_cells[5:0]``, ``header_bytes[10:0]``, ``header_source[2:0]``
     - A header cell has arrived. ``good`` if a valid half frames the packet, with its length and source.
   * - ``ecc_corrected_count[2:0]``, ``ecc_uncorrectable_count[2:0]``
     - Beats corrected and uncorrectable in this cycle's word

Reorder to queue manager
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``release_valid``, ``release_queue[5:0]``, ``release_discard``
     - One reorder slot of output ``release_queue % 8`` is free again, and one VOQ slot of ``release_queue`` is released. ``discard`` if the cell was a discarded header, whose credit returns.

A word on the DFI pins in cycle ``p`` is written into the reorder SRAMs in cycle ``p + 2``,
and ``header_valid`` follows in ``p + 3``, one cycle after the header's first word is
written. For every header, the queue manager returns a verdict exactly one cycle after
``header_valid``; the reorder buffer relies on both offsets. The reorder buffer drains a header slot only after its verdict: as a
packet when it is kept, as a lone discarded cell when it is flushed.

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``header_verdict_valid``, ``header_verdict_slot[7:0]``, ``header_verdict_flush``, ``header_verdict_source[2:0]``
     - ``flush`` when the header is not good or claims more cells than its VOQ has readable; ``source`` is the source of the VOQ that was requested, which a flushed header cannot give

The reorder buffer keeps, for each slot, whatever it needs to drain (present, header,
error, verdict, and the header's length and source).

Queue manager state
-------------------

Each VOQ has three 19-bit pointers (18 bits of slot and a wrap bit), ``tail`` (next
slot to assign), ``readable`` (end of the readable packets) and ``head`` (next slot to
request), and an occupancy count of the cells that hold slots. The write walker takes
one committed packet at a time and pushes one descriptor a cycle, bank ``tail % 8``,
address ``{q, tail[17:3]}``, staging slot ``commit_slot + i``; it adds the packet's cells
to the occupancy when it loads the packet. ``retire`` adds the packet's cells to
``readable``. A release takes one from the occupancy. Each VOQ also has a
flush-pending bit, set by a flush verdict and cleared by the release of the discarded
header. A flushed VOQ takes no grant while the bit is set, so its ``head`` still marks
the flush frontier when the discarded header is released, and that release sets the
occupancy to ``tail - head``. No count of the cells to flush is kept, and none could
stand for the bit. When the flushed header is its VOQ's only readable cell, there is
nothing to flush, yet the header still holds its reorder slot, and a grant in that
time would let the header's release free the slots of later cells out of queue order.
``queue_room[q]`` is the registered compare of the occupancy with ``QUEUE_LIMIT - 288``.

Each output has a read requester with the states idle, header wait and body. In idle
it grants the next VOQ in round robin order, after the last one granted, that has
``head != readable`` and no flush pending, once the output has a credit and a free
reorder slot. It requests ``head`` with the header flag and waits. ``head`` moves on by
one as each request of the VOQ, the header's included, is pushed to the scheduler, and
not when cells drain. On ``header_valid`` for its slot, if the header is good and
``header_cells`` is at most ``readable`` less the header's slot, a count that includes
the header cell, it requests the other ``header_cells - 1`` cells, each with a credit
and a reorder slot, and returns to idle. Otherwise it moves ``head`` to ``readable``,
blocks the VOQ until the header's release, and returns to idle. Either way it sends
the verdict. The compare uses ``readable`` as it was one cycle earlier, which is
enough because a header is requested only once its whole packet is readable. One read
descriptor is pushed a cycle, from the requesters in round robin order, and it waits a
cycle when the write walker pushes to the same bank.

Each output's credits start at ``CREDIT_INIT``, fall by one for each request, and rise
by one for each ``credit`` pulse and each discarded release. Reorder slots of output
``o`` are ``32 * o`` to ``32 * o + 31``, allocated in circular order.

Batch scheduler
---------------

Each bank has a write window and a read window of ``WINDOW_DEPTH`` entries in flops,
kept in arrival order. The pending table of a bank is one 256x32 SRAM, words 0 to 127
a write FIFO and 128 to 255 a read FIFO, pushed through port A and read through port B
to refill the windows. A descriptor bypasses an empty FIFO into its window.

Command selection is the critical loop. Each window registers its candidate every
cycle: the oldest entry whose row is open, else the oldest entry, with the ACTIVATE or
PRECHARGE that it needs. Each window also counts the cycles for which its oldest entry
has been the oldest. After 256 cycles that entry is old, and it is the candidate even
when younger entries hit the open row. The window keeps no count of row hits. Column
commands of one direction are at least two cycles apart, so at most 128 row hits of
its window pass an entry while it is the oldest, and none once it is old. In one cycle
the selector takes the registered candidates of the 16 windows, the bank timers, the
batch direction and refresh, chooses one command, and updates the chosen entry and the
bank's open-row state. A bank that issued in this cycle is masked in the next, because
its registered candidate is stale. Column commands go before row commands, and each
kind takes the banks in round robin order.

Rows stay open after a column command (open-page policy). The row rules follow the
batch direction. A bank's row is precharged when the candidate of its window in the
current direction needs another row, and a closed bank is activated for that
candidate. A bank whose window in the current direction is empty prepares the
candidate of its other window in the same way. The rows are also closed before
refresh.

Only the oldest entry of a window opens a row. A younger entry waits for its row or
takes it as a hit, and a window with an entry that hits the open row precharges it
only once its oldest entry is old. There is no age order between a bank's two windows,
so the window of the batch direction decides the bank's row even when the other window
holds an older entry. The design review gives the reason (Review of the changed plan,
C1).

A command is legal in a cycle when the bank timers, tRRD, tFAW, the data bus spacing
and the row rules all allow it in that cycle. The batch direction changes at the end
of a cycle in which one of these holds:

* the current direction has no entry and the other direction has one;
* the current batch has issued 16 column commands and the other direction has an
  entry (the batch counts every column command since the last change, whether or not
  the other direction was waiting);
* a window of the other direction has an old entry and no window of the current direction has one;
* the current direction has no legal command, the other direction has a legal column command, and no window of the current direction has an old entry.

In the last rule the current direction's own data bus spacing is not counted, because
a turnaround sets it and it would otherwise turn the direction straight back. The
other three rules take no timer into account. After a change, the data bus spacing
holds the first column command of the new batch until the turnaround has passed, as it
holds any column command. An entry therefore waits at most 256 cycles as the oldest
entry of its window before it takes priority over row hits, and its direction is then
taken as soon as the current direction holds no old entry. Refresh, once due, stops
selection until the banks are closed and REFRESH has issued.

.. list-table:: Read request path with the bank idle and the row open
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - queue manager registers the request
   * - 1
     - descriptor enters the read window, bypassing the empty pending FIFO
   * - 2
     - window candidate registered
   * - 3
     - command selected
   * - 4, 5
     - command pipe (``issue_valid`` in cycle 4)
   * - 6
     - command on ``dfi_*``

"Bank idle" also means that no write-to-read turnaround is pending on the data bus.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Count
     - Use
   * - staging
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 256 cells from the ingress; A writes 128 bits a cycle, B reads 256 bits a cycle for the DFI
   * - reorder
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 256 cells from DRAM; A writes 256 bits a cycle from the DFI, B reads 128 bits a cycle for the egress
   * - pending table
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - one per bank, 128 write and 128 read descriptors

Each SRAM sits behind a wrapper (``pbc_sram_512x32``, ``pbc_sram_256x32``) that ties
``*_DLY`` to 1, holds the BIST pins inactive, sets the bit masks to all ones and
captures every ``*_DOUT`` bit of a used read port in a flop at the pin, with no logic
between. Read data is therefore available two cycles after the cycle in which the read
is presented.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``core_clk``
     - 8.0 ns
     - everything but the register port's ``reg_clk`` side; the PHY doubles it for DDR2
   * - ``reg_clk``
     - ``reg_clk``
     - 40.0 ns, asynchronous
     - register port request and response

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - as above
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both at 40.0 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

The only crossings are the register port's request and acknowledge, each through a
``pbc_sync`` synchronizer, with the access fields and the read data held stable by
the handshake, and the two reset inputs. The registers themselves are on ``core_clk``.
In ``test_mode`` the reset synchronizers are bypassed so that the reset ports control
every flop.

Scan uses 16 chains on ``core_clk`` and one on ``reg_clk``, stitched by location after
global placement. No chain ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` behind ``pbc_clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

The block is a long strip between the DDR2 PHY (north) and the switching core
(south). DFI pins are on the north edge, streams and credits on the south edge, and
clocks, register port and scan on the west edge. Signals use Metal1 to Metal5, the
grid Metal5 and TopMetal1. TopMetal2 belongs to the chip.

The kit's macros measure 685.49 x 219.77 um (512x32, 0.151 mm2) and 702.83 x 136.97 um
(256x32, 0.096 mm2), so the 24 SRAMs take 3.18 mm2. With the plan's 1.8 mm2 of cells,
62% utilization gives a core of 8.03 mm2, about 5,300 x 1,515 um at 3.5:1. The
synthesized cell area at RTL freeze (1.719 mm2 with the SRAMs' 3.181 mm2) set the
outline, which is now fixed: the core is 5,259.36 x 1,504.44 um (10,957 sites by 398
rows) and the die 5,279.52 x 1,527.12 um (8.062 mm2), whatever later synthesis gives.

``pbc`` is one flat level with no hardened blocks inside it, so its timing is signed
off flat and the check of flat timing across a hierarchy does not apply. RTL freeze is
declared in the README and in the run records together with the synthesized cell area
that fixes the outline, and after freeze an RTL change needs a reason from a report, a
review or a failing test.

The strip has three logic bands and four macro rows in back-to-back pairs, so that
every macro's pin edge faces a band. The macros' NWell and Metal2 shapes run to their
back edge, so back-to-back rows stand 5 um apart:

.. list-table::
   :header-rows: 1

   * - y (um, south = 0)
     - Content
   * - 1,365 to 1,515
     - north band: DFI registers, SEC-DED, write and read data pipelines
   * - 1,145 to 1,365
     - row 1, pins north: staging 0 to 2, reorder 0 to 2
   * - 920 to 1,140
     - row 2, pins south: staging 3, 4, pending 0, pending 1, reorder 3, 4
   * - 487 to 920
     - middle band: scheduler, queue manager, registers
   * - 350 to 487
     - row 3, pins north: pending 2 to 7
   * - 125 to 345
     - row 4, pins south: staging 5 to 7, reorder 5 to 7
   * - 0 to 125
     - south band: ingress writer, egress, stream registers

The macros stand in six columns of 703 um, from x = 300 um, with 130 um channels
between them. The west 300 um holds the clock entry, resets, register port and scan
ports. Staging lies in the west half and reorder in the east half, and the pins follow
them: ``dfi_wrdata_*`` above columns 1 to 3, ``dfi_rddata_*`` above columns 4 to 6, DFI
command over the centre channel, ``s_axis_*`` below the west half, ``m_axis_*`` below the
east half and ``credit`` at the centre. The 576 DFI data bits thus cross the short
dimension only within their own half. The channels are the only north-south routes
past the macros (Metal2 and Metal4, since Metal1 to Metal4 are blocked over a macro),
so they carry soft placement blockages and about 1,000 crossing wires against roughly
2,700 tracks a row. Bank ``b``'s windows are placed near pending table ``b``, and the
command selector at the centre of the middle band.

The kit's SRAM abstracts carry antenna values on their pins, so the router's antenna
check covers the nets at the SRAMs, and antenna diodes are placed only where its
repair asks for them (73 in the closing run of revision A, 397 um2).

Pin counts: the north edge has 630 pins (48 command and initialization, 290 write data,
292 read data), the south edge 315 and the west edge 117.

Clock tree
----------

``core_clk`` enters at the middle of the west edge. The tree builder takes it from
the port to the centre of the sinks and builds a balanced tree from there, with
buffers of drive 4 to 16, leaves of at most 8 sinks (the kit's fanout limit binds
clock nets too) and a skew aim of 0.3 ns. The root nets get a non-default rule. The
branches behind the 16 window clock gates are balanced against the ungated ones, so
the gates themselves are clocked about 0.8 ns ahead of the last register. ``reg_clk``
has a small tree in the west zone.

The plan first had a placed, unloaded trunk of large buffers from the port to the
centre of the middle band, then equal branches to one tap per column. A trial with six
placed ``sg13g2_buf_16`` over the 2.7 mm from the port, with the tree builder below the
trunk end, gave 2.53 to 2.85 ns of insertion delay and 0.31 ns of tree skew at the slow
corner, against 2.10 to 2.35 ns and 0.25 ns for the tree builder's own tree from the
port, both as the tree builder reports them over all of ``core_clk``'s sinks before
timing repair. The trunk was dropped because it left 0.15 ns of the 3.0 ns limit on
insertion delay, against 0.65 ns without it. Listing the trunk end and the gated nets as separate
trees left the gated branches unbalanced, 2.6 ns apart. Both trials are in the run
records.

The leaves aim at a slew of 84 ps at the registers, so every clock net stays far
below the 0.8 ns transition limit of the B stepping, whose ECO keeps the tree. Hold
repair aims at 0.1 ns of hold slack at every endpoint at the fast corner.

The SRAMs have no branch of their own. As built, their clock pins arrive from 0.27 ns
ahead of their capture flops to 0.04 ns behind them at the slow corner, against the
0.3 ns ahead that the read budget first assumed. The read paths met setup without the rest of that margin, and hold
repair pads the SRAM inputs to 0.1 ns at the fast corner.

.. list-table:: Insertion delay as built, all 20,260 register and SRAM clock pins of ``core_clk``
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
     - Limit
   * - slow
     - 2.17 to 2.56 ns
     - 0.40 ns (0.63 ns with the 5% derates)
     - 3.0 ns, 0.6 ns
   * - fast
     - 1.07 to 1.32 ns
     - 0.25 ns
     - 3.0 ns, 0.6 ns

Every port register lies within 0.11 ns of the mean register arrival at either corner,
against 0.3 ns. The run records give the run that measured these figures.

Power grid
----------

Cells take Metal1 rails, which join TopMetal1 straps (2.2 um, in pairs every 75.6 um)
by stacked vias where they cross. The block's supply pins are the TopMetal1 straps,
which the chip joins from TopMetal2. Over each SRAM, Metal5 straps every 40 um cross
its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1
straps. The core has no Metal5 straps. Straps over the rails, joined to them along
their whole length, walled off Metal2 to Metal4 every 52.92 um and left global routing
with 118,000 overflows, and straps between the rails left rows near them without vias
to TopMetal1. Metal5 is therefore free for signals outside the SRAMs. The rails and straps have the
kit's stock widths and pitch, which leave a rail segment between two straps well under
1 mV of drop. Static IR drop is at most 3% per rail. The block's share is 1.5%, with
its supply fed from the chip's TopMetal2 at both ends of every TopMetal1 strap, which
leaves the rest to the chip's grid.

Clock gating (revision C)
-------------------------

Revision C is a stepping that cuts the workload power of revision A, 143.2 mW, to
107 mW or less by clock gating. It keeps A's RTL, function, ports, pin order,
outline, SRAM placement and power grid, and the 17 scan chains with their ports and
clocks, meets revision B's limits (hold uncertainty 60 ps, transition 0.8 ns), and
gets its own synthesis, placement, clock tree and routing. The order of the flops in
each chain follows C's placement, so the scan flush is run on C's own netlist and
chain list. Power is measured on the same workload run, corner and settings as A's.

In A, 14,900 of the 20,293 flops are clocked every cycle whether or not they load.
About 10,400 of them hold under a load enable, built as a flop with a feedback
multiplexer, and take 52.7 mW. The other 4,500 load every cycle (SRAM capture,
pipelines, the DFI ports) and stay ungated in C, because gating them would change
what they hold. The remaining 5,400 flops sit behind the 16 window gates of the RTL.

In C, synthesis turns each load enable into ``sg13g2_slgcp_1`` clock gates, with at
most eight registers behind one gate, the kit's fanout limit on clock nets, so that no
gate needs a tree behind it. Fields that load on one enable share its gates. A trial
synthesis of A's RTL gave 1,510 gates over 9,731 register bits, with no multiplexer
kept. The window gates stay as written. Registers whose enable synthesis leaves as a
multiplexer (sets of one to three bits, mostly per-slot flags) stay as in A.

Each gate's enable comes from registers of the same clock through logic (a few from
registered input ports, such as the credits), and the gate latches it while the clock
is low, so the enable must settle before the rising edge at the gate's clock pin. That
pin is clocked earlier than the registers behind it by the gate's own delay, 0.20 to
0.29 ns at the slow corner. With the source register at the late end of the tree and
the gate at the early end, 5% OCV, the source's clock-to-output, 240 ps of
uncertainty and the gate's setup of about 0.22 ns, an enable path has about 6.3 ns for
its logic. The same enable in A went through a multiplexer's select to a flop's data
pin with about 6.1 ns, so no path loses time against A. The clock-gating checks are
timed in both modes at both corners. Every gate's test enable is tied to ``scan_en``
by the layout, as for the window gates, so scan shift clocks every flop, and the
shift mode holds ``scan_en`` at 1.

The gates hold no reset. A reset acts on the registers behind a closed gate through
their asynchronous reset pins, and when it ends, the enables come from registers that
the same reset has set, so every gate opens or stays closed on a known value at the
first edge.

The equivalence check proves C's netlists against A's RTL with each gate taken as the
load enable of its registers, guided by the hints that synthesis writes, and must
fail on a netlist whose gate enable is moved to another register group.

Synthesis reads C's functional constraints without the setup bound on the two reset
inputs, which reach the registers only through the test-mode bypass that the
functional mode holds off. With that bound in place, synthesis takes every register
behind a bounded reset as untimed and gates none. Layout and sign-off read C's
constraints in full.

The tree builder takes ``core_clk`` from the port as in A, with the gates as sinks of
the main tree and each gate's registers on its own output. It balances the gated
registers against the ungated ones, so a gate's clock pin arrives about one gate delay
ahead of the registers. Insertion delay stays at most 3.0 ns and skew at most 0.6 ns
at both corners, measured as for A over every register and SRAM clock pin of
``core_clk`` without derates, with the derated spread reported beside it. Hold
buffers stay under 2% of cell area, and static IR drop within the block's share of
1.5% per rail (Power grid) at C's power.

As built, C has 1,526 gates, ``core_clk`` arrives at its registers and SRAMs between
2.27 and 2.65 ns at the slow corner (0.38 ns of skew) and between 1.10 and 1.28 ns at
the fast one (0.18 ns), hold repair took 2,437 buffers (1.11% of cell area), and the
workload power is 98.0 mW (run records, Revision C power).

Savings are sized from A's per-instance power and each gate's enable duty in the
workload, and recorded with the first run. Beside the flops, the main tree loses the
sinks that move behind gates, and the gates add their own power: 2.7 uW closed and
4.6 uW open at the typical corner, from the kit's Liberty.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - throughput
     - Uniform traffic is the testbench's workload run: sources and outputs equally likely (all 64 VOQs), lengths uniform over 64 to 1,518 bytes for 85% of packets, 1 to 63 bytes for 10% and 1,519 to 2,032 bytes for 5%, ``s_axis_tvalid`` held at 1, ``m_axis_tready`` at 1, each packet's credits due 2 to 16 cycles after its last beat and returned one a cycle an output, and the registers at their reset values, ``T_INIT`` apart. A BL8 cell holds the data bus for 2 cycles, so one write and one read every 8 cycles use half of it. A write-to-read turnaround costs about 2.5 cycles and read-to-write 1.5. Under uniform traffic nearly every cell misses its row, so it takes PRECHARGE, ACTIVATE and a column command, three of the one command a cycle: 6 of every 8 command cycles, a ceiling of about 2.67 cells per 8 cycles against the 2 needed. Refresh (tRFC of 16 cycles plus about 8 to close the rows, every 975 cycles) costs about 2.5%.
   * - read request to DFI
     - 6 cycles, against 7 allowed
   * - header round trip
     - Each output has one header in flight. Grant, push, 6 cycles to the DFI, about 4 more for a row miss, ``TRDDATA_EN / 2``, up to 21 cycles of PHY latency, capture and decode (3) and the verdict come to about 40 cycles. A one-cell packet every 64 cycles an output is what uniform traffic needs, so the round trip fits with a third to spare.
   * - DFI ports
     - Outputs leave 5.0 ns and inputs 4.2 ns after uncertainty, from registers at the north edge. Port budgets count from the mean clock arrival at the registers, so the insertion delay does not enter them.
   * - streams and credits
     - 3.4 ns each way after uncertainty, from registers at the south edge
   * - SRAM read
     - The 512x32 slow access is 6.56 to 6.70 ns. With 5% OCV, 240 ps of uncertainty and the scan flop's 0.3 ns setup, about 0.4 ns of the period is left for the output wire and clock skew, so every ``*_DOUT`` bit is captured at its pin. As built, each macro's clock arrives between 0.27 ns ahead of its capture flops and 0.04 ns behind them (Clock tree).
   * - hold buffers
     - Under 2% of cell area. About 1,000 SRAM input pins need 0.34 to 0.42 ns of hold at the fast corner, with little of it cut by the macros' small early arrival. As built, all hold repair took 1,566 buffers, 0.71% of cell area.

Sizing
------

``WINDOW_DEPTH`` moves size most: the windows hold about half of the cells. After the
first synthesis it is set to the depth nearest 100,000 cells among those whose
workload still meets one cell each way every 8 cycles. Cells are counted without the
mapper's buffers. One level fits the sign-off command up to about 150,000 synthesized
cells, so a larger count lowers the depth, below its range if need be. The count, the
area per unit, the workload figures and the choice are recorded in the run records.
