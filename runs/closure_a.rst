Revision A closure
==================

Revision A was closed in five changes to synthesis and the flow, each made at its
cause, and then signed off by one whole ``make signoff`` from a clean checkout (see
`Closing run`_). The RTL is unchanged since its freeze at ``4f5b519``.

Register names
--------------

The blanket ``[[retimed]]`` entry over the DFI paths and the reorder buffer is gone.
Synthesis had named the bits of unpacked arrays by element and bit, while the
register check reads them numbered over the whole array. Synthesis now reads the
RTL the same way, and no register lacks its partner. Cause, commands and the
before-and-after table are in the run record "Register names through synthesis".

Antenna diodes
--------------

The diode beside every SRAM pin and every gate that an SRAM drives rested on the
belief that the kit's SRAM abstracts carry no antenna values. They do
(ANTENNAGATEAREA on 314 inputs of the 512x32 and 310 of the 256x32,
ANTENNADIFFAREA on the 64 outputs of each), so the blanket was removed and the
router's antenna repair places what its check asks for.

.. list-table::
   :header-rows: 1

   * - Layout
     - Diodes
     - Diode area
     - Router's antenna check
   * - ``48d6497``, blanket at the SRAMs
     - 8,233 (8,160 blanket, 73 by repair)
     - 44,812 um2
     - 0 violations
   * - ``2a1ad2c`` and later, repair only
     - 73 (34 after global routing, 39 after detailed routing)
     - 397 um2
     - 0 violations

The kit's stricter antenna deck (the copy of ``antenna.drc`` that counts no
diode reached only through a higher metal, as the sign-off command's closing notes
give it) ran for 80 minutes on the GDS of a layout without the blanket (trial
folder ``flow2`` of the same scripts, 2026-12-23, 22:47 to 00:08 UTC) and reported
no item. The sign-off command's ``antenna`` check passed on every layout of this
record.

Flow timing against sign-off
----------------------------

The flow's own report read +0.184 ns of setup on ``e17087b`` where sign-off later
read +0.036 ns on ``48d6497``. On one layout the difference had three causes, found
by timing the same path with the flow's and sign-off's parasitics in turn:

* Sign-off times the slow corner with 1.12 times the extracted capacitance and the
  fast corner with 0.88 times (the SPEF's capacitance unit is scaled). The flow read
  one nominal extraction at both corners.
* The platform's wire settings give the vias 2 ohms a cut, a tenth of the
  technology LEF's 20, and that value stays in the database. Sign-off sets each cut
  layer back to the LEF's resistance before extracting. A clock net of the top
  levels read 409 ohms in the flow against 591 in sign-off.
* The router's extraction gave about 1% more wire capacitance than OpenROAD's,
  which sign-off runs. With both SPEFs read by the same timer on the same layout,
  the worst setup path (``u_registers.t_init[14]``) read +0.077 ns on the router's
  and +0.133 ns on OpenROAD's. Its engine of an older commit came closer (0.5%),
  but still differed by up to 55 ps on other layouts.

The flow now extracts the routed layout with OpenROAD, with the same rules and cut
resistances as sign-off (``flow/extract.tcl``), and reads a scaled copy for each
corner. After detailed routing it repairs slews, setup and hold on those parasitics
and routes the changed nets (a second round only when the first leaves a margin
unmet), and its final report times the final layout on the same extraction
(``reports/.../6_final_timing.rpt``).

.. list-table:: Worst paths of the flow's final report and of sign-off, same layout
   :header-rows: 1

   * - Layout
     - Check
     - Path
     - Flow
     - Sign-off
   * - trial ``flow3`` (commit ``bc90f4e``, 6 threads; the closing run's layout is the same, byte for byte)
     - setup, slow
     - ``u_registers.access_address[9]`` to ``u_registers.t_init[14]``
     - +0.117 ns
     - +0.1171 ns
   * - trial ``flow3``
     - hold, fast
     - ``dfi_rddata_w0[3]`` to ``u_dfi_read.captured_data[3]``
     - +0.083 ns
     - +0.0844 ns

Sign-off ran ``--only slack,electrical,antenna,routing`` on that layout, and all
four checks passed.

Margins
-------

The routed repair aims at +0.07 ns of setup and +0.04 ns of hold on sign-off's
parasitics (``ROUTED_SETUP_MARGIN``, ``ROUTED_HOLD_MARGIN`` in ``flow/config.mk``),
above the closure targets of +0.05 ns and +0.02 ns. No constraint was relaxed and no
exception was added. The earlier stages keep their margins (setup 0.05 ns, hold
0.1 ns, slew 20%).

Outline
-------

The outline is now fixed at the size that RTL freeze gave (core 5,259.36 x
1,504.44 um, die 5,279.52 x 1,527.12 um, 8,062,461 um2), so a later synthesis no
longer moves it. The die area goal is at most 8,100,000 um2.

Tests
-----

Five directed tests were added to existing bench runs (``latency``, ``queue_limit``,
``ecc``, ``resets``) for the control mutants that survived: the bank bypass order
after a refresh, drops at a full queue, flushed headers of every source, and a
register-port reset pulse of the minimum length in the middle of an access followed
by an access in the first cycle after it. Each was seen to fail on a copy of the RTL
with that mutation. The two survivors that remain (``delayed_write`` and the request
synchronizer's ``data_out`` without reset) differ from the design only between reset
assertion and the next clock edge, which no input allowed by the specification can
show; the argument is in the run record "Testbench and mutants at window depth 11",
Directed tests for the surviving control mutants.

Closing run
-----------

``make signoff SIGNOFF_ARGS=--record JOBS=8`` ran from a clean checkout of commit
``81984e1`` with an empty build folder, on 2026-12-24: the flow from 01:18 to
01:29 UTC, then the whole sign-off run of ``pbc`` until 03:17 UTC (6,460 s, with a
clean-checkout CI run beside it for the first 45 minutes). The verdict was
SIGNOFF PASS: 28 checks passed, and lock (no lock folder in a checkout that stands
alone), frozen, rebuilt, levels (no hardened block), faults and record (figures
written to ``runs/signoff.csv``) had nothing to judge. ``runs/signoff_closing.txt``
holds the check lines. The same make then goes on to A's project checks, B's ECO and
B's whole run; the project checks below ran on the same layout (identical DEF and
netlist, rebuilt in the working folder) beside it.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``48d6497`` (first whole run)
     - ``81984e1`` (closing run)
   * - Verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - Setup slack, worst of modes and corners
     - +0.036 ns
     - +0.117 ns
   * - Hold slack, worst of modes and corners
     - +0.025 ns
     - +0.084 ns
   * - Clock latency (slow, with derates), skew, port-register skew
     - 2.64 ns, 0.196 ns, 0.094 ns
     - 2.51 ns, 0.211 ns, 0.087 ns
   * - Static IR drop, worst rail
     - 1.91 mV (0.16%)
     - 1.47 mV (0.12%)
   * - Power, workload
     - 143.7 mW
     - 143.2 mW
   * - Cell area, routed utilization
     - 2,443,028 um2, 71.07%
     - 2,354,030 um2, 69.95%
   * - Wire length
     - not compared
     - 9,583,953 um
   * - Antenna diodes
     - 8,233
     - 73
   * - Mutants, all and control
     - 100%, 80%
     - 100%, 90%
   * - Coverage, lines and branches
     - 99.4%, 97.7%
     - 99.4%, 97.7%
   * - DRC (main rules), LVS
     - 0, pass
     - 0, pass
   * - ``[[retimed]]`` registers
     - three whole units and ``issue_valid``
     - none

Project checks on the closing layout (``make layout-checks measure`` in the working
folder, same DEF): floorplan check and its failing case, routed-layout check
(setup +0.117 ns, hold +0.085 ns, 0 router violations) and its failing case,
equivalence of the final netlist with the RTL (the equivalence check's exit status 0
after 53 s) and its
failing case, four-state netlist simulation and its failing case, and the scan flush
of all 17 chains (20,293 flops) and its failing case passed. ``make measure``: ``core_clk`` insertion 2.141 to 2.491 ns with 0.350 ns of
skew at the slow corner and 1.011 to 1.203 ns with 0.192 ns at the fast one; port
registers within 0.089 ns (slow) and 0.050 ns (fast) of the mean; 1,396 hold
buffers (15,604 um2, 0.66% of sign-off's cell area of 2,354,030 um2, counted from
the DEF). The IR part of ``measure-layout`` and the measurement cases had not
finished when this record was written; sign-off's ``ir`` check passed.

Not run or not judged: the kit's extra DRC rules and density rules (no metal fill),
the stricter antenna deck on this GDS (it ran on a trial layout without the blanket
diodes and found nothing), and revision B's whole run, which had not finished when
this record was written.

A's netlist and layout are frozen at ``81984e1``: from now on the RTL, synthesis,
constraints and flow scripts of A change only with a reason from a report, a review
or a failing test, named in the commit message. Revision B starts from A's routed
database as ``make`` rebuilds it from that commit.

.. image:: pbc_routed.png
   :alt: Routed pbc of the closing run, without its supply nets
