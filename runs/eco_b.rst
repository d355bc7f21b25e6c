Revision B by ECO
=================

Revision B raises the hold uncertainty from 40 to 60 ps and lowers the transition
limit on core nets from 1.2 to 0.8 ns. Everything else stays as in revision A:
function, pins, clock tree, SRAM placement and grid. The ECO is a script on revision
A's routed database. It repairs transitions and hold on the parasitics that sign-off
extracts, routes only the nets that it changed, and writes revision B as the flow
variant ``b`` beside A's ``base``.

The ECO on revision A's closed layout, and revision B's sign-off, are in `Revision B on the
closed revision A`_ at the end; the sections before it record the first trials. Those
runs started from the routed database of revision A that the flow built at
21:53 UTC on 2026-12-23 (last commit then ``16ac585``), copied to a build folder of
its own. The ECO files were those of this record's commit, on a checkout of
``b68c219``.

What was run
------------

::

    make -f Makefile -f tools/eco.mk eco-b eco-compare eco-compare-case \
      FLOW_DIR=build/h_eco/flow FLOW_THREADS=4 FLOW_PIN="taskset -c 12-14"    # 8 to 9.5 min
    signoff run signoff/pbc_b.toml -D flow=build/h_eco/flow -j 4 \
      --only slack,electrical,frozen,equiv,goals --out build/h_eco/so_b2      # 16 min 40 s
    make measure-layout MEASURE_DEF=.../b/6_final.def MEASURE_SDC=eco/func_b.sdc ...

The two extractions take 2 min each, the ECO itself 1 min, and the flow's final
report and GDS merge 1 min. Two runs from a clean build folder wrote the same DEF,
byte for byte.

Revision A against B's limits
-----------------------------

Sign-off extracts the layout once with the kit's rules and times each corner on
its own copy of the SPEF, with capacitance scaled by 1.12 at the slow corner and by
0.88 at the fast one. The ECO reads the same parasitics. The place and route tool's
own extraction gave about 9% more capacitance on nets under 10 fF and 65 ps less
setup slack than sign-off, so the SPEF comes from OpenROAD with sign-off's commands and cut
resistances (``eco/extract.tcl``). Timed in one session with both modes and both
corners, revision A then read within 2 ps of sign-off's own run on the same database.

At the slow corner 42 nets were over 0.8 ns, the same in both modes, with the worst
at 1.155 ns (``u_reorder.gen_sram[0].u_sram._279_/A``). No clock, reset, scan enable
or SRAM output net was among them.

.. list-table:: Nets over 0.8 ns in revision A, slow corner, by driver and unit
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Repair buffers
     - Total
   * - ``u_queue``
     - 12
     - 0
     - 0
     - 12
   * - ``u_reorder``
     - 2
     - 3
     - 5
     - 10
   * - ``u_scheduler``
     - 8
     - 1
     - 0
     - 9
   * - ``u_staging``
     - 0
     - 7
     - 0
     - 7
   * - ``u_ingress``
     - 2
     - 0
     - 0
     - 2
   * - ``u_dfi_write``
     - 1
     - 0
     - 0
     - 1
   * - not traced to a unit
     - 0
     - 0
     - 1
     - 1
   * - total
     - 25
     - 11
     - 6
     - 42

The gates are drive-1 cells (``nand4_1``, ``a22oi_1``, ``o21ai_1``, ``inv_1``) in
the queue's read requesters and the command select, each driving one to six loads
over 130 to 970 um. The registers are the SRAM wrappers' read-data registers, which reach
their loads over 370 to 960 um. The three worst nets are a chain of revision A's
repair buffers (a ``dlygate4sd3_1`` and two ``buf_1``) in front of reorder SRAM 0.

Hold was no cause for repair. With 60 ps of uncertainty no end failed at either
corner or in either mode. The worst stood at +0.005 ns at the fast corner
(``u_staging.gen_sram[2].u_sram.u_macro/A_DIN[0]``). When hold repair started, five
ends were under the +0.02 ns that the flow keeps in hand. Setup was +0.035 ns at the slow corner.

