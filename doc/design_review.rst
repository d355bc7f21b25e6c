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

Review of the clock tree and power grid as built
------------------------------------------------

The clock tree and the power grid were changed as built. The tree builder's own tree
from the west port replaces the placed trunk, the SRAMs have no clock branch of their
own, and the core has no Metal5 straps. The changed sections of the specification
(Floorplan, Clock tree, Power grid and Budgets) were reviewed in the same way, from
the requirements and the specification alone, with the kit's timing models and
technology abstract where the specification gives no figure. Rows R7, m6 to m8 and C14
describe the plan before this change, and the rows below give how each stands now.
Power and current figures are estimates from the stated assumptions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - SRAM read at the slow corner, from the slowest macro with its clock only 0.01 ns early. The kit's slow 512x32 model gives 6.57 ns of access into a flop at the pin with a sharp clock and 6.66 ns at 0.35 ns of clock-pin transition, inside the budget's 6.70 ns. 8.00 - 0.24 - 0.30 - 1.05 x 6.70 leaves 0.43 ns, and the early clock adds 0.01 ns. The macro's output pins span 650 um of its edge, so its capture flops are on other leaves than its clock pin. If the two paths part where the route from the port ends, 5% OCV on about 1.3 ns of unshared clock path on each side takes 0.13 ns and leaves about 0.30 ns. The case holds, and the loss of the 0.3 ns early clock (m7) costs margin but does not break it.
     - minor
     - None needed. The SRAM read row of the budget should count OCV on the unshared clock path and the clock-pin transition, on which the access tables depend.
     - setup at the slow corner on every ``*_DOUT`` capture after routing, with extracted parasitics and 5% OCV, and each macro's clock-pin transition
   * - K2
     - Hold at the SRAM inputs at the fast corner without the 0.3 ns early clock. The specification gives the early arrival only at the slow corner. Scaled by the insertion delays (1.00 to 1.18 ns against 1.95 to 2.35 ns), it is about 0.005 to 0.14 ns at the fast corner, and next to nothing at the macros that are 0.01 ns early. The 0.34 to 0.42 ns of hold that about 1,000 pins need is thus barely cut, and the 0.1 ns that hold repair pads to adds to it, 0.30 to 0.52 ns a pin. The kit's fast delay cells give about 0.30 ns (``sg13g2_dlygate4sd3_1``, 16.3 um2) and 0.17 ns (``sg13g2_dlygate4sd2_1``, 14.5 um2) into 20 fF, so a pin takes one or two of them, 16 to 31 um2. That is 0.9% to 1.7% of 1.8 mm2 for the SRAM inputs alone, which can leave 0.3% for every other hold repair and for B's 60 ps. The case is unproven, and the Budgets row still counts on the early clock (m8).
     - serious
     - Measure the share on A's routed database, with the SRAM inputs on their own line, before A's netlist freeze. If they take more than about 1.2%, give each macro's clock pins a leaf of their own, driven one level above its capture flops' leaves as m6 had it, because B keeps A's clock tree and cannot add it later. The Budgets row must give the measured share, and the Clock tree section must say whether 0.1 ns is the hold slack that repair aims at.
     - the project's hold-buffer share script at the fast corner on A's routed database, SRAM inputs apart, and on B's database with 60 ps
   * - K3
     - Clock arrival at the end columns with the tree builder's tree from the west port. A spine from the west edge put taps 4.17 mm apart 0.58 to 0.80 ns apart (R7). The tree builder routes from the port to the centre of the sinks and balances from there, which is the unloaded trunk that R7 asked for, built by the tool. The measured skew of 0.39 ns at the slow corner and 0.18 ns at the fast corner counts every register and SRAM clock pin, those of both end columns included, so the end columns are at most 0.39 ns apart, 0.21 ns inside the 0.6 ns limit. 5% OCV on the 1.0 to 1.4 ns of each end's unshared path adds about 0.12 ns to paths between the ends, which the timing reports count. The as-built tree answers R7.
     - minor
     - None. R7 is now met by measurement and not by the tree's structure, so a change of placement can undo it. The project's clock script must run on every routed database and fail above 0.6 ns.
     - the project's clock script at both corners on every routed run; the sign-off clock check on port registers
   * - K4
     - The reason for dropping the trunk. The trials give 0.31 ns of skew with the trunk and 0.25 ns without, but the tree as built has 0.39 ns, above both and above its own aim of 0.3 ns. The specification does not state which clock pins the trial figures count. If they count the same pins as the as-built table, lower skew is no reason to prefer the tree, and the choice rests on insertion delay, 2.85 ns with the trunk against the 3.0 ns limit. The reason as written is unproven.
     - minor
     - State the pin set of each figure and give the insertion-delay margin as the reason. The tree itself needs no change.
     - the run records of both trials and of the as-built tree, over one pin set
   * - K5
     - Port registers against the mean clock arrival. Counted from the mean, the DFI outputs have 8.0 - 2.8 - 0.24 = 4.96 ns, the DFI inputs 4.16 ns and the streams and credits 3.36 ns. A port register 0.11 ns off the mean leaves 4.85, 4.05 and 3.25 ns, against about 0.5 ns of clock-to-output at the slow corner and one buffer between the register at the edge and its pin. The case holds with more than 2.5 ns to spare, and the 0.11 ns is also inside the 0.15 ns of C14.
     - minor
     - None needed.
     - the sign-off port budgets and skew at port registers at both corners
   * - K6
     - Window clock gates clocked 0.8 ns ahead of the last register. A gate's enable then has 8.0 - 0.8 - 0.24 - 0.3 = 6.66 ns from a late register, 0.8 ns less than a register's data input. If a window's enable holds the update of the chosen entry, it lies on the one-cycle command selection, which the requirements name as a known risk, and that loop loses 0.8 ns. The specification does not say where the enables come from. The case is unproven.
     - minor
     - Drive each window's gate enable from registered state, or show the slack of the enable paths in the run records.
     - setup at the slow corner on the 16 gate enable pins after routing
   * - K7
     - B keeps A's clock tree, and B's transition limit on core nets is 0.8 ns against A's 1.2 ns. The Clock tree section states the buffers, the leaf size and the skew aim, but not the transition that the tree is built and repaired to. A clock net between 0.8 and 1.2 ns passes A and fails B, and the ECO may not touch the tree to fix it. The case is unproven.
     - serious
     - Build and repair A's clock nets to 0.8 ns and state it in Clock tree.
     - the transition at the slow corner of every clock net of A's routed database against 0.8 ns; B's sign-off
   * - K8
     - IR drop of a Metal1 rail segment between TopMetal1 straps without Metal5 straps. Assumed are the cells' 0.44 um rail at the kit's 0.135 ohm a square, 0.31 ohm/um, and a middle-band row at 85% utilization with half its area in ungated scan flops. At 0.035 pJ a cycle at each flop's clock pin (the kit's typical model, 1.2 V) the flops draw 0.10 uW per um of row and the logic and clock leaves about as much, 0.17 uA/um, and a VDD rail feeds the rows on both sides. Taken as 1 uA/um to cover the fast corner and bursts, a 75.6 um segment fed at both ends drops ``j r L^2 / 8`` = 0.22 mV. Each stacked via carries 76 uA and, at the abstract's 20 ohm a cut for Via1 to Via4 (five cuts under a 2.2 um strap) and 4 ohm a TopVia1 cut (two cuts), has about 18 ohm, 1.4 mV. The 1.6 mV is 0.15% of 1.08 V. A segment fed from one end only reaches 2.3 mV, and every row segment, the shortest being 130 um in a channel, crosses at least one strap of each net. The case holds, and core Metal5 straps would only cut a drop that is already small.
     - minor
     - None needed.
     - static IR analysis of the routed database with the activity of the sustained workload run
   * - K9
     - Electromigration on the rails and vias. The abstract allows 1 mA per um of Metal1 width (0.44 mA on a rail), 0.4 mA a cut of Via1 to Via4 and 1.4 mA a TopVia1 cut. At 1 uA/um a rail carries at most 38 uA into a via from either side and a stack 76 uA, under a tenth of each limit. Four ``sg13g2_buf_16`` of the clock tree in one segment, each driving 0.4 pF, draw about 66 uA each at 1.32 V and 125 MHz, 0.13 mA each way along the rail, 30% of its limit. A TopMetal1 strap carries about 2.2 mA (K11) against 33 mA. The case holds by estimate. The abstract does not state the temperature of its limits, and the slow corner is at 125 C.
     - minor
     - None needed. The check must use the kit's limits at 125 C where they differ from the abstract's.
     - static IR analysis with electromigration checking on the routed database
   * - K10
     - Routing past the stacked vias. With the rails joined straight to TopMetal1, each crossing of a rail and a strap of its net holds a stack with pads on Metal2 to Metal5, about 13,000 in the logic bands. Under each strap the vertical Metal2 and Metal4 tracks are cut every 7.56 um, about 5 of the 157 tracks in 75.6 um for each strap, 6% for both nets. In a 130 um channel that is 10 to 20 of 270 tracks a layer, which leaves about 2,500 of the 2,700 tracks a row for about 1,000 crossing wires. The stacks form no wall like the rejected straps' every 52.92 um. The case holds.
     - minor
     - None needed.
     - global and detailed routing of the full-size flow in CI, with the overflow and DRC count in the runs table
   * - K11
     - The chip integrator's view. The supply pins stay the TopMetal1 straps over the whole height, and the chip joins them from TopMetal2, so removing the core Metal5 straps changes neither the pins nor a layer that the chip uses. The block's static drop depends on where the chip's TopMetal2 joins the straps, though. A strap of 0.021 ohm a square over 1,515 um has 14.5 ohm and carries about 2.2 mA (about 1.5 mA from an estimated 130 mW of cells over the 70 straps of each net, and about 0.7 mA from the SRAMs below at about 40 pJ an access). Fed at one edge it drops about 16 mV, 1.5% of 1.08 V, fed at both edges 4 mV, and with TopMetal2 at a pitch like its own almost nothing. The specification gives the block the whole 3% and states no source model, while the chip's drop adds to the block's. The pins hold, and the block's share of the IR limit is unproven.
     - minor
     - The specification gives the block 1.5% of the 3% with every strap fed from TopMetal2 at both ends (Power grid), and the integration notes give these crossings and the block's drop there, about 5.4 mV, worked out by hand. The static IR analysis takes each strap as an ideal source along its whole length, so no run has measured the straps' own drop.
     - static IR analysis of the routed database with the straps as ideal sources, and the straps' drop by hand; the block's abstract checked for supply pins on TopMetal1 only and no TopMetal2 shape
   * - K12
     - The core grid now has the figures of the flow's stock grid for the kit, 0.44 um Metal1 rails joined straight to 2.2 um TopMetal1 straps at 75.6 um. The requirements count stock settings alone as no implementation and let the grid use Metal5 and TopMetal1. The SRAM straps, the choice of pins and the rejected trials with their figures make the grid the design's own, and K8 shows that the stock pitch carries the rails with margin. The case holds.
     - minor
     - The Power grid section should say that the core pitch is the kit's and that it was kept for the margin of K8.
     - the sign-off power-grid check on the routed database, with every rail joined to a strap of its net

