Revision C power
================

Revision C cuts the workload power of revision A by clock gating, on A's RTL,
floorplan, pins, grid and scan scripts, with B's limits and a power goal of 107 mW
(A: 143.2 mW). Synthesis turns the load enables of 9,731 register bits into 1,510
``sg13g2_slgcp_1`` gates, beside the 16 window gates of the RTL. The closing run is
in `Closing run`_.

Why A has no clock gates
------------------------

A's synthesis asks for clock gates and reports ``[SEQ-011] module pbc: no clock
gates: no enable can be taken``. Trial syntheses of A's RTL (2026-12-24, 23:53 to
00:20 UTC, build folder ``build/c_trial``) found the cause:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from A's synthesis
     - Result
   * - t1
     - no ``set_keep_registers``
     - no clock gates
   * - t2
     - register policy ``free``, no ``set_keep_registers``
     - no clock gates
   * - small design
     - one enabled register behind A's reset synchronizer with its test-mode bypass
     - no gates with ``set_max_delay -from`` the reset input; 4 gates for 16 bits without it, with or without the hold false path and the register policy
   * - t3
     - A's script, with the setup bound on ``core_rst_n`` and ``reg_rst_n`` removed in synthesis
     - 2,151 gates for 9,234 bits, at most 5 flops a gate
   * - t4
     - t3 with ``-min_bits 1 -max_bits 1024``
     - 1,497 gates for 9,616 bits; at most 8 flops a gate (the fanout limit); 6,169 bits left as multiplexers in sets of one to three
   * - t5
     - C's script: t3 with ``-max_bits 8``, stages and hints
     - 1,510 gates for 9,731 bits, no multiplexer kept

The reset inputs reach every register's reset pin through the test-mode bypass of
``pbc_reset_sync``. With a maximum delay from those inputs, synthesis takes every
enable behind them as untimed and gates none. Case analysis on ``test_mode`` does
not change that, nor does ``set_reset_inputs``. The register policy and the kept
registers of A's script do not block gating: C keeps both, so registers still pair
by name. Layout and sign-off read the bound as written.

Sizing before the first run
---------------------------