Method
------

The script first marks what must not change: the 3,273 clock nets, the 3,255 clock
buffers and gates, the 20,309 registers, the 24 SRAMs and both supply nets get
dont_touch, and the cells among them get FIRM placement. Registers are held as well,
because a moved register is a moved sink of the clock tree. It removes the fillers
and opens an incremental global route.

``repair_design`` sizes and buffers against 0.8 ns with 12% of the limit in hand.
The slow corner's SPEF already carries the factor of 1.12, but each net that the
repair changes is estimated at nominal capacitance until it is routed, and the margin
covers that. With the margin 189 nets needed repair, not 42. ``repair_timing`` then
restores setup to +0.05 ns without moving cells, and pads hold to +0.02 ns at both
corners only where an end is under it. By default the tool's hold repair also pads
ends that meet the margin narrowly, and a first run that way added 489 buffers for
the same five ends.

All cells that kept their size are locked around ``detailed_placement``. The nets of
added, resized and moved cells lose their wires, the incremental global route closes,
and the router completes them. Fillers go back into the rows, the marks are cleared,
the new cells join the supply, and the script writes ``6_1_fill.odb`` and the
functional constraints. The flow's own final report and GDS merge then write B's
database, DEF, netlist, SPEF and GDS.

Changed instances
-----------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Of which
   * - added
     - 150
     - 141 transition buffers, 9 hold buffers
   * - removed
     - 0
     -
   * - resized
     - 127
     - 90 larger, 36 smaller, 1 delay cell made a buffer
   * - moved
     - 50
     - all among the resized, none of the unchanged cells
   * - total
     - 327
     - of the 3,000 allowed

The router rerouted 607 nets, against 525 whose pins changed. The hold buffers take
0.58% of the cell area in revision B (1,150 cells, 14,268 um2, of which the ECO added
65 um2), as in A. Cell area grew by 1,417 um2 to 2,444,445 um2, and static IR drop is
0.32% on VDD and 0.27% on VSS.

Revision B at sign-off
----------------------

Equivalence with revision A's final netlist, the frozen checks (logic, ports, pins,
pin order, outline and clock tree, with no change each), slack and electrical all
passed. The comparison of SRAMs and supply wiring passed, and failed as it must on
a copy with one SRAM moved by 10 um.

.. list-table:: Worst slack and transition of revision B
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Worst transition (ns)
   * - func
     - slow
     - +0.068
     - +0.080
     - 0.734 of 0.8
   * - func
     - typical
     - +1.805
     - +0.078
     - 0.277 of 0.476
   * - func
     - fast
     - +2.293
     - +0.022
     - 0.173 of 0.38
   * - shift
     - slow
     - +1.786
     - +0.080
     - 0.734 of 0.8
   * - shift
     - typical
     - +4.180
     - +0.078
     - 0.277 of 0.476
   * - shift
     - fast
     - +5.512
     - +0.022
     - 0.173 of 0.38

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - A against B's limits
     - B
   * - nets over 0.8 ns, slow corner
     - 42
     - 0
   * - worst transition, slow corner
     - 1.155 ns
     - 0.734 ns
   * - hold ends under 60 ps of uncertainty
     - 0
     - 0
   * - worst hold, fast corner
     - +0.005 ns
     - +0.022 ns
   * - worst setup, slow corner
     - +0.035 ns
     - +0.068 ns
   * - hold buffers, share of cell area
     - 0.58%
     - 0.58%

The worst transition at the slow corner is now on the scan enable tree
(``u_resets.u_core.u_sync.first_stage`` at SCE), which revision A built and the ECO
left as it was.

What failed or went unchecked
-----------------------------

* The goals check ended in ERROR because the throughput and die-area figures come
  from checks that this run left out. The ECO's own goal, at most 3,000 changed
  instances, passed at 327.
* The router moved short pieces of three clock leaf nets to make way
  (``clknet_leaf_1424_core_clk``, ``clknet_leaf_1682_core_clk`` and
  ``clknet_leaf_27_u_scheduler_gen_bank_1__u_read_window__0001_``), by a few
  micrometres each. Neither dont_touch nor routing the clock nets first kept them in
  place. The frozen clock tree check compares cells, places and sinks, and passed.
  Timing includes the new wires.
