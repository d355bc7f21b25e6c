Yellowwood-PBC integration notes
================================

``pbc`` is a hard block for the chip's die edge. It is one flat level on IHP SG13G2,
a strip of 5,279.52 x 1,527.12 um with the DDR2 PHY to its north and the switching
core to its south, and it runs on ``core_clk`` at 125 MHz and ``reg_clk`` at 25 MHz.
Its function and ports are given in the interface specification, its floorplan,
clocking and power grid in the specification. These notes give what you need to
place, power, route, time and test it in the chip, and which hand-off views to take.

The block ships in two revisions, A and B. Both have the same outline, pins, clock
tree, SRAM placement and power grid (see `Revisions A and B`_).

Runs
----

Every figure below names the run that made it.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
   * - layout run
     - ``make flow-finish`` at commit ``5f031ef``, whose layout inputs later commits leave unchanged: the routed layout of revision A, with its DEF and scan chain list
   * - ECO run
     - ``make eco`` at commit ``3a80f7e`` on the database of the layout run: revision B by ECO (``runs/eco_b.rst``)
   * - C's layout run
     - ``make flow-c-finish`` at commit ``6565be9``: the routed layout of revision C, with its DEF and scan chain list
   * - views run
     - ``make views-a`` on the database of the layout run (2026-12-25, in the make of A's sign-off run), and ``make views-b`` and ``make views-c`` on the databases of the ECO run and C's layout run (2026-12-26), 4 threads, 1 to 2 min a revision
   * - A's sign-off run
     - ``make signoff SIGNOFF_ARGS=--record JOBS=8`` on the build of commit ``5f031ef`` (2026-12-25, 22:27 to 23:16 UTC, SIGNOFF PASS for ``pbc``), on the layout of the layout run, recorded in the run record "CONTROL range check and outstanding reads"
   * - measure run
     - ``make measure`` on the layout of the layout run, in the same make as A's sign-off run
   * - C's sign-off run
     - ``make signoff-c SIGNOFF_ARGS=--record`` on C's layout run (2026-12-26, 01:22 to 02:14 UTC, SIGNOFF PASS for ``pbc_c``), recorded in the same run record as A's

Outline and pins
----------------

The die is 5,279.52 x 1,527.12 um (8.06 mm2), with its origin at the south-west
corner (layout run). Signal pins lie on three edges and the east edge has none. North
and south pins are 0.2 x 0.8 um rectangles on Metal2 whose outer edge lies on the
die edge, and west pins are 0.8 x 0.2 um rectangles on Metal3. Connect each one at
the die edge.

.. list-table:: Signal pins by edge, from the DEF of the layout run
   :header-rows: 1

   * - Edge, layer
     - Interface
     - Ports
     - Pins
     - Position (um)
   * - north, Metal2
     - DFI write data
     - ``dfi_wrdata_p0/p1``, ``dfi_wrdata_en_p0/p1`` (out)
     - 290
     - x = 314.40 to 2,675.04
   * - north, Metal2
     - DFI command and initialization
     - ``dfi_address``, ``dfi_bank``, ``dfi_cs_n``, ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``, ``dfi_cke``, ``dfi_odt``, ``dfi_init_start`` (47 out), ``dfi_init_complete`` (in)
     - 48
     - x = 2,680.32 to 2,807.52
   * - north, Metal2
     - DFI read data
     - ``dfi_rddata_en_p0/p1`` (2 out), ``dfi_rddata_w0/w1``, ``dfi_rddata_valid_w0/w1`` (290 in)
     - 292
     - x = 2,813.28 to 5,173.92
   * - south, Metal2
     - ingress stream
     - ``s_axis_*`` (152 in), ``s_axis_tready`` (out)
     - 153
     - x = 317.76 to 2,671.20
   * - south, Metal2
     - egress credits
     - ``credit[7:0]`` (in)
     - 8
     - x = 2,687.04 to 2,800.80
   * - south, Metal2
     - egress stream
     - ``m_axis_*`` (153 out), ``m_axis_tready`` (in)
     - 154
     - x = 2,816.64 to 5,170.56
   * - west, Metal3
     - core clock and reset
     - ``core_clk`` (y = 763.56), ``core_rst_n`` (y = 797.16)
     - 2
     - x = 0
   * - west, Metal3
     - register port
     - ``reg_clk`` (y = 787.92), ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (46 in), ``reg_ack``, ``reg_rdata`` (33 out)
     - 79
     - y = 787.92 to 1,502.76
   * - west, Metal3
     - scan and test
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]`` (19 in), ``scan_out[16:0]`` (17 out)
     - 36
     - y = 30.24 to 733.32