``make power-sizing-c`` ran the locked bench's workload (``+test=workload +seed=1``,
22,694 ``core_clk`` edges) on C's synthesized netlist in Verilator, counted each
gate's enable and each SRAM select at every rising edge, and set the counts against
A's per-instance power from A's release run. A gated flop was taken to keep its
power only while its gate is open, each gate at 2.45 uW (A's window gates), and the
clock tree at 2.08 uW for each sink that moves behind a gate.

.. list-table:: Estimate by class, mW
   :header-rows: 1

   * - Class
     - Cells
     - A
     - C estimate
   * - flops behind the new gates
     - 9,169
     - 46.98
     - 3.87
   * - new clock gates
     - 1,510
     - 0
     - 3.52
   * - ``core_clk`` clock tree
     - 2,460 in A
     - 31.01
     - 16.13
   * - flops with a load enable in A and no gate in C
     - 1,422
     - 6.79
     - 6.79
   * - flops loading every cycle
     - 4,253
     - 24.51
     - 24.51
   * - flops and tree behind the window gates, ``reg_clk``, window gates
     -
     - 2.09
     - 1.95
   * - SRAMs
     - 24
     - 21.28
     - 21.28
   * - other logic
     -
     - 10.51
     - 10.51
   * - total
     -
     - 143.18
     - 88.57

.. list-table:: Largest register families behind the new gates (sizing report)
   :header-rows: 1

   * - Unit
     - Family
     - Flops
     - Gates
     - Enable duty
     - A, uW
     - Saving, uW
   * - ``u_ingress``
     - ``slot_queue``
     - 1,536
     - 256
     - 0.0001
     - 7,541
     - 6,913
   * - ``u_queue``
     - ``occupancy``
     - 1,216
     - 192
     - 0.0030
     - 6,295
     - 5,805
   * - ``u_queue``
     - ``output_readable`` of the read requesters
     - 1,216
     - 192
     - 0.0002
     - 6,156
     - 5,684
   * - ``u_queue``
     - ``tail``
     - 1,216
     - 192
     - 0.0002
     - 6,152
     - 5,680
   * - ``u_queue``
     - ``head`` of the read requesters
     - 1,216
     - 192
     - 0.0028
     - 6,155
     - 5,667
   * - ``u_reorder``
     - ``u_buffer.entry``
     - 420
     - 54
     - 0.23 (0 to 0.68)
     - 2,496
     - 1,726
   * - ``u_reorder``
     - ``packet_bytes``
     - 168
     - 24
     - 0.0018
     - 720
     - 660
   * - ``u_ingress``
     - ``skid_data`` and its fields
     - 140
     - 18
     - 0.011
     - 618
     - 567
   * - ``u_ingress``
     - ``input_data`` and its fields
     - 151
     - 19
     - 0.82
     - 1,061
     - 148

The sizing report lists all 74 families and 726 gate groups with their flops,
gates, duty, power in A and saving. Most queue state loads once in several hundred
cycles, so the queue manager's flops lose nearly all their power.

The flops with a load enable that synthesis leaves as multiplexers are one-bit sets,
mostly per-slot flags: ``u_reorder.error`` (1.37 mW in A), ``u_ingress.slot_last``
(1.30), ``u_reorder.present`` (1.15) and ``u_ingress.slot_written`` (1.08), 256 flops
each, then ``u_reorder.frontier`` and flags of eight bits or fewer. Together they
take 6.8 mW in A and in C.

Every SRAM is selected only on an access: ``A_MEN`` shares its net with ``A_WEN``
and ``B_MEN`` with ``B_REN``, and the workload showed no edge with a select high and
its access low, on all 24 SRAMs. The staging and reorder SRAMs are selected on 34 to
36% of the edges, the pending tables on 0.4 to 2.3%.

First layout
------------

C's first layout (2026-12-25, 00:26 UTC, ``build/flow_c`` of commit ``e23e7c8``) was
measured by ``signoff run signoff/pbc_c.toml --only power,slack,electrical,clocks``
(``build/signoff/c_trial1``, 43 minutes, 3.7 GB at most):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 16 pins over; worst u_resets.u_core.u_sync.first_stage$_DFF_PN0_/SCE 0.9993 ns (at most 0.8)
   figures: power_mw=99.31 setup_slack_ns=0.1213 hold_slack_ns=0.092515

``make power-compare-c`` then set C's measured per-instance power against A's:

.. list-table:: Measured by class, first layout, mW
   :header-rows: 1

   * - Class
     - A
     - C
     - Estimate
   * - flops behind the new gates
     - 46.98
     - 6.26
     - 3.87
   * - new clock gates
     - 0
     - 3.11
     - 3.52
   * - ``core_clk`` tree above the gates
     - 31.01
     - 22.57
     - 16.13
   * - clock buffers behind gates
     - 0.49
     - 2.08
     - 0.46
   * - flops with a load enable in A and no gate in C
     - 6.79
     - 6.80
     - 6.79
   * - flops loading every cycle
     - 24.51
     - 24.13
     - 24.51
   * - flops behind the window gates, window gates, ``reg_clk``
     - 1.60
     - 1.53
     - 1.49
   * - SRAMs
     - 21.28
     - 21.25
     - 21.28
   * - other logic, hold and repair buffers
     - 10.51
     - 11.58
     - 10.51
   * - total
     - 143.18
     - 99.31
     - 88.57

The estimate was 10.7 mW low, 8.1 mW of it in the clock tree. The tree above the
gates lost 8.4 mW, not 14.9: it still reaches 1,510 gates and the ungated flops
across the whole strip, so its upper levels shrink less than the sinks do. The tree
builder also puts a buffer behind almost every gate (2,661 buffers behind gates,
2.08 mW). A gated flop whose gate never opens still takes about 2 uW, so the flops
behind the gates kept 6.3 mW, not 3.9. By unit, ``u_queue`` fell from 29.3 to 5.5 mW
and ``u_ingress`` from 15.1 to 7.0 mW. One group saves nothing: the egress stream
register ``u_reorder.u_buffer.m_axis_*`` loads in every workload cycle, and its 20
gates and 25 buffers cost 0.57 mW.

Scan enable transitions
-----------------------

C's transition limit is 0.8 ns, where A's scan_en tree was built and checked for
1.2 ns. In the first layout 16 pins on two leaves of the tree read up to 1.0 ns.
Sizing the tree's buffers after stitching (``flow/scan_stitch_c.tcl``, a repeater
where the largest buffer is not enough) brought the placed estimate to 0.57 ns, but
the next layout read 1.11 ns on the same pins (``build/signoff/c_trial2``). The
reset tree moves the core reset synchronizer to the centre of the strip after the
scan_en tree is built for its placed position, which left its scan enables on a leaf
2 mm away. ``flow/pre_resize_c.tcl`` now moves every scan enable that lies over
200 um from its driver after legalization and the reset tree (86 on this netlist) to
the nearest tree net with a free load, and checks the tree again (0.555 ns at the
placement estimate).

Closing run
-----------