The specification now answers K4, K7 and K12 in its Clock tree and Power grid
sections, and K11 with the integration notes (Supply). K2 and K6 were settled on the
routed layout of the first full pass (run records, First full pass): all hold repair
took 1,566 buffers, 0.71% of cell area, and setup at the slow corner was met at
every endpoint, the 16 gate enables included, with 0.184 ns to spare. The first full pass also measured the skew of K3
(0.40 ns at the slow corner) and the port registers of K5 (within 0.11 ns of the
mean).

Review of revision C
--------------------

Revision C's clock gating changes the clocking, so its plan (specification, Clock
gating (revision C)) was reviewed in the same way as the first plan, from the
requirements, the specification and C's limits alone. The reviewer worked five cases
through it with figures from the kit's Liberty files: an enable path at the slow
corner with its gate near the root of the tree, scan shift through gated flops, a
reset while gates are closed, hold at gated flops at the fast corner with 60 ps of
uncertainty, and insertion delay with one more level of gates. An earlier reading of
the revision's first outline gave C1 to C4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - A minimum of eight flops for a gate leaves the goal out of reach. Gating every enabled group saves at most about 48 mW of flop power, and 12 mW of that lies in groups under eight flops, so about 36 mW remains before the gates' own power.
     - serious
     - A group is gated wherever its saving at its enable duty exceeds the gate's own power, and fields on one enable share its gates. Synthesis gates sets down to four bits and leaves one-bit sets as multiplexers (1,422 flops, 6.8 mW in A).
     - the power sizing (``make power-sizing-c``) and sign-off's ``power`` on C
   * - C2
     - The reason for A's "no clock gates" was read as a barred cell. The synthesis manual names other causes, among them kept registers.
     - serious
     - A trial synthesis found the cause: a setup bound on the reset inputs, which reach every register's reset pin through the test-mode bypass, makes synthesis take every enable as untimed. C's synthesis drops that bound; kept registers and their pairing stay.
     - C's synthesis log (1,510 gates over 9,731 bits, no multiplexer kept); sign-off's ``rtl`` and ``equiv`` on C
   * - C3
     - Registers that load every cycle, such as the DFI read capture, would hold instead of load if gated, and no proof against A could pass.
     - serious
     - Only registers that hold under a load enable in A are gated; synthesis gates enables only.
     - the equivalence check of C's netlists against A's RTL
   * - C4
     - C's limits in a project-owned file could be relaxed unseen.
     - minor
     - C's limits are locked beside A's and B's.
     - sign-off's ``lock``
   * - C5
     - The power goal has no budget behind it. A held ``sg13g2_sdfrbpq_1`` takes about 3.2 uW at its clock pin at the typical corner, 63% of the 5.07 uW that A's enabled flops average, so part of their power does not go with the clock. A gate takes 2.7 uW closed and 4.6 uW open, so 1,510 gates cost 4.1 to 6.9 mW. With every enable off, the flops give 27 mW net of the gates, and about 9 mW must come from the tree, which the plan does not size.
     - serious
     - The saving was sized from A's per-instance power and each gate's measured enable duty before the first sign-off run: 88.6 mW estimated, of which 14.9 mW from the tree by a per-sink model. Sign-off then measured 99.3 mW on C's first layout. The tree gave about 4 mW of the 14.9 (run record, Revision C power). The goal is locked and stays as it is.
     - ``make power-sizing-c``; sign-off's ``power`` on C's routed layout
   * - C6
     - The plan names no way to prove C against A's RTL. With the enable low and the data pin high, a gated flop's next state in the netlist differs from the RTL's unless the check reads the gate as a load enable.
     - serious
     - The project's equivalence check reads the gates as enables with the synthesis hints, and must fail on a netlist whose gate enable is moved to another register group. Sign-off's ``rtl`` and ``equiv`` prove clock gates as enables too.
     - ``make equivalence-c`` and ``equivalence-c-case`` on the synthesized and routed netlists
   * - C7
     - Insertion delay and skew with the added level. With a gate below A's tree, the slow-corner insertion delay would reach 2.85 ns, and with the 5% derates counted on the whole tree the spread would be 0.74 ns, over 0.6 ns. The plan did not say which figure the limits hold.
     - serious
     - The limits hold insertion delay and skew as measured for A and B, over every register and SRAM clock pin without derates, at each corner; the derates enter the timing checks. The specification now says so. The tree builder places each gate where a leaf buffer would be.
     - the project's clock measurement at both corners on C's routed layout; sign-off's ``clocks``
   * - C8
     - The enable budget was overstated. With the source register late, the gate early, 5% OCV, the source's clock-to-output, 240 ps of uncertainty and the gate's 0.22 ns setup, about 6.3 ns remain for the enable logic, not the period less the gate delay and setup. A's multiplexer path had about 6.1 ns, so no path loses time.
     - minor
     - The specification gives the budget as worked here.
     - sign-off's clock-gating setup checks at the slow corner in both modes
   * - C9
     - C's section held IR drop to 3%, while the drops of the levels add and the specification gives the block 1.5%.
     - serious
     - The section now holds C to the block's share of 1.5%. The locked limit and the project's layout measurement stay at 3%, and the README gives C's measured drop against the share.
     - sign-off's ``ir``; the project's layout measurement
   * - C10
     - "Keeps A's scan chains" cannot hold, since chains are stitched by location after C's own placement.
     - minor
     - C keeps the 17 chains, their ports and clocks; the order follows C's placement, and the scan flush runs on C's netlist and chain list.
     - ``make layout-checks-c`` (scan flush through every chain)

The reviewer also worked scan shift and capture, a reset with gates closed, hold at the
gated flops, the fast-corner insertion delay, the port registers, the SRAM read path
and the synthesis constraint change, and found each to hold. Hold repair on the
extra level adds buffers, so the hold-buffer share is read from C's layout.