The edges hold 630 pins north, 315 south and 117 west, 1,062 in all, as the
specification plans them (Floorplan).

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps: 70 of each,
2.2 um wide, running north to south over the whole height (y = 10.71 to 1,516.41 um for
``VSS`` and 11.12 to 1,516.00 um for ``VDD``).
They stand in pairs every 75.6 um, ``VSS`` with its west edge at x = 22.58 + 75.6 k um
and ``VDD`` at x = 28.78 + 75.6 k um, for k = 0 to 69 (layout run). The SRAMs'
supplies join them inside the block, so these two nets are all that you connect.

TopMetal2 belongs to the chip and the block draws nothing on it. Run your TopMetal2
straps east to west across the block (the kit's preferred direction for TopMetal2)
and drop TopVia2 onto every TopMetal1 strap that they cross. At least one of them
must cross each end of the straps, along the north and south edges, because the
block's share of the IR drop assumes every strap fed at both ends. A strap of 2.2 um
takes one column of TopVia2 with its 0.5 um enclosures. With OpenROAD's grid
generator, a macro grid on the instance that holds only ``add_pdn_connect -layers
{TopMetal1 TopMetal2}`` does this.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the workload
     - 147.4 mW (about 123 mA a rail at 1.2 V)
     - A's sign-off run
   * - The block's own static IR drop, worst rail, each TopMetal1 strap an ideal source along its whole length
     - 1.39 mV (0.12% of 1.2 V)
     - A's sign-off run
   * - Drop along a TopMetal1 strap fed at both ends (14.5 ohm, about 2.2 mA)
     - about 4 mV
     - worked out by hand, not measured
   * - The block's drop with its straps fed at both ends
     - about 5.4 mV (0.45% of 1.2 V)
     - worked out by hand, not measured
   * - Left for the chip's grid, of the 3% per rail
     - 1.5% (18 mV)
     - specification, Power grid

The drops of the two levels add up, so the chip's grid from its supply to the
TopVia2 on the block's straps may drop at most 1.5% on each rail. A strap fed at one
end only drops about 16 mV, which takes the block to about 17.4 mV, nearly its whole
share, and a strap left unconnected takes it further.

Routing layers
--------------

Inside the block, signals use Metal1 to Metal5 and the grid uses Metal5 (over the
SRAMs) and TopMetal1. The LEF abstract blocks Metal1 to TopMetal1 over the whole
die, so your signals cross the block only on TopMetal2, which is free. Reach the pins
from outside the outline on their own layers.

Each pin of the abstract carries its antenna data (gate area for inputs, diffusion
area for outputs and the metal already attached), so your router can check antenna
rules across the edge.

Clocks
------

The block's port budgets count from the mean clock arrival at its registers, not
from the clock pin (see `Port timing`_). To time the ports against your own
registers, balance your tree so that the block's clock pin is reached that much
earlier than your own registers. The figures below are the block's insertion delay
from an ideal edge at its clock pin, with no driving cell.

.. list-table:: Clock latency of revision A, views run
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Clock tree path of the timing model, min to max
   * - ``core_clk``
     - slow
     - 2.261 ns
     - 2.023 to 2.379 ns
   * - ``core_clk``
     - typ
     - 1.477 ns
     - 1.338 to 1.554 ns
   * - ``core_clk``
     - fast
     - 1.022 ns
     - 0.928 to 1.097 ns
   * - ``reg_clk``
     - slow
     - 0.747 ns
     - 0.742 to 0.752 ns
   * - ``reg_clk``
     - typ
     - 0.492 ns
     - 0.489 to 0.495 ns
   * - ``reg_clk``
     - fast
     - 0.348 ns
     - 0.344 to 0.352 ns

The mean leaves out the SRAMs and clock gates, as sign-off does. The timing model's
clock tree paths cover every clock pin, SRAMs included, and are given here for a
rising edge of zero transition at the pin. The timing models carry these paths, so a
tool that reads them balances the block itself.

``core_clk`` enters at the middle of the west edge and reaches the registers through
the block's own tree (the specification, Clock tree). ``reg_clk`` is the register
port's clock, 25 MHz and asynchronous to ``core_clk``. It needs no phase relation to
``core_clk``, because the register port crosses between the clocks only through
synchronizers and held data (the interface specification, Register port). Balance it
only against your own logic on the register port. Both clocks must run during a
reset.

Resets
------

Both resets are active low, asserted asynchronously and released inside through
two-stage synchronizers, so you can drive them from any chip reset. The constraints
bound the raw inputs to 8.0 ns and give them no hold relation.

.. list-table:: Minimum reset lengths, from the interface specification (Clocks and resets)
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` periods (128 ns)
   * - ``reg_rst_n``
     - 4 ``reg_clk`` periods (160 ns)

You can release the two resets in either order. The register port takes no access
until both have been released and synchronized, and the first access may start in
the first cycle after the reset ends, because the handshake holds it until the logic
behind the port is ready. Three partners must be reset together with ``core_rst_n``:

* the ingress stream's source, because AXI4-Stream has no start of packet and a
  source that resumes in mid-packet would have its remaining beats stored as a packet
  of their own,
* the switching core's egress side, because ``core_rst_n`` sets every credit count
  back to ``CREDIT_INIT``,
* the DDR2 PHY, which must be reset or initialized again, since a burst in flight at
  the reset is lost.

After a reset of ``core_clk``'s domain, ``CONTROL.enable`` is 0 and software must set
it again to initialize the DRAM (the interface specification, DDR2 initialization).

Port timing
-----------

Every budget counts from the mean arrival of the port's clock at the block's
registers, as given in `Clocks`_, and every port register lies within 0.11 ns of that
arrival at both corners: within 0.105 ns at the slow corner and 0.050 ns at the fast one
(measure run). The functional constraints give these budgets, with a setup uncertainty
of 0.24 ns and a hold uncertainty of 0.04 ns (0.06 ns in B), a load of 0.020 pF on
every output and a transition limit of 1.2 ns (0.8 ns in B).

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``dfi_*``
     - ``core_clk``
     - 3.6 ns, 0
     - 2.8 ns, 0
   * - ``s_axis_*``, ``m_axis_*``, ``credit``
     - ``core_clk``
     - 4.4 ns, 0
     - 4.4 ns, 0
   * - ``reg_*``
     - ``reg_clk``
     - 16.0 ns, 0
     - 16.0 ns, 0
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 4.4 ns, 0
     - 4.4 ns, 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 4.4 ns, 0
     - 4.4 ns, 0

DFI as the PHY sees it
~~~~~~~~~~~~~~~~~~~~~~

The DFI runs at a 1:2 ratio on ``core_clk``, with commands on phases 0 and 1 and the
write and read latencies set by ``TPHY_WRLAT`` and ``TRDDATA_EN`` (the interface
specification, DFI). The budgets place the PHY's launching and capturing edge at the
``core_clk`` edge as it reaches the block's registers.

Every DFI output settles at its pin at most 8.0 - 2.8 - 0.24 = 4.96 ns after that
edge, and keeps its previous value for at least the 0.04 ns of hold uncertainty
after it, so the PHY gets 2.8 ns to its next capturing edge. The PHY must drive every
DFI input to its pin at most 3.6 ns after the edge, which leaves the block 4.16 ns,
and must hold the previous value up to the edge itself.

.. list-table:: DFI margins of revision A as built, views run
   :header-rows: 1

   * - Ports
     - Setup slack, slow corner
     - Hold slack, fast corner
   * - DFI outputs
     - 3.330 ns
     - 0.056 ns
   * - DFI inputs
     - 2.708 ns
     - 0.087 ns

Both hold slacks are small, so hold your PHY to the hold budgets above at the fast
corner too.

Scan and test mode
------------------

The block has 17 scan chains, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 hold 1,263 or 1,264 flops each and shift on ``core_clk``, and chain 16
holds 81 flops and shifts on ``reg_clk``, 20,293 flops in all (the chain list of the
layout run). Each chain shifts on one clock and has no lockup latch, and no chain
ends on a synchronizer's first stage (the specification, Clocks, resets and modes).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` 125 MHz, ``reg_clk`` 25 MHz
   * - scan shift
     - 1
     - 1
     - both at 25 MHz (40 ns)

``scan_en`` also opens every clock gate. ``test_mode`` bypasses the reset
synchronizers, so that the reset ports reach every flop directly. In the shift mode
every port has a budget of 16.0 ns on its own clock. Hold ``scan_en`` and
``test_mode`` at 0 in functional operation. Only the functional and shift modes are
signed off, so a capture cycle (``scan_en`` 0 with ``test_mode`` 1) has no timing of
its own.

Change ``test_mode`` only while both ``core_rst_n`` and ``reg_rst_n`` are asserted.
``test_mode`` selects between a raw reset input and its synchronized release at the
reset pins of the register port's access flops, its ``pbc_sync`` stages and the
flops behind the reset synchronizers. With the resets released, both sides of that
choice are high, but the selecting gate can pulse low while ``test_mode`` changes and
reset those flops in part, which can leave a register access half done. With both
resets asserted, both sides are low and the flops are held in reset whatever the
gate does. Release the resets after ``test_mode`` has settled, as at power-up.

Fill and density
----------------

The rows are closed with filler cells, but the block has no metal, Activ or GatPoly
fill, and the kit's density rules were not run on it (A's sign-off run). Fill and density
are left to the chip: run your fill over the block's area on the merged GDS, with the
block's shapes as keep-out, and check density on the chip.