C's closing layout was built by ``make flow-c-finish`` at commit ``4bfb827``
(2026-12-25, 01:38 to 01:59 UTC, 7 threads). A second build of the same scripts in
another folder, on other cores, wrote the same DEF and netlist, byte for byte. The
whole sign-off run ``signoff run signoff/pbc_c.toml -j 7 --record`` on it ran from
02:02 to 03:56 UTC (1 h 51 min; 15.2 GB for its largest single process, as GNU time
reports it; the run's processes together take more, ``runs/release_1_1.rst``) and
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS pbc_c: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Revision C against A, closing run
   :header-rows: 1

   * - Figure
     - A (release run)
     - C
   * - Power, workload
     - 143.2 mW
     - 98.0 mW (31.6% less)
   * - clock network, sequential, combinational, SRAMs
     - 31.7, 79.7, 10.5, 21.3 mW
     - 26.6, 38.6, 11.6, 21.3 mW
   * - Setup slack, slow, func and shift
     - +0.117 and +0.341 ns
     - +0.240 and +2.483 ns
   * - Hold slack, fast, both modes
     - +0.084 ns (40 ps)
     - +0.095 ns (60 ps)
   * - ``core_clk`` insertion delay and skew, slow (project measurement)
     - 2.14 to 2.49 ns, 0.35 ns
     - 2.27 to 2.65 ns, 0.38 ns (0.63 ns with the derates, reported only)
   * - the same, fast
     - 1.01 to 1.20 ns, 0.19 ns
     - 1.10 to 1.28 ns, 0.18 ns
   * - Port registers against the mean arrival, slow and fast
     - 0.089 and 0.050 ns
     - 0.146 and 0.044 ns
   * - Hold buffers
     - 1,396, 0.66% of cell area
     - 2,437, 1.11%
   * - Static IR drop, worst rail
     - 1.47 mV (0.12%)
     - 2.07 mV (0.17%)
   * - Cell area, utilization
     - 2,354,030 um2, 69.9%
     - 2,363,000 um2, 70.1%
   * - Synthesized cells without buffers, registers
     - 100,071, 20,293
     - 85,591, 20,293

``make power-compare-c`` on the closing run (class of each flop by its clock in C):

.. list-table:: Measured by class, closing run, mW
   :header-rows: 1

   * - Class
     - A
     - C
   * - flops behind the new gates (9,169)
     - 46.98
     - 6.26
   * - new clock gates (1,510)
     - 0
     - 3.14
   * - ``core_clk`` tree above the gates
     - 31.01
     - 20.95
   * - clock buffers behind gates
     - 0.49
     - 2.35
   * - flops with a load enable in A and no gate in C (1,422)
     - 6.79
     - 6.80
   * - flops loading every cycle (4,253)
     - 24.51
     - 24.17
   * - flops behind the window gates, window gates, ``reg_clk``
     - 1.60
     - 1.54
   * - SRAMs
     - 21.28
     - 21.25
   * - other logic, hold and repair buffers
     - 10.51
     - 11.56
   * - total
     - 143.18
     - 98.01

By unit, ``u_queue`` fell from 29.3 to 5.5 mW, ``u_ingress`` from 15.1 to 7.0,
``u_registers`` from 2.5 to 0.6, the clock tree from 31.6 to 23.4 and ``u_reorder``
from 21.3 to 19.1 mW. The SRAMs, the staging buffer and the DFI write path, which
load every cycle or are selected only on an access, stay as in A.

The project's checks on the closing layout passed (``make layout-checks-c c-compare
c-compare-case``, 03:03 to 03:32 UTC): routed-layout check (setup +0.240 ns, hold
+0.096 ns, 0 router violations), equivalence of the final netlist with the RTL with
the gates as enables, four-state netlist simulation, scan flush of all 17 chains
(20,293 flops), clock and layout measurements, and the SRAM and grid comparison with A
and its failing case. ``make views-c views-check-c`` built and read back C's views.
``make unit`` passed every unit testbench on the RTL, and ``make unit-c`` every unit
testbench on its unit synthesized alone with C's gating, in the four-state simulator.

.. image:: pbc_c_routed_small.png
   :alt: Routed revision C: the SRAM rows and the logic bands with their wiring

The routed picture of C's closing layout (``make pictures-c``) shows A's SRAM rows,
channels and bands with C's own placement and wiring.

What failed or went unchecked
-----------------------------

* The kit's extra DRC rules were not run on C's GDS, as on A's and B's at a release.
* ``rtl`` rests 194 of 68,861 compare points on 20,000 random cycles.
* The same two control mutants survive as in A (same RTL).
* The one-bit enable sets (1,422 flops, 6.8 mW) stay ungated; synthesis keeps them
  as multiplexers, and gating them would need gates in the RTL.
* The egress stream register (``u_reorder.u_buffer.m_axis_*``) loads in every
  workload cycle, so its 20 gates and their buffers cost about 0.6 mW for nothing.
* In Verilator 5.046 the dfi_read unit testbench fails on its gated unit netlist
  (``make unit-gates``, listed in the pending file), from the simulator's order of
  nonblocking writes against the gates' latches; the four-state simulator passes the
  same netlist. From unknown start values, the queue unit netlist in that simulator
  keeps 1,356 gated flops unknown after reset, because the cell models reset only on
  an edge and the bench holds reset from time 0.
* Release 1.1 (one clean-checkout ``make signoff --release`` of A, B and C) was not
  run.
