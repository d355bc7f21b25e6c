First full pass: scan, clock tree, routing and GDS
==================================================

The placed design of the placement trial was taken through scan stitching, the
clock tree, timing repair at both corners, global and detailed routing, antenna
repair, fill and GDS. All figures below are from the layout of commit ``e17087b``
(flow run of 2026-12-23, 17:37 to 17:40 UTC, 8 pinned threads, synthesis unchanged
from the placement trial), unless a row names another run.

.. image:: pbc_routed.png
   :alt: Routed pbc without the supply nets and the two top metals

What was run
------------

::

    make flow-finish FLOW_THREADS=8   # floorplan to GDS in 3 min 17 s
    make -j 4 layout-checks           # early sign-off, floorplan, routed layout, equivalence,
                                      # four-state simulation and scan flush, each with its failing case
    make measure                      # clock, utilization, hold-buffer and IR figures
    signoff run signoff/pbc.toml      # whole sign-off, from a clean checkout of e17087b

Global routing
--------------

The first route stopped with 118,947 overflowed tracks. The congestion report
showed vertical overflow in horizontal stripes every 52.92 um across the whole
core, the pitch of the core grid's Metal5 straps. Each strap lay over a rail of its
own net and was joined to it along the whole overlap, so the via stacks walled off
Metal2 to Metal4 for north-south routes. Easing the layer adjustments from 0.65,
0.5, 0.15 and 0.15 to 0.3, 0.3, 0.1 and 0.2 changed nothing (118,336). Moving the
straps between the rails left rails near them without vias to TopMetal1, which the
grid generator refused (PDN-0179). The core grid now has no Metal5 straps: the rails
join TopMetal1 directly, and Metal5 carries supply only over the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Core grid
     - Overflow
   * - route 1
     - Metal5 straps joined to the rails, adjustments 0.65 / 0.5 / 0.15 / 0.15
     - 118,947
   * - route 2
     - the same, adjustments 0.3 / 0.3 / 0.1 / 0.2
     - 118,336
   * - route 3
     - TopMetal1 straps only, adjustments 0.3 / 0.3 / 0.1 / 0.2
     - 0 (tightest gcell 113%)

Detailed routing then took 14 to 23 seconds with no violation and no antenna
fault. Before global routing a diode was placed beside each SRAM pin and each gate
input that an SRAM output drives (8,160), on the belief that the SRAMs' abstracts
have no antenna values. Antenna repair added 42 more after global routing and 26
after detailed routing.

Correction: the kit's SRAM abstracts do carry antenna values (ANTENNAGATEAREA on
314 inputs of the 512x32 and 310 of the 256x32, ANTENNADIFFAREA on the 64 outputs
of each), so the router's antenna check sees these nets. The blanket diodes were
removed later, and the router's own repair places the few that its check asks for
(run record "Revision A closure", Antenna diodes).

Clock tree
----------

With the stock buffer choice the tree builder kept to the smallest buffers and
built a tree 11 to 15 levels deep. The trials below ran in a copy of the flow from
the same placement; the figures are the tree builder's own report at the slow
corner, before timing repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Insertion delay
     - Tree skew
   * - stock cells, skew aim 0.4 ns
     - 11 to 15
     - 2.11 to 2.50 ns
     - 0.395 ns
   * - drive 4 to 16 buffers, skew aim 0.3 ns
     - 11 to 13
     - 2.10 to 2.35 ns
     - 0.245 ns
   * - six placed ``sg13g2_buf_16`` from the port to the centre, tree below
     - 15 to 19
     - 2.53 to 2.85 ns
     - 0.312 ns
   * - the same trunk, trunk end and the 16 gated nets built as separate trees
     - 9 to 15
     - gated trees up to 2.6 ns apart
     - unbalanced

The plan's placed trunk made the tree later and no better balanced, so the flow
uses the tree builder's tree from the port with drive 4 to 16 buffers. The trunk
script was not kept. After scan stitching the built tree reported 2.23 to 2.55 ns
and 0.32 ns.

Measured on the routed layout with extracted wires, without derates
(``make measure``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - ``core_clk`` insertion delay, 20,260 pins, 48 of them on SRAMs
     - 2.166 to 2.562 ns
     - 1.068 to 1.316 ns
     - 3.0 ns
   * - ``core_clk`` skew
     - 0.396 ns (0.632 with the 5% derates, not judged)
     - 0.249 ns
     - 0.6 ns
   * - ``reg_clk``, 81 pins, latest arrival and skew
     - 0.676 ns, 0.015 ns
     - 0.338 ns, 0.007 ns
     - 3.0 ns, 0.6 ns
   * - port registers against the mean arrival
     - -0.102 to +0.061 ns
     - -0.039 to +0.062 ns
     - 0.3 ns
   * - SRAM clock minus its capture flops' mean
     - -0.274 to +0.038 ns
     - -0.140 to +0.008 ns
     - about -0.3 ns in the plan, reported only

The SRAMs do not get the plan's own early branch. Setup and hold were met without
it, so it was left out; the design review's section on the clock tree and power
grid as built works the cases through.

Scan
----

The hook after global placement stitches 20,293 flops into 16 chains of 1,263 or
1,264 on ``core_clk`` and one of 81 on ``reg_clk``, ordered by location in lanes
six rows high, with about 440 mm of chain wire. It replaces the 3,596 buffers that
placement had put on ``scan_en`` (43 levels) with a placed tree of 3,766 buffers,
fanout 8 at most and 0.69 ns of worst slew. The flow times ``scan_en`` at the shift
clock (five ``core_clk`` periods) and against each chain's own clock, so that hold
repair reaches the shift paths. The flush simulation of ``6_final.v`` passes on all
17 chains and fails on a copy with one chain cut.

Timing, area and power
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup, slow corner, ``func``
     - +0.184 ns
     - ``make check-route`` (the flow's one SPEF for both corners)
   * - hold, fast corner, ``func``
     - +0.024 ns
     - ``make check-route``
   * - hold buffers
     - 1,566, 17,518 um2, 0.71% of cell area
     - ``make measure``
   * - utilization at the start, routed
     - 61.89%, 71.17%
     - ``make measure``
   * - aspect ratio
     - 3.496
     - ``make measure``
   * - static IR drop, VDD and VSS, default activity
     - 4.33 mV (0.36%) and 3.28 mV (0.27%) at 417 mW
     - ``make measure``
   * - equivalence of ``6_final.v`` with the RTL
     - equivalent, 32 s
     - ``make equivalence``
   * - unknown control outputs after reset, four-state netlist run
     - none in 464 cycles
     - ``make gate-sim``

The IR figures use the timer's default activity, not the workload's, and the two
corners use the kit's one nominal RC model in the project's own measurements.

Sign-off
--------

A whole sign-off run of this layout failed electrical (two pins at 1.38 ns against the
1.2 ns slew limit, two scan ports without a buffer) and the register check (95
registers that synthesis had merged or rebuilt). Commit ``48d6497`` mended both, and
its whole sign-off run is recorded in ``runs/signoff_first.rst``.