* Five new nets end at SRAM inputs without an antenna diode beside the pin: the
  hold buffers into ``A_DIN``, with 30 to 42 um of wire each. The diode stayed on
  the driver's side of the net. Revision A has 81 such nets from its own repairs.
  The kit's stricter antenna deck was not run.
* DRC, LVS, antenna, routing, placement, grid, IR, crossings, clocks and the
  constraint checks of sign-off were not run on revision B. The router ended the ECO
  with no violation, after four antenna jumpers.

Revision B on the closed revision A
-----------------------------------

What was run
~~~~~~~~~~~~

* ECO run: ``make eco`` at commit ``b4a20fe`` on revision A's closed layout as
  ``make flow-finish`` rebuilt it (its DEF and netlist equal those of a clean checkout
  of the same commit byte for byte), 8 threads for the flow's steps and 4 for the ECO,
  2026-12-24 04:15 to 04:22 UTC. The ECO files are those of ``81984e1``.
* Sign-off run: ``signoff run signoff/pbc_b.toml`` inside the clean-checkout
  ``make signoff`` of commit ``b4a20fe``, 2026-12-24 07:12 to 08:58 UTC, on a B
  database equal to the ECO run's byte for byte (DEF and netlist):
  ``SIGNOFF PASS pbc_b: 29 passed; not applicable: lock, rebuilt, levels, faults,
  record`` (``runs/signoff_both.rst``). Its figures equal the trial run's below.
* Trial run: ``signoff run signoff/pbc_b.toml -j 6 --only`` with every check but
  ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``rebuilt``,
  ``levels``, ``faults`` and ``record``, on the database of the ECO run, 2026-12-24
  04:24 to 05:27 UTC. Every check that it ran passed except ``goals``, which needs the bench's
  figures that the run left out.
* Project checks: ``make layout-checks-b`` on the database of the ECO run (routed-layout
  check, equivalence of B's netlist with the RTL, four-state netlist simulation, scan
  flush, clock and layout measurements), all passed.

Revision A against B's limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO times revision A on the flow's final extraction (``6_final_rc``, sign-off's
commands and cut resistances) with B's constraints, both corners and both modes in one
session.

* Transition: 38 nets over 0.8 ns at the slow corner, the same in both modes, worst
  0.948 ns. 21 are driven by gates (8 in ``u_scheduler``, 4 in ``u_ingress``, 4 in
  ``u_queue``, 3 in ``u_reorder``, 2 in ``u_registers``), 10 by the read-data registers
  of the SRAM wrappers (5 in ``u_reorder``, 5 in ``u_staging``), 6 by A's own repair
  buffers, and one is a port's net. No clock, reset, scan enable or SRAM output net is
  among them.
* Hold with 60 ps: no end misses at either corner in either mode. The ECO's timer reads
  the worst at +0.040 ns (func, at ``u_reorder.gen_sram[0].u_sram.u_macro/A_ADDR[3]``)
  and +0.065 ns (shift, ``u_dfi_read.captured_data[3]``).
* Setup at the slow corner: +0.117 ns func, +0.346 ns shift.

Changed instances
~~~~~~~~~~~~~~~~~

