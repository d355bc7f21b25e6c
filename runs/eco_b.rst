Revision B by ECO
=================

Revision B raises the hold uncertainty from 40 to 60 ps and lowers the transition
limit on core nets from 1.2 to 0.8 ns. Everything else stays as in revision A:
function, pins, clock tree, SRAM placement and grid. The ECO is a script on revision
A's routed database. It repairs transitions and hold on the parasitics that sign-off
extracts, routes only the nets that it changed, and writes revision B as the flow
variant ``b`` beside A's ``base``.

The ECO on revision A's closing layout is in `On the closed revision A`_ at the end.
The runs before it started from the routed database of revision A that the flow built at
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

On the closed revision A
------------------------

``make eco-b eco-compare eco-compare-case FLOW_DIR=build/flow3 FLOW_THREADS=4`` ran at
commit ``bc90f4e`` (ECO scripts as at ``81984e1``) on the trial layout ``flow3``, whose
DEF and netlist equal those of A's closing run byte for byte. The ECO now reads the
flow's own final extraction of A (``6_final_rc``), which is sign-off's, and B's final
steps extract B the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - A against B's limits
     - B
   * - Nets over 0.8 ns, slow corner, both modes
     - 38 (worst 0.948 ns)
     - 0 (worst 0.707 ns)
   * - Hold ends under 60 ps, fast corner
     - 0 (worst +0.040 ns func, +0.065 ns shift)
     - 0 (worst +0.040 ns func, +0.065 ns shift)
   * - Worst setup, slow corner
     - +0.117 ns func, +0.346 ns shift
     - +0.159 ns func, +0.099 ns shift

The nets over 0.8 ns in A are 21 driven by gates (8 in ``u_scheduler``, 4 in
``u_ingress``, 4 in ``u_queue``, 3 in ``u_reorder``, 2 in ``u_registers``), 10
register outputs of the SRAM wrappers (5 in ``u_reorder``, 5 in ``u_staging``), 6 of
A's own repair buffers and one port. The ECO added 122 cells (transition buffers,
none for hold), removed none, resized 91 and moved 30 of those, 243 changed instances
against the 3,000 allowed, and routed 431 nets again. The SRAMs and supply wiring are
unchanged (``eco-compare``), and the failing case fails on the moved SRAM. B's whole
sign-off run had not been made on this database when this section was written.
