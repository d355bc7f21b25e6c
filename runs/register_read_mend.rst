CONTROL range check and outstanding reads
=========================================

Two defects of the RTL broke rules of the interface specification at the ports. Both
are mended in commit ``ef3b78b``, and A, B and C are laid out again from the mended
RTL: A and C by their flows, B by its ECO on A's new routed database.

Causes and mends
----------------

A write of ``0x0000_0003`` to ``CONTROL`` set ``enable`` and started DDR2
initialization, and ``0x0000_0002`` was not refused (interface specification,
Register port: range checks apply to the whole 32-bit write value). The refusal of a
``CONTROL`` write looked only at bit 0, and ``enable`` was set from bit 0 whether the
write was refused or not. ``pbc_registers`` now refuses a ``CONTROL`` write with any
of bits 31:1 set, and sets ``enable`` only on a write that is not refused. Every other
writable register was read against its row of the register table: each check already
covers all 32 bits.

Read data that reached the ports up to two cycles before a READ command, while no
read was outstanding, was paired with that read (interface specification, DFI: read
data that arrives while no read is outstanding is ignored). ``pbc_dfi_read`` counted
a read as outstanding from its issue inside the block, two cycles before the command
is on the DFI. The count now rises from ``read_history[2]``, so the first word that can
be paired with a read is the one in the cycle after its READ command. The other rules
that the interface specification states at the ports against another port event
(``dfi_rddata_en``, write data and ODT after a command, initialization, the stream
and register handshakes, credits, ``QUEUE_LIMIT``) were traced through the RTL stage by
stage. None is judged a cycle off at its boundary. The CKE-low time of initialization
is longer at the ports than ``T_INIT`` by the command pipeline (``ceil(T_INIT / 2) + 3``
cycles after ``dfi_init_start`` falls), which the interface specification now states.

One rule is judged later than the port cycle that it names. Whether a VOQ is full is
read when the ingress takes a packet's first beat, which can be many cycles after the
beat's transfer while the beat ahead of it waits for staging. With ``QUEUE_LIMIT``
unchanged during traffic, the queue manager's bounds keep ``W`` (interface
specification, Ingress stream) at most ``QUEUE_LIMIT - 90``, so both sides of the rule
hold. After ``QUEUE_LIMIT`` is lowered during traffic, a packet could be admitted with
``W`` over ``QUEUE_LIMIT + 1`` only if the egress drained about 286 cells of that VOQ
while one beat waited, which needs a staging stall of about 790 cycles. The reading
neither excluded nor built such a case, so the item stays open. It also found two
passages that left a reader to guess, which the interface specification now settles:
``W`` leaves out packets discarded by a flush, and a packet that still waits to be
judged when ``QUEUE_LIMIT`` changes can be judged by either value.

Tests
-----

Two directed testbenches at pbc's ports, in files of their own (``tb/directed/``),
run in ``make test`` as ``make directed``. ``make directed-case`` runs each on a copy of
the RTL with its mend undone and must see it fail with its own message:

::

    unit: pbc_control_write_tb on the RTL PASS, build 22 s, run 0 s (PASS pbc_control_write_tb)
    unit: pbc_stray_read_tb on the RTL PASS, build 25 s, run 3 s (PASS pbc_stray_read_tb)
    unit: pbc_control_write_tb on the changed copy FAIL ... (FAIL pbc_control_write_tb: DFI left idle without a taken enable (init_start 1, cke 00, cs_n 11) (9 errors))
    unit: pbc_stray_read_tb on the changed copy FAIL ... (FAIL pbc_stray_read_tb: output 0 stopped: packet 45 (13 bytes) not on m_axis within 600 cycles of its READ (1 errors))

The control bench writes ``0x3``, ``0x2`` and ``0x8000_0001`` to ``CONTROL`` after
separate core resets and expects each refused, with the DFI idle, and then ``0x1``
taken. The stray-word bench empties output 0's credits with one-cell packets, then in
each episode returns one credit and drives one stray read word from 7 cycles before
the READ command to the command's own cycle, first with random bits and then with a
well-formed header. Each packet must leave intact and output 0 must go on, and every
offset must have been exercised. Both benches were also built on the RTL of the
commit before the mend, where both fail.

The benches leave these out: one PHY read latency (3 cycles) and ``TRDDATA_EN`` of 4,
one source and output, one-cell packets, no test that a word in the cycle after the
READ is taken, and the control bench never completes initialization
(``dfi_init_complete`` is held at 0).

Layouts
-------

