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