Revisions A and B
-----------------

Revision B takes the B stepping's raised hold margin and tighter transition limit by
an ECO on A's routed database.

.. list-table::
   :header-rows: 1

   * - Item
     - A
     - B
   * - Hold uncertainty
     - 40 ps
     - 60 ps
   * - Transition limit on core nets
     - 1.2 ns
     - 0.8 ns
   * - Layout
     - the routed layout
     - an ECO on A's routed database: 228 instances added, resized or moved, of the 3,000 allowed (ECO run)
   * - Pins, outline, clock tree, SRAM placement, power grid
     - as above
     - the same as A

The figures in the sections above are A's. Because B keeps A's pins, outline and
grid, a chip floorplanned and powered with A's abstract takes B's views unchanged.
B's clock latency differs from A's by a few picoseconds, because the ECO's router
moved a short piece of one clock net and laid new wires beside clock nets. Its DFI
output setup slack is 20 ps lower than A's.
Take B's timing models, constraints and clock latency from B's own views.

.. list-table:: Revision B's clock latency and DFI margins, views run
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typ corner
     - Fast corner
   * - ``core_clk`` mean arrival at the registers
     - 2.264 ns
     - 1.479 ns
     - 1.023 ns
   * - ``core_clk`` clock tree path of the timing model, min to max
     - 2.023 to 2.398 ns
     - 1.337 to 1.567 ns
     - 0.927 to 1.106 ns
   * - ``reg_clk`` mean arrival at the registers
     - 0.749 ns
     - 0.493 ns
     - 0.349 ns
   * - DFI outputs, setup slack (slow) and hold slack with 60 ps (fast)
     - 3.310 ns
     -
     - 0.046 ns
   * - DFI inputs, setup slack (slow) and hold slack with 60 ps (fast)
     - 2.708 ns
     -
     - 0.068 ns