The mended RTL synthesizes to 100,257 cells for A (100,090 before) and 85,695 for C
(85,591). A's flow ran unchanged. C's flow stopped at the scan stitch: one level-4
buffer of the ``scan_en`` tree now stood between loads north and south of an SRAM row
(7 loads at 0.669 ns against C's aim of 0.55 ns), and the repeater that the stage adds
half way to the loads' centre stood next to the driver, so eight rounds ended at
0.664 ns, over the stage's ceiling of 0.62 ns. The stage now splits such loads at the
driver along their longer spread, one repeater for each side (commit ``5f031ef``),
which left the tree at 0.507 ns after three rounds. B's ECO ran unchanged on A's new
database.

.. list-table:: Flow and ECO results, 2026-12-25 (build from commit ``5f031ef``)
   :header-rows: 1

   * - Revision
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Router violations
     - Before the mend
   * - A, flow's final report
     - +0.059
     - +0.086
     - 0
     - +0.117, +0.084
   * - C, flow's final report
     - +0.071
     - +0.082
     - 0
     - +0.240, +0.095
   * - B, ECO's timing with 60 ps hold uncertainty
     - +0.059
     - +0.037
     - 0
     - +0.159, +0.064

B's ECO added 123 cells, removed none, resized 79 and moved 27, all of them among the
resized (243 before: 122, 0, 91 and 30), and left the SRAMs and supply wiring as in A
(``eco-compare``; ``eco-compare-case`` failed on a moved SRAM, as it must).

Revision A's sign-off
---------------------

``make signoff SIGNOFF_ARGS=--record JOBS=8`` ran on the build of commit ``5f031ef``
(A's whole run from 22:27 to 23:16 UTC, 2,904 s on 11 threads, with B's ECO and C's
project checks beside it). Its check lines are in ``runs/register_read_mend.txt``::

    SIGNOFF PASS pbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run with ``--record``, which wrote the figures to
``runs/signoff.csv``. The mutants and the two survivors are those of the release runs,
and ``rtl`` rests 283 of 68,861 compare points on random cycles (285 before).

.. list-table:: Revision A before and after the mend
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the mend
   * - Logic cells (sign-off's count)
     - 100,090
     - 100,238
   * - Cell area (um2)
     - 2,354,030
     - 2,361,148
   * - Wire length (um)
     - 9,583,950
     - 9,821,082
   * - Setup slack, slow corner, func / shift (ns)
     - +0.117 / +0.341
     - +0.067 / +2.483
   * - Hold slack, fast corner (ns)
     - +0.084
     - +0.086
   * - Power, workload (mW)
     - 143.2
     - 147.4 (clock 35.6, SRAMs 21.3)
   * - Static IR drop (mV)
     - 1.472
     - 1.393
   * - Bench rates, coverage, mutants
     - as after the mend
     - unchanged: 4.935 and 5.049 cycles per cell, 99.4% and 97.7%, 30 of 30 and 18 of 20

Two transition misses, and their fixes
--------------------------------------

C's and B's first whole runs on the new layouts each failed ``electrical`` and were
stopped there (C's at 23:47, B's at 00:14 UTC):

::

    FAIL  electrical   17 of 19 items passed, 1679 s     (C)
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_ingress.clockgate$_62/SCE 0.8103 ns (at most 0.8)
    FAIL  electrical   17 of 19 items passed, 1401 s     (B)
            fail slew/func/slow_1p08V_125C: 15 pins over; worst u_resets.u_core.u_sync.first_stage$_DFF_PN0_/SCE 1.185 ns (at most 0.8), u_queue.occupancy[833]$_DFFE_PP0P_/SCE 1.065 ns (at most 0.8)

In C, the tree builder had moved the clock gate ``u_ingress.clockgate$_62`` from
x = 109 um, where the ``scan_en`` tree was built for it, to x = 1,513 um beside the
flops that it gates (read from the databases of the placement and clock tree stages),
so its test enable hung 1.4 mm from its tree driver. The move of far ``scan_en`` sinks
to the nearest tree net with a free load, which C's flow ran after the reset tree, is
now a script of its own that also runs right after the clock tree (commit ``481cc58``):
it moved 49 sinks there, and C's flow ended with setup +0.099 ns, hold +0.082 ns and
no pin over the limit in the routed repair's report.

In B, the pins are the scan enables of A's layout, whose limit is 1.2 ns; the reset
synchronizer is the one that the reset tree places in the middle of the strip. The
ECO had not repaired them for two reasons: the flow marks the tree as not to be
touched, and the ECO's timer gives the nets behind the constant ``scan_en`` no
transition at all (0 ns at ``scan_enable_tree_1_5_2_3/X``, where sign-off reads
1.065 ns). The ECO now frees the tree's nets and drivers, runs the transition repair
with ``scan_en``'s case analysis removed, and restores both (commit ``3a80f7e``): no net
was left over the limit with ``scan_en`` free, and B's ECO added 125 cells, removed
none, resized 77 and moved 26, all of them among the resized.

Revision B's sign-off
---------------------

After the ECO of commit ``3a80f7e``, B's whole run (``make signoff-run-b
SIGNOFF_ARGS=--record``, 00:24 to 01:18 UTC on 2026-12-26, 11 threads, beside
``make layout-checks-b checks-c views-b`` on 4) passed::

    SIGNOFF PASS pbc_b: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Revision B before and after the mend
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the mend
   * - Changed instances (added, removed, resized, moved)
     - 243 (122, 0, 91, 30)
     - 228 (125, 0, 77, 26)
   * - Worst transition, slow corner (ns)
     - 0.707
     - 0.704
   * - Setup slack, slow corner, func / shift (ns)
     - +0.159 / +0.103
     - +0.067 / +2.350
   * - Hold slack with 60 ps, fast corner (ns)
     - +0.064
     - +0.030
   * - Hold-buffer share (``make layout-checks-b``)
     - 0.66%
     - 0.73%
   * - Power, workload (mW)
     - 143.2
     - 147.4
   * - Static IR drop (mV)
     - 1.473
     - 1.393

``frozen`` found A's logic, ports, pins, pin order, outline and clock tree unchanged,
and B's project checks (routed-layout check, equivalence with the RTL, four-state
netlist simulation, scan flush, clock and layout measurements) passed.

