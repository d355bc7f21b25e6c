Release 1.0
===========

This record holds the release runs of both revisions, ``pbc`` (revision A) and
``pbc_b`` (revision B), made from a clean checkout of the release commit ``9d9d068``.

What was run
------------

A clean clone of commit ``9d9d068``, placed beside the project's own checkout so that
the sign-off command's ``lock`` check compared the project with its locked files, on
2026-12-24::

    make signoff SIGNOFF_ARGS=--release JOBS=8

``make signoff`` runs the flow, A's whole sign-off run, A's project checks and
measurements, B's ECO on the A database that it built and B's comparison with A, B's
whole sign-off run, B's project checks, and the hand-off views of both revisions with
their read-back checks. With ``SIGNOFF_ARGS=--release`` both whole sign-off runs of
that make are the release runs: ``signoff run signoff/pbc.toml -j 8 --release`` and
``signoff run signoff/pbc_b.toml -j 8 --release``. A release run makes every check, as a
whole run does, and adds the release bars; two more release runs after ``make
signoff`` would have repeated both whole runs on the same built files, about 3 h 30
min more than the 5 h 20 min that the make took.

The clone's build folder was a link to a folder under ``/var/cache`` that held the
build of the earlier clean-checkout run of ``b4a20fe``. Since every stage is made again
when the content of its inputs changes, synthesis was kept (its inputs' checksums were
unchanged); the ORFS steps from the floorplan on were made again, because ORFS's own
make goes by the files' dates and the clone dates every file anew. The flow wrote the
same final DEF, final netlist and synthesis netlist as the working build, byte for byte
(SHA-256 ``2b0cade2e835...``, ``d819876c16a3...``, ``592c3b22105f...``).

The commits between ``b4a20fe`` and ``9d9d068`` change the stricter antenna script,
documents and records only, so the layout is the one of A's closing run
(``runs/closure_a.rst``) and B's ECO (``runs/eco_b.rst``).

.. list-table:: Steps and times (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Result
   * - Flow to A's GDS, 8 threads (synthesis kept)
     - 12:02:28
     - 12:12:31
     - the same DEF and netlist as before
   * - A's release run, ``-j 8 --release``
     - 12:12:31
     - 13:55:47
     - SIGNOFF PASS ``pbc``, 30 passed (6,190 s)
   * - A's project checks and measurements, with their failing cases
     - 13:55
     - 14:51
     - all pass; every failing case fails
   * - B's ECO, final report, GDS, comparison and its failing case
     - 14:51
     - 14:56:57
     - 243 changed instances (122 added, 91 resized, 30 of them moved); SRAMs and supply wiring unchanged; the moved-SRAM case fails
   * - B's release run, ``-j 8 --release``
     - 14:56:57
     - 16:47:05
     - SIGNOFF PASS ``pbc_b``, 31 passed (6,608 s)
   * - B's project checks
     - 16:47
     - 17:17
     - all pass
   * - Views of A and B and their read-back checks
     - 17:17
     - 17:22:05
     - every view of A and B read back; the failing case fails

Revision A
----------

::

    SIGNOFF PASS pbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``"release": true``) with no check left out.
``lock`` compared the project with its locked files (2 of 2 items), and ``record``
found every figure equal to ``runs/signoff.csv`` (26 of 26 items). The figures are
those of A's closing run: setup +0.117 ns (func; shift +0.341 ns) at the slow corner,
hold +0.084 ns at the fast corner in both modes, power 143.2 mW (clock 31.7 mW, SRAMs
21.3 mW), IR drop 1.472 mV (0.12%), cell area 2,354,030 um2, utilization 69.9%, wire
9,583,953 um, 0 router violations, 0 DRC violations on the kit's main rules, clock
latency 2.511 ns, clock skew 0.211 ns, port skew 0.087 ns, coverage 99.4% of lines and
97.7% of branches, mutants 100% (30 of 30) and 90% (18 of 20) in control logic, write
and read rates 4.935 and 5.049 cycles per cell, 64-byte frames 7.48 Mpps. The check
lines with their times are in ``runs/release_1_0.txt``.

A's project checks passed on the release build: the early run on the placed layout
(``lock``, ``exceptions``, ``constrained``, ``sdc``), the floorplan check (aspect ratio
3.496, starting utilization 61.9%, 1,062 pins on their sides, 20,293 flops), the
routed-layout check (11 checks, setup +0.117 ns and hold +0.085 ns on the flow's
extraction), the equivalence of the final netlist with the RTL (60 s), the four-state
netlist simulation, the scan flush of 17 chains and 20,293 flops, the clock
measurement (``core_clk`` 2.141 to 2.491 ns, skew 0.350 ns, at the slow corner and
1.011 to 1.203 ns, skew 0.192 ns, at the fast corner; port registers within 0.089 ns
and 0.050 ns of the mean) and the layout measurement (aspect ratio 3.496, starting
utilization 61.89%, routed 69.95%, hold buffers 1,396 with 15,604 um2, 0.66% of the
cell area; the project's static IR estimate at the typical corner 3.23 mV on VDD and
3.36 mV on VSS, 0.28% at most). Each failing case failed as it must: the damaged copy in every one of the
11 routed-layout checks, the misplaced floorplan (5 misses), the inverted input in the
equivalence check, the flop without reset in the netlist simulation, the cut scan
chain, the slow clock branch, and the renamed and limited hold-buffer cases.