``repair_design`` with 12% of the limit in hand found 188 nets to repair, sized 93
cells and added 122 buffers on 113 nets; setup and hold repair found nothing to do.
Sign-off's goal counts the change against A's routed database:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Of which
   * - added
     - 122
     - transition buffers; no hold buffer
   * - removed
     - 0
     -
   * - resized
     - 91
     -
   * - moved
     - 30
     - all among the resized; no cell that kept its size moved
   * - changed instances
     - 243
     - of the 3,000 allowed (sign-off's ``cells_changed``)

The router wired 431 nets again and ended with no violation, after five antenna
jumpers. Two clock leaf nets (``clknet_leaf_808_core_clk`` and
``clknet_leaf_37_u_scheduler_gen_bank_6__u_read_window__0001_``) have wiring that
differs from A's, compared net by net in the two DEFs: the router moved short pieces
of them to make way, although the clock nets were marked dont_touch. Sign-off's frozen
clock tree check (cells, places and sinks) found no change, and timing includes the
new wires.

Hold buffers are 1,396 cells of 15,604 um2, all from A's flow, which is 0.66% of B's
cell area of 2,355,254 um2 (``make layout-checks-b``, layout measurement). Cell area
grew by 1,225 um2 over A's.

Revision B at sign-off
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst slack and transition of revision B, trial run
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold with 60 ps (ns)
     - Worst transition (ns)
   * - func
     - slow
     - +0.159
     - +0.190
     - 0.707 of 0.8
   * - func
     - typ
     - +1.816
     - +0.113
     - 0.218 of 0.476
   * - func
     - fast
     - +2.356
     - +0.064
     - 0.141 of 0.38
   * - shift
     - slow
     - +0.103
     - +0.190
     - 0.707 of 0.8
   * - shift
     - typ
     - +3.168
     - +0.113
     - 0.218 of 0.476
   * - shift
     - fast
     - +4.870
     - +0.064
     - 0.141 of 0.38

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - A against B's limits (ECO's timer)
     - B (sign-off)
   * - Nets over 0.8 ns, slow corner
     - 38
     - 0
   * - Worst transition, slow corner
     - 0.948 ns
     - 0.707 ns (``rebuffer11712/A``)
   * - Worst hold with 60 ps, fast corner
     - +0.040 ns
     - +0.064 ns (``dfi_rddata_w0[3]`` to ``u_dfi_read.captured_data[3]``)
   * - Worst setup, slow corner, func
     - +0.117 ns
     - +0.159 ns
   * - Worst setup, slow corner, shift
     - +0.346 ns
     - +0.103 ns (recovery of ``core_rst_n`` at a reorder read-data register)
   * - Hold buffers, share of cell area
     - 0.66%
     - 0.66%

Two figures differ between the ECO's timer and sign-off:

* Hold at the fast corner. On A's database the ECO's timer reads +0.040 ns at an SRAM
  address pin, where sign-off reads A at +0.084 ns with 40 ps and B at +0.064 ns with
  60 ps, on a port path. The ECO loads both corners in one session, sign-off one at a
  time; the ECO's figure is the lower one, so it errs towards more repair, and with
  ``-hold_missed_only`` it added no buffer.
* Shift-mode setup fell from +0.341 ns (sign-off, A) to +0.103 ns. The worst path is the
  raw ``core_rst_n`` input, bounded by its 8 ns ``set_max_delay``, through the test-mode
  reset bypass (``_2165_``) and the reset tree to a register's RESET_B. The transition
  repair added one buffer, ``load_slew48860``, behind ``load_slew42724`` on this path,
  which carries 22 buffers from the pin to the bypass, and the path grew by 0.24 ns.
  The path is met; a later ECO that touches the reset input should look at it first.

Equivalence of B's netlist with A's final netlist (``equiv``) and with the RTL
(``rtl``), and the frozen keys (logic, ports, pins, pin order, outline, clock tree, no
change each) passed at sign-off. The project's own equivalence of B's final netlist
with the RTL, the comparison of SRAMs and supply wiring with A (unchanged; the failing
case fails on one SRAM moved), the routed-layout check, the four-state netlist
simulation and the scan flush of all 17 chains passed.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* B's clock measurement reads A's functional constraints (``constraints/func.sdc``),
  since it measures clock arrivals alone, which the hold uncertainty does not change.
* The hold-buffer count takes the buffers named ``hold<n>``; the layout measurement
  compares it with the count in A's flow logs, as the ECO added no hold buffer.
* The kit's extra DRC rules and its density rules were not run (sign-off's ``drc``
  leaves them out over 10,000 cells).
* Sign-off's ``antenna`` check passed. The stricter antenna deck's result on B's GDS is
  in ``runs/signoff_both.rst``.