B's DFI output hold slack at the fast corner, 0.046 ns, is the smallest margin that
the PHY sees, so hold the PHY to the output hold budget at the fast corner.

Revision C
----------

Revision C cuts the workload power by clock gating. It has A's function, ports, pin
order, outline, SRAM placement and supply grid, and B's hold uncertainty and
transition limit, with a synthesis, placement, clock tree and routing of its own.
Floorplan and power the chip with A's abstract, and take C's views for everything
else. The figures below are from C's layout run and the views run on it.

.. list-table:: What differs in revision C
   :header-rows: 1

   * - Item
     - A
     - C
   * - Clock gates
     - 16 in the RTL
     - 1,526: the RTL's 16 and 1,510 that synthesis made from load enables, each with its test enable on ``scan_en``
   * - Workload power (sign-off, typical corner)
     - 147.4 mW
     - 98.1 mW (C's sign-off run)
   * - ``core_clk`` mean arrival at the registers, slow, typ, fast
     - 2.261, 1.477, 1.022 ns
     - 2.919, 1.867, 1.262 ns
   * - ``core_clk`` clock tree path of the timing model, slow, min to max
     - 2.023 to 2.379 ns
     - 2.685 to 3.047 ns
   * - ``core_clk`` clock tree path, typ and fast, min to max
     - 1.338 to 1.554 ns, 0.928 to 1.097 ns
     - 1.713 to 1.941 ns, 1.152 to 1.317 ns
   * - ``reg_clk`` mean arrival, slow, typ, fast
     - 0.747, 0.492, 0.348 ns
     - 0.583, 0.387, 0.278 ns
   * - DFI outputs, setup slack (slow), hold slack with 60 ps (fast)
     - 3.310 and 0.046 ns (B)
     - 3.628 and 0.106 ns
   * - DFI inputs, setup slack (slow), hold slack with 60 ps (fast)
     - 2.708 and 0.068 ns (B)
     - 2.606 and 0.133 ns
   * - Scan chains
     - 17, order by A's placement
     - 17 on the same ports and clocks, order by C's placement (C's chain list)

