Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it: normal operation, limits, errors, mode changes and the
budgets. A second reading of the plan added five cases on full queues, out-of-order
completion, flushes, fairness and resets. The table keeps each finding, the fix that
the specification now holds, and the test or run that covers it. Bench runs are named
by their ``+test`` argument.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Two inputs send 32-cell packets to output 0. A round robin that alternates cell by cell fills the output's 32 reorder slots with 16 cells of each packet, neither completes and the output deadlocks; with 64-byte packets one packet lands inside the other.
     - serious
     - Each output serves one packet at a time: it requests the header cell, waits for the header, requests the rest of that packet and only then moves on.
     - bench ``fairness``; message model
   * - R2
     - The 16-byte in-band header makes a 64-byte frame two cells, so 64-byte frames at line rate on all eight ports would need a cell every 5.3 cycles against the budget of 8.
     - serious
     - None. SEC-DED per 72-bit beat leaves no spare DRAM bit and no SRAM is left for out-of-band framing. The rate counts cells, and the cell cost is ``ceil((n + 16) / 64)``.
     - bench ``small_frames`` reports the packet rate beside the workload's cell rate
   * - R3
     - With 16 credits for an output, a 32-cell packet never completes and no credit returns. With credits as bare pulses, a reset of one side loses or invents credits.
     - serious
     - At least 32 credits an output; ``CREDIT_INIT`` refuses less; ``core_rst_n`` restores the initial counts, and the switching core's egress side is reset with the block.
     - bench ``credits`` (32 credits with 32-cell packets, a refused write of 31, a core reset in mid-traffic with credits outstanding)
   * - R4
     - A double-bit error in the header of a 2-cell packet reads its length as 33 cells, so the output waits forever; a smaller wrong length swallows the next packets' cells.
     - serious
     - The header's two halves are identical; a header that neither half frames flushes the VOQ's readable cells and is counted; the ingress drops packets over 2,032 bytes.
     - bench ``ecc`` (one header half, both halves, an oversize packet)
   * - R5
     - "Nearest 100,000 cells" alone can pick a window depth whose workload misses 8.0 cycles per cell.
     - serious
     - The depth is the one nearest 100,000 cells among those that meet 8.0 cycles per cell each way, counted without the mapper's buffers.
     - bench ``workload`` at the chosen depth, with the cell count in the run records
   * - R6
     - Back-to-back macro rows at their natural spacing break the NWell and Metal2 spacing rules, and at zero gap the 256x32's supply stripes touch the 512x32's.
     - serious
     - Back-to-back rows stand 5 um apart.
     - the kit's DRC on the first GDS
   * - R7
     - A clock spine fed from the west edge puts taps 4.17 mm apart 0.58 to 0.80 ns apart at the slow corner.
     - serious
     - An unloaded trunk to the centre of the middle band and a balanced tree of equal branches to one tap per column.
     - the project's clock script at both corners; the sign-off clock check on port registers
   * - R8
     - The limits hold neither insertion delay nor skew, so a 3.4 ns tree would pass.
     - serious
     - No change to the limits, whose figures count one level's registers and leave out the macros' clock pins. The project's own script measures both over every register and SRAM clock pin at both corners.
     - the project's clock script, seen to fail once on a bad input
   * - R9
     - The size ceiling of 200,000 cells lets the size check pass 300,000 synthesized cells.
     - serious
     - No change: the value is a ceiling at twice the estimate. The machine's capacity of about 150,000 synthesized cells is held by the sizing rule.
     - first synthesis count in the run records

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - m1
     - For half of all lengths, the header write and the last data beat meet on staging port A in the ``tlast`` cycle.
     - minor
     - The header is written in the next cycle, when the next packet's first beat goes to SRAMs 4 to 7.
     - bench ``workload`` with back-to-back packets of every length class
   * - m2
     - A write latency of 3 splits a staging word over two DFI words.
     - minor
     - Writes go on phase 1 and reads on phase 0, so each burst starts on phase 0.
     - the DRAM model's alignment checks in every run
   * - m3
     - A finished write and a read request meet on one pending table about every 500 cycles.
     - minor
     - One push a table a cycle; the read is held for a cycle.
     - bench ``workload`` and ``skewed``
   * - m4
     - The register-port pattern of the limits also caught ``reg_clk`` and ``reg_rst_n``.
     - minor
     - The limits name the register port's pins one by one; the resets have their own crossing entries.
     - ``signoff --early``
   * - m5
     - A read two cycles after a write waits for the turnaround and reaches the DFI near cycle 10.
     - minor
     - "Bank idle" in the seven-cycle bound also means no turnaround pending; the bench measures both cases apart.
     - bench ``latency``
   * - m6
     - A macro and its 34 capture sinks cannot share one clock leaf under the fanout limit of 8.
     - minor
     - One clock branch per macro, with a driver for its clock pins and several leaves for its flops.
     - the sign-off electrical check after the clock tree
   * - m7
     - The SRAM read margin is about 0.4 ns, not 0.6, with the scan flop's setup.
     - minor
     - The budget uses it, and each macro's clock pins arrive about 0.3 ns ahead of its capture flops.
     - placed and routed timing
   * - m8
     - SRAM input hold takes most of the hold-buffer budget.
     - minor
     - The macros' early clock cuts it, and the hold budget counts SRAM inputs on their own line.
     - the project's hold-buffer share script

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - An output whose link is down stops returning credits. Its VOQs fill, and with no rule for a full VOQ the ingress waits for a free slot, the staging buffer fills and traffic to every other output stops.
     - serious
     - A packet is admitted only when its VOQ holds at most ``QUEUE_LIMIT - 288`` cells; otherwise it is dropped whole and counted, and a full VOQ never holds ``s_axis_tready`` low. ``QUEUE_LIMIT`` can be set low to test this in a short run.
     - bench ``queue_limit``
   * - S2
     - Cells complete out of order across banks. If counts free VOQ slots and mark cells readable as they complete, a write can reuse a slot whose read is still waiting, and a later packet can become readable before an earlier one.
     - serious
     - Packets become readable in arrival order (staging slots retire in order), and VOQ slots are released in egress drain order.
     - message model; bench ``workload`` and ``queue_limit``
   * - S3
     - A flushed VOQ's discarded cells never reach the switching core, so their credits never return and the output hangs once its credits fall below one packet.
     - serious
     - A discarded cell returns its credit. With header-first reads only the header cell is ever discarded after being requested.
     - bench ``ecc`` (a flush, then a 32-cell packet with 32 initial credits)
   * - S4
     - A grant that covers a VOQ's whole readable backlog can keep one VOQ for over 100 ms while other sources of the output wait.
     - serious
     - A grant covers one packet, so a waiting VOQ is served after at most one packet from each other source.
     - bench ``fairness``
   * - S5
     - A core reset in mid-packet leaves the ingress source mid-packet, and its remaining beats are stored as a packet with a valid header.
     - serious
     - The ingress source must be reset with the block; the interface specification states it.
     - bench ``resets`` (a reset at each beat position)