Revision C's sign-off
---------------------

After C's flow of commit ``6565be9``, C's whole run (``make signoff-c
SIGNOFF_ARGS=--record``, 01:22 to 02:14 UTC on 2026-12-26, 11 threads) passed::

    SIGNOFF PASS pbc_c: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Revision C before and after the mend
   :header-rows: 1

   * - Figure
     - Layout of ``4bfb827``
     - After the mend
   * - Power, workload (mW)
     - 98.0 (A 143.2, 31.6% less)
     - 98.1 (A 147.4, 33.5% less); clock 26.9, flops 38.6, SRAMs 21.3, logic 11.3
   * - Setup slack, slow corner, func / shift (ns)
     - +0.240 / +2.483
     - +0.100 / +1.640
   * - Hold slack with 60 ps, fast corner (ns)
     - +0.095
     - +0.080
   * - Worst transition, slow corner (ns)
     - under 0.8
     - 0.649
   * - ``core_clk`` insertion delay, slow corner (ns, clock measurement)
     - 2.27 to 2.65
     - 2.63 to 2.98
   * - Hold-buffer share (``make layout-checks-c``)
     - 1.11%
     - 1.25%
   * - Static IR drop (mV)
     - 2.07
     - 1.50
   * - ``rtl`` compare points on random cycles
     - 194
     - 197

C's insertion delay rose by about 0.35 ns and stands 23 ps under the specification's
3.0 ns at the slow corner. The timing model in C's views gives a slow-corner clock
tree path of up to 3.047 ns for the same layout: the two extractions disagree near the
limit, and the difference was not followed further.

Project checks and views
------------------------

In the same builds, every project check passed on its layout: for A, the floorplan
check, the early sign-off run on the placed layout, the routed-layout check, the
equivalence check, the four-state netlist simulation, the scan flush and the clock
and layout measurements, each with its failing case; for B, ``make layout-checks-b``
and the SRAM and grid comparison with its failing case; for C, ``make
layout-checks-c``, ``make c-compare c-compare-case`` and ``make equivalence-c-case``.
The views of A, B and C were built and read back, and the read-back's failing case
failed as it must. ``make unit`` passed all 9 unit testbenches on the mended RTL, and
``make unit-c`` all 8 on the units synthesized with C's gating.

The kit's antenna deck, made stricter so that a diode counts only on the layers that
reach it (``make antenna-strict-a antenna-strict-b``, one core each, beside the runs
above), found no item on A's GDS (deck 3,164 s) nor on B's (3,658 s)::

    antenna-strict: 31 rules in the report
    antenna-strict: PASS, 0 items

``.ci/run`` on a clean clone of commit ``f7b4f42`` with an empty HOME passed in 53
minutes (02:22 to 03:16 UTC on 2026-12-26), the directed testbenches and their failing
cases included.

Not run
-------

* No release run: these are ``--record`` runs in the working build, and the whole
  ``make signoff`` was not run from a clean checkout after the mend.
* The kit's extra DRC rules and the density rules (no fill).
