Both revisions from one clean checkout
======================================

This record holds the whole ``make signoff`` of revisions A and B from a clean checkout,
which the release needs before its ``--release`` runs, and the runs made beside it.

What was run
------------

A clean clone of commit ``b4a20fe`` with an empty build folder (a link to a folder of
its own under ``/var/cache``), on 2026-12-24::

    make signoff SIGNOFF_ARGS=--record JOBS=8

``make signoff`` runs the flow, A's whole sign-off run, A's project checks and
measurements, B's ECO on the A database that it built and B's comparison with A,
B's whole sign-off run, B's project checks, and the hand-off views of both revisions
with their read-back checks. ``--record`` renewed ``runs/signoff.csv``: A's figures
came out as recorded, and B's were added.

The clone had no locked files beside it, so the ``lock`` check of both runs had
nothing to compare. Run on the working checkout beside it, ``signoff run signoff/pbc_b.toml
--only lock`` passed, with the note that B's configuration includes no locked limits
file; A's ``lock`` passed there with both items.

The layout inputs of ``b4a20fe`` are those of ``81984e1``, the commit of A's closing
run (``runs/closure_a.rst``). The flow wrote the same DEF and netlist as the build in
the working checkout, byte for byte, and the ECO wrote the same DEF and netlist for B
as the ECO run there (``runs/eco_b.rst``).

.. list-table:: Steps and times (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - Synthesis and flow to A's GDS, 8 threads
     - 04:14:51
     - 04:24:49
     - 531 s of steps
   * - A's sign-off run, ``-j 8``
     - 04:24:49
     - 06:07:42
     - SIGNOFF PASS ``pbc``, 28 passed (6,163 s)
   * - A's project checks and measurements, with their failing cases
     - 06:07
     - 07:05
     - all pass; every failing case fails
   * - B's ECO, final report, GDS, comparison and its failing case
     - 07:05
     - 07:12
     - 243 changed instances; SRAMs and supply wiring unchanged
   * - B's sign-off run, ``-j 8``
     - 07:12
     - 08:58:01
     - SIGNOFF PASS ``pbc_b``, 29 passed (6,398 s)
   * - B's project checks
     - 08:58
     - 09:27
     - all pass
   * - Views of A and B and their read-back checks
     - 09:27
     - 09:31:54
     - every view of A and B read back; the failing case fails

Revision A
----------

::

    SIGNOFF PASS pbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check line and figure equals that of the closing run of ``81984e1``: setup
+0.117 ns (func; shift +0.341 ns), hold +0.084 ns, power 143.2 mW, IR drop 1.472 mV
(0.12%), cell area 2,354,030 um2, wire 9,583,953 um, clock latency 2.511 ns, clock
skew 0.211 ns, port skew 0.087 ns, coverage 99.4% and 97.7%, mutants 100% and 90%.
The check lines with their times are in ``runs/signoff_both.txt``.

A's project checks passed: the early run on the placed layout (``exceptions``,
``constrained``, ``sdc``), the floorplan check (aspect ratio 3.496, starting
utilization 61.9%, 1,062 pins on their sides, 20,293 flops), the routed-layout check
(11 checks, setup +0.117 ns and hold +0.085 ns on the flow's extraction), the
equivalence of the final netlist with the RTL (54 s), the four-state netlist
simulation, the scan flush of 17 chains and 20,293 flops, and the clock and layout
measurements (hold buffers 1,396, 15,604 um2, 0.66%; routed utilization 69.95%). Each
failing case failed as it must.

Revision B
----------

::

    SIGNOFF PASS pbc_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

B's run has one check more than A's: ``frozen`` (logic, ports, pins, pin order,
outline and clock tree against A's routed database, no change in any). Its figures
are those of the trial run in ``runs/eco_b.rst``, on the same DEF: setup +0.159 ns
func and +0.103 ns shift at the slow corner, hold with 60 ps +0.064 ns at the fast
corner in both modes, worst transition 0.707 ns of 0.8, 243 changed instances (goal
at most 3,000), power 143.2 mW, IR drop 1.47 mV (0.12%), cell area 2,355,254 um2,
wire 9,585,699 um, clock latency 2.514 ns, clock skew 0.225 ns, port skew 0.091 ns.
``equiv`` proved B's netlist equal to A's final netlist, and ``rtl`` matched it with
the RTL. The bench, coverage and mutant figures are A's, since B has A's RTL. The
check lines with their times are in ``runs/signoff_both.txt``; ``runs/signoff.csv``
now holds B's 25 figures.

B's project checks passed on its database: the routed-layout check (11 checks, hold
with 60 ps read on the flow's extraction), the equivalence of B's final netlist with
the RTL, the four-state netlist simulation, the scan flush of 17 chains and 20,293
flops, the clock measurement (``core_clk`` 2.144 to 2.505 ns at the slow corner, port
registers within 0.090 ns of the mean) and the layout measurement (hold buffers 1,396,
15,604 um2, 0.66% of 2,355,254 um2; routed utilization 69.96%). B's comparison of
SRAMs and supply wiring with A passed, and failed as it must on a copy with one SRAM
moved by 10 um.

The views of both revisions were built and read back. B's LEF and slow-corner Liberty
equal, byte for byte, those that ``make views-b`` wrote in the working checkout, from
which ``doc/integration.rst`` takes its figures. The whole ``make signoff`` took 5 h 17
min, from 04:14:51 to 09:31:54.

Stricter antenna deck
---------------------

``make antenna-strict-a antenna-strict-b antenna-strict-case`` in the working checkout
at commit ``93e9319``, on the GDS of A's layout run and of B's ECO run (the same DEFs as
above), one KLayout process each side by side, 2026-12-24 06:44 to 07:48 UTC:

::

    antenna-strict: deck ran in 3792 s
    antenna-strict: 31 rules in the report
    antenna-strict: PASS, 0 items          (A)
    antenna-strict: deck ran in 3790 s
    antenna-strict: 31 rules in the report
    antenna-strict: PASS, 0 items          (B)

The script edits a copy of the kit's antenna deck at run time, so that a diode counts
only for the metal layers through which it reaches the gate, and fails on any item.
Its count failed, as it must, on a report with one item and on one without rules
(``antenna-strict-case``). Earlier runs did not finish: the first pair was stopped
when memory ran short beside two sign-off runs, and the second, at commit ``0c34280``,
failed because the deck opened its report beside the GDS and could not write it; the
script failed on the missing report, as it must.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``0c34280`` with an empty HOME, beside the run
above, passed in 45 min 53 s (06:18 to 07:04 UTC). The commits after it up to this
record change the stricter antenna script, documents and records, none of which the
test command runs.

Open
----

* The ``--release`` runs of both revisions have not been made, so release 1.0 is not
  made.
* The kit's extra DRC rules and its density rules were not run on either GDS: sign-off
  leaves the extra rules out over 10,000 cells, and the block has no metal fill.