Revision B
----------

::

    SIGNOFF PASS pbc_b: 31 passed; not applicable: rebuilt, levels, faults

The report marks the run as a release with no check left out. B's configuration
includes revision B's own limits file rather than a locked one, as ``lock`` notes (1 of
1 items); ``frozen`` found no change in logic, ports, pins, pin order, outline and clock
tree against A's routed database as this make rebuilt it, and ``record`` found every
figure equal to ``runs/signoff.csv`` (27 of 27 items). The ECO in this make wrote the
same DEF and netlist for B as the ECO run in ``runs/eco_b.rst``, byte for byte
(SHA-256 ``3c772353e642...``, ``bbc6192c2e1f...``).

Figures: changed instances 243 (122 added, 0 removed, 91 resized, 30 moved, all of
them among the resized; goal at most 3,000), worst transition 0.707 ns of 0.8 at the
slow corner, setup +0.159 ns func and +0.103 ns shift at the slow corner, hold with 60
ps +0.064 ns at the fast corner in both modes, power 143.2 mW, IR drop 1.473 mV
(0.12%), cell area 2,355,254 um2, utilization 69.96%, wire 9,585,699 um, 0 router
violations, 0 DRC violations on the kit's main rules, clock latency 2.514 ns, clock
skew 0.225 ns, port skew 0.091 ns. ``equiv`` proved B's netlist equal to A's final
netlist and ``rtl`` matched it with the RTL (278 of 68,861 compare points on random
cycles, as its note says). ``sdc`` notes that the flow's SDC names A's functional
constraints, which B's modes do not list, since B's modes read B's own constraints.
The check lines are in ``runs/release_1_0.txt``.

B's project checks passed on its database: the routed-layout check (11 checks, setup
+0.159 ns and hold with 60 ps +0.064 ns on the flow's extraction), the equivalence of
B's final netlist with the RTL, the four-state netlist simulation, the scan flush of 17
chains and 20,293 flops, the clock measurement (``core_clk`` 2.144 to 2.505 ns, skew
0.360 ns, at the slow corner and 1.013 to 1.205 ns, skew 0.192 ns, at the fast corner;
port registers within 0.090 ns and 0.050 ns of the mean) and the layout measurement
(aspect ratio 3.496, routed utilization 69.96%, hold buffers 1,396 with 15,604 um2,
0.66% of the cell area, all of them from A's flow; the project's static IR estimate at
the typical corner 3.20 mV on VDD and 3.34 mV on VSS, 0.28% at most). B's comparison of
SRAMs and supply wiring with A passed (24 SRAMs; 52,285 VDD and 52,076 VSS wires and
vias, unchanged) and failed, as it must, on a copy with one SRAM moved by 10 um.

The views of both revisions were built and read back, and their failing case failed on
the missing pin, the cut Liberty, the sourced helper and the outline. Their LEF
abstracts, the Liberty models of the three corners and the slow functional
constraints equal, byte for byte, those of ``make views-a views-b`` in the working
checkout, from which ``doc/integration.rst`` takes its figures. The whole ``make
signoff`` took 5 h 20 min, from 12:02:28 to 17:22:05, and ended with exit status 0.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``9d9d068`` with an empty HOME, beside the
release run, passed in 45 min 53 s (12:05:41 to 12:51:34 UTC).

Not run, and open
-----------------

* The kit's extra DRC rules: a release run of over 10,000 cells leaves them out, as
  the ``drc`` notes of both runs say. Density was not checked: the block has no metal
  fill, which is left to the chip (``doc/integration.rst``, Fill and density).
* ``rtl`` of both runs: 285 (A) and 278 (B) of 68,861 compare points rest on 20,000 random cycles
  rather than a proof, as its note says.
* The stricter antenna deck (``make antenna-strict``) is outside ``make signoff`` and
  was not run again here; it found nothing on the same two GDS files
  (``runs/signoff_both.rst``).
* Two control mutants survive (``u_reorder.delayed_write`` and
  ``u_registers.u_request_sync.data_out``, never reset); the bar of 70% passes with 18
  of 20 (``runs/function.rst``).
