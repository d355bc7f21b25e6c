Placement trial at window depth 11
==================================

The design was synthesized at ``WINDOW_DEPTH`` 11 (100,090 cells without the
mapper's buffers, see the sizing record), floorplanned, swapped to scan flops
and placed. Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, the
SDC's 5% early and late derates on cells and nets, 240 ps of setup uncertainty,
and wires estimated from the placement. The goal was a worst setup slack no
worse than -0.40 ns and the reset recovery met.

What was run
------------

On 2026-12-23, RTL at commit ``ff33231`` (no uncommitted change under ``rtl/``),
on 8 pinned threads::

    make placed-def                  # synthesis, floorplan, scan swap, grid, placement, DEF
    make early
    make check

Between the first two steps, the layout tool timed the placed database with a short
script (``estimate_parasitics -placement``, then ``report_checks`` by path group). Its
command line is in the tools page.

The first run at depth 11 ended at 10:03 UTC, the second at 12:15 UTC, each from
synthesis through detailed placement in about one minute. Clock tree, routing
and the full sign-off run were not part of this trial.

Reset distribution
------------------

In the last run at depth 16, one synchronizer output, through the test-mode mux
of the reset synchronizer, fed about 22,900 reset pins over the 5.3 mm strip.
Repair turned that net into a chain of about 50 buffers, and recovery failed by
1.199 ns on 197 endpoints. Because the required time is a full period, this is a
distribution problem and needs no change to the RTL.

The placement now builds the reset trees before its repairs
(``flow/reset_tree.tcl``, called from ``flow/pre_resize.tcl``). The script finds
the core synchronizer's output flop by name, follows its output through the
test-mode mux to the net of the reset pins, takes off the buffers that global
placement had put on that net (3,605), and places the synchronizer and the mux
at the centre of the core. The sinks (20,130 pins at depth 11) are then split
recursively by location into near-equal groups, cutting the longer side each
time, into a tree of 1, 8, 64, 448 and 3,136 buffers, with at most 8 loads on
every net. Each buffer sits at the centroid of its sinks, moved off the SRAMs
and their halos. Edges longer than 400 um get ``sg13g2_buf_8`` repeaters (159).
The same is done for every other net that reaches more than 8 reset pins, which
here are two register-port resets of 79 and 36 pins. The tree nets and cells are
marked do-not-touch. Left to the repairs, the tree was buffered again in chains
of up to 13 cells between two tree levels (against crosstalk on nets ahead of
reset pins, which no limit asks for) and took 7.8 ns instead of 5.0 ns.

Diagnosis and fix of the first run
----------------------------------

The first run at depth 11, with the tree but without the do-not-touch marks,
missed setup by 3.574 ns on 16 endpoints in ``u_scheduler`` and recovery by
0.289 ns. The setup paths were not logic depth. They ran through nets with up to
3.6 ns of slew::

    2  0.183  3.578  2.619  8.123 ^ u_scheduler.gen_bank[2].u_control._268_/Y (sg13g2_a221oi_1)
    2  0.184  1.370  1.989 10.112 v u_scheduler.gen_bank[2].u_control._272_/Y (sg13g2_nor2b_2)

Global placement leaves about 780 cells over the SRAMs (final overflow 0.099).
The repairs ran on those places, and the detailed placement after them moved
cells by up to 232 um, which stretched nets that nothing repaired afterwards.
The placement now legalizes first, so the repairs see the cells where they stay,
and the final detailed placement moved cells by 19.6 um at most.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 16, 09:36
     - Depth 11, first tree
     - Depth 11, final
   * - setup WNS, ``core_clk``
     - -0.280 ns (38 endpoints)
     - -3.574 ns (16)
     - +0.147 ns
   * - recovery WNS
     - -1.199 ns (197 endpoints)
     - -0.289 ns (36)
     - +2.337 ns
   * - TNS, all groups
     - -66.610 ns
     - -16.240 ns
     - 0
   * - hold WNS, ideal clocks, before hold repair
     - -0.623 ns
     - -0.623 ns
     - -0.626 ns
   * - slew, capacitance and fanout violations
     - not recorded
     - 24 or more slew
     - 0
   * - global placement overflow
     - not recorded
     - 0.0989
     - 0.0989
   * - utilization, cells and SRAMs over the core
     - not recorded
     - 69%
     - 69.0% (starting 61.9%)

Removal on the reset pins is met by 1.83 ns. The reset tree arrives at its
latest sink 4.97 ns after the clock edge, against 7.31 ns required. The clock
tree adds the difference between the synchronizer's clock arrival and the
sink's, which the plan holds to 0.6 ns of skew, so the tree keeps about 1.7 ns
of margin after it. This is an estimate: no clock tree was built in this trial.

The worst setup path now is an SRAM read. ``u_scheduler.gen_bank[2].u_pending``
``B_DOUT[9]`` arrives at 5.53 ns, and four inverters and a buffer carry it
1.7 ns to its capture flop ``read_data[9]``, which was placed away from the pin.
The specification captures every ``*_DOUT`` bit in a flop at its pin, so the
capture flops must be held next to their macros. The next paths are the VOQ
occupancy counters in ``u_queue`` (``occupancy[51][12]``, +0.288 ns). No path
that fails is logic depth in a unit.

Layout picture: ``runs/pbc_placed.png``; report lines:
``runs/placement_trial_timing.txt``.

Checks
------

``make early`` gave SIGNOFF PARTIAL, the best verdict of an early run: lock,
constrained (19 items), exceptions (3) and sdc (23) passed, and placement was not
applicable because the kit needs no taps (``runs/early.txt``). ``make check``
passed the floorplan check on the placed DEF (aspect ratio 3.496, starting
utilization 61.9%, 1,062 pins on their sides, 20,293 flops) and saw it fail
with 5 misses on the misplaced copy, as it must.

Open points
-----------

* Hold was not repaired (ideal clocks, no tree). It is -0.626 ns before the clock tree.
* The SRAM capture flops are placed freely, so the read path from a macro pin can
  take 1.7 ns of wire and buffers. They need a placement rule next to their macro.
* The picture shows the grid and the macros, because the display controls are not
  available without the GUI.
* No workload ran at depth 11 (see the sizing record).
