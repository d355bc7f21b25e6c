First whole sign-off run
========================

The sign-off command ran every check on the routed layout of commit ``48d6497``,
from a clean checkout, on 2026-12-23 from 19:14 to 20:08 UTC (``signoff run
signoff/pbc.toml -j 6 --record``, signoff 1.6d, both modes ``func`` and ``shift``,
three corners). The verdict was SIGNOFF OPEN: 27 checks passed, mutants was open on
its pending row, and lock, frozen, rebuilt, levels, faults and record had nothing to
judge. ``runs/signoff_first.txt`` holds the check lines with their notes, and
``runs/signoff.csv`` the figures that the run recorded.

``pbc`` is one flat level with no hardened block, so the check of flat timing across
a hierarchy does not apply (levels: N/A). The lock check had nothing to compare in a
checkout that stands alone; the locked limits are included from
``signoff/pbc.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +0.036 ns
   * - hold slack, worst over modes and corners
     - +0.025 ns
   * - clock latency, slow corner, with derates
     - 2.64 ns
   * - clock skew (the command's figure)
     - 0.196 ns
   * - port-register skew against the mean
     - 0.094 ns
   * - static IR drop, worst rail
     - 1.91 mV, 0.16%
   * - power, workload run
     - 143.7 mW
   * - DRC markers (main rules), router violations
     - 0, 0
   * - routed utilization, cell area
     - 71.07%, 2,443,028 um2
   * - lines and branches covered
     - 99.4%, 97.7%

Misses
------

The one miss was mutants: 25 of 30 over all modules (83%, 85% needed), with the
five survivors of the earlier function run. The run used the bench of commit
``48d6497``. Commit ``d815877`` adds the directed tests that catch all five, and its
mutants run (``make test`` from a clean checkout, see the README) catches all 30 over
all modules and 16 of 20 in control logic, so the pending row was removed.

Two misses of the run before this one were mended in ``48d6497`` and passed here:
electrical failed on two pins at 1.38 ns against the 1.2 ns slew limit and on two
scan ports without a buffer, and the register check could not pair 95 registers of
the DFI paths and the reorder buffer, which are now listed as retimed because the
equivalence check proves the final netlist equal to the RTL at every output.

What was left out
-----------------

* The kit's extra DRC rules were not run (``[decks] extra_rules = false``), as at a
  release of a design of over 10,000 cells; the main rules passed. Density was not
  checked, because the layout has no metal fill yet.
* The stricter antenna deck of the kit was not run on the GDS. The router's antenna
  check passed, with diodes at every SRAM pin and at the gates that the SRAMs drive.
* The register check rests on 20,000 random cycles for 284 of 68,942 compare
  points, as its note says.
* The SRAMs are black boxes for DRC and LVS (the kit's macros).