``core_clk`` reaches C's registers about 0.66 ns later than A's at the slow corner,
so balance your tree to C's latency, not A's. Take C's timing models and constraints
from C's own views. A gate passes the clock while ``scan_en`` is 1, so every flop
shifts in the shift mode as in A. C's static IR drop is 1.50 mV (0.13% of 1.2 V) in
C's sign-off run, with each strap an ideal source as for A.

Views
-----

``make views`` builds the three revisions' views from their routed databases into
``build/views/A``, ``build/views/B`` and ``build/views/C`` (``make views-a``,
``views-b`` and ``views-c`` build one), and ``make views-check-a`` (``-b``, ``-c``)
reads every view back. They are build outputs and are
not kept in the repository. The corners are slow (cells at 1.08 V and 125 C),
fast (1.32 V and -40 C, SRAMs at -55 C) and typ (1.20 V and 25 C).

.. list-table:: Views of one revision, sizes from the views run (A and B, and C's in parentheses where they differ)
   :header-rows: 1

   * - File
     - Content
     - Size
   * - ``pbc.gds``
     - the layout as the flow wrote it, SRAMs merged
     - 208 MB (199 MB)
   * - ``pbc.lef``
     - abstract: outline, pins on their layers with antenna data, supply pins on TopMetal1, obstructions on Metal1 to TopMetal1
     - 0.6 MB
   * - ``pbc.v``
     - netlist of every cell with a signal pin, the 58 antenna diodes included (30 in C), fill left out
     - 29 MB (28 MB)
   * - ``pbc_slow.spef``, ``pbc_typ.spef``, ``pbc_fast.spef``
     - parasitics: one extraction with the kit's rules, with the capacitance unit scaled to 1.12 pF at slow and 0.88 pF at fast
     - 170 MB each (159 MB)
   * - ``pbc_slow.lib``, ``pbc_typ.lib``, ``pbc_fast.lib``
     - timing models of the functional mode, each written in a session of its own with that corner's libraries alone, and without driving cells
     - 3.1 MB each (3.0 to 3.1 MB)
   * - ``pbc_func_<corner>.sdc``, ``pbc_shift_<corner>.sdc``
     - constraints for integration, one for each mode and corner
     - 0.3 MB each

Take the views of the revision that you tape out. Use the abstract to floorplan and
route, the GDS at the merge, and the netlist with the GDS for LVS. For the chip's
timing, either read the timing models with your netlist, or time flat with the
netlist and the SPEF of the corner.

The constraints for integration stand alone: they source no file and give every port
budget as the budget plus or minus the measured clock latency of the corner, which
each file states at its top with the script that wrote it. Like the timing models,
they set no driving cell. Sign-off counts from one register's arrival with the
constraints' 5% derates applied to it, so a port path timed with these files reads up
to 5% of the latency (0.11 ns at the slow corner, 0.15 ns in C) more slack than at
sign-off.

The timing models hold the functional mode only, with ``scan_en`` and ``test_mode`` at
0. Their writer leaves out the exceptions that end at a clock (the crossings between
``core_clk`` and ``reg_clk``) and warns that a model may then be tighter than the
constraints. Time the shift mode with the netlist, the SPEF and
``pbc_shift_<corner>.sdc``.