Review of the changed plan
--------------------------

The specification that carries these fixes was reviewed again in the same way, from
the requirements and the two specifications alone. The table keeps each finding and
what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A bank's oldest entry hits its open row in the waiting direction while the current direction's only candidate needs another row. If the precharge rule follows the oldest entry of both windows, neither issues until refresh closes the row; if it follows the current direction, a batch of row hits can starve an old entry.
     - serious
     - The precharge and open-row rules follow the current direction's window. A direction is issuable only when a command is legal now under every timer and row rule. An entry that has been its window's oldest for 256 cycles is served ahead of row hits and forces a change of direction.
     - scheduler unit bench (directed cases for both directions, starvation and direction age)
   * - C2
     - ODT tied to the DFI data cycles stays high for a READ that tWTR allows once ``TPHY_WRLAT`` is 7 or more.
     - serious
     - ODT is 1 for the write command's cycle and the three after it, which covers the burst at the DRAM whatever ``TPHY_WRLAT`` is.
     - the DRAM model's ODT check in every bench run
   * - C3
     - ``reg_rst_n`` asserted asynchronously on the core side can clear the handshake in the setup window of a register write, leaving some bits of ``QUEUE_LIMIT`` old and some new, past the range checks.
     - serious
     - ``reg_rst_n`` reaches the core side through a synchronizer on both edges, and the held access fields have no reset.
     - bench ``resets`` (register reset in each cycle of a transfer)
   * - C4
     - A read burst that arrives after a core reset, with no read outstanding, would be paired with the next read and misroute every later cell.
     - serious
     - Read data with no read outstanding is ignored, and the PHY must be reset or initialized again with the block.
     - bench ``resets``
   * - C5
     - An oversize packet that is never committed would hold its staging slots for good.
     - serious
     - Already handled: its slots are given back at once. The interface specification now says so, and that a packet dropped for a full VOQ is never staged.
     - bench ``ecc`` (oversize packet), ingress unit bench
   * - C6
     - The stream output budget seems to leave no room for 2.3 ns of clock insertion.
     - serious
     - No change: port budgets count from the mean clock arrival at the registers, so the insertion delay does not enter them. The budget table now says so.
     - sign-off timing after the clock tree
   * - C7
     - The interface counted a VOQ's cells from a packet's last beat and the design from the write walker, so the drop rule could not be checked exactly.
     - serious
     - Occupancy is defined once, as the design counts it, and the interface gives the band that the ports can show: always admitted at or below ``QUEUE_LIMIT - 288`` cells in flight, always dropped above ``QUEUE_LIMIT + 1``.
     - bench ``queue_limit``
   * - C8
     - A single beat with ``s_axis_tkeep`` 0 gives a packet of 0 bytes, whose header is invalid and flushes its VOQ.
     - serious
     - A last beat with no keep bit set counts as 16 bytes.
     - bench ``registers`` and ``skewed`` (tkeep patterns)
   * - C9
     - Two-bit ECC counts cannot hold four corrected beats of one word.
     - minor
     - The counts are three bits.
     - bench ``ecc``
   * - C10
     - The two specifications named different pins as the clock gates' test enable.
     - minor
     - ``scan_en`` opens the clock gates; ``test_mode`` only bypasses the reset synchronizers.
     - sign-off shift mode
   * - C11
     - The insertion delay stages add up to 2.15 ns, not 2.3, and the west edge has 117 pins, not 120.
     - minor
     - Both figures corrected.
     -
   * - C12
     - The throughput budget counted the data bus only, while nearly every cell misses its row and needs three commands at one a cycle.
     - minor
     - The budget now counts the command bus: 6 of every 8 command cycles, a ceiling of about 2.67 cells per 8 cycles, and refresh at about 2.5%.
     - bench ``workload``
   * - C13
     - No PHY read latency bound and no size for the outstanding-read FIFO.
     - minor
     - The PHY returns the first word within 21 cycles of the first ``dfi_rddata_en`` cycle, which the 16-entry FIFO covers; the header round trip is in the budget table.
     - bench runs with the DRAM model's latency bounds
   * - C14
     - SRAM clocks 0.3 ns early against a 0.6 ns skew figure could put 0.9 ns between a port register and a macro.
     - minor
     - Register arrivals are held within 0.15 ns of their mean, so skew over every register and SRAM clock pin stays within 0.6 ns.
     - the project's clock script (not yet run)
   * - C15
     - ``T_REFI`` of 0 makes refresh always due; range checks on bits above a field and the load time of ``CREDIT`` were not stated; the tRTP reference was missing.
     - minor
     - ``T_REFI`` below 100 is refused, checks apply to the whole write value, ``CREDIT`` loads at reset and at enable, and the BL8 rule ``2 + max(T_RTP, 2)`` is stated.
     - bench ``registers``; the DRAM model's tRTP check
   * - C16
     - Some outcomes were tied to internal cycles that the ports cannot show.
     - minor
     - The register read, ``QUEUE_LIMIT`` and flush outcomes are now stated in windows that the ports show.
     - bench ``registers``, ``queue_limit``, ``ecc``
   * - C17
     - Whether a header half or an unused beat sets ``m_axis_tuser`` was not stated.
     - minor
     - Any uncorrectable beat of the packet's cells but the two header halves sets it, unused beats of the last cell included.
     - bench ``ecc``
