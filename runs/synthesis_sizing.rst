Synthesis sizing of the scheduler windows
=========================================

``WINDOW_DEPTH`` was set by the sizing rule of the specification (section
"Sizing"): the depth nearest 100,000 synthesized cells, counted without the
mapper's buffers, among the depths whose workload meets 8.0 cycles per cell.

What was run
------------

Synthesis of the RTL at commit ``ff33231``, with no uncommitted change under
``rtl/`` (``git status --short rtl`` printed nothing), on 2026-12-23 between
09:45:25 and 09:46:38 UTC, one depth after the other on 8 pinned threads. The
depth was passed as a top-level parameter, so ``rtl/pbc.sv`` kept its default
of 16::

    make build/flow/sizing/depth_$D/synth/pbc.v FLOW_DIR=build/flow/sizing/depth_$D \
      SYNTH_PARAMETERS=WINDOW_DEPTH=$D          # D = 10, 11, 12, 13, 14, 16

Each run writes ``cell_counts.txt`` beside its netlist, with the cells and area
of each unit without the mapper's buffers, and the SRAMs apart (24 SRAMs,
3,180,535 um2, at every depth).

Results
-------

.. list-table:: Cells and area without the mapper's buffers
   :header-rows: 1

   * - Depth
     - Cells
     - Area (um2)
     - Mapper's buffers
     - Scheduler cells
     - Scheduler area (um2)
     - Distance from 100,000
   * - 10
     - 97,465
     - 1,672,836
     - 7,519
     - 39,658
     - 656,680
     - 2,535
   * - **11**
     - **100,090**
     - **1,716,331**
     - 8,814
     - 42,866
     - 704,422
     - **90**
   * - 12
     - 103,645
     - 1,766,298
     - 8,149
     - 46,128
     - 753,992
     - 3,645
   * - 13
     - 106,521
     - 1,812,568
     - 8,442
     - 48,945
     - 800,808
     - 6,521
   * - 14
     - 109,055
     - 1,857,273
     - 9,130
     - 51,465
     - 842,881
     - 9,055
   * - 16
     - 114,499
     - 1,948,631
     - 10,070
     - 57,134
     - 934,623
     - 14,499

Each step of depth adds about 2,900 cells and 46,000 um2, all of it in
``u_scheduler``. The other units do not depend on the depth, within the
mapper's noise of a few hundred cells:

.. list-table:: Area per unit at depth 11, without the mapper's buffers
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_scheduler``
     - 42,866
     - 704,422
   * - ``u_queue``
     - 31,393
     - 511,949
   * - ``u_ingress``
     - 11,242
     - 210,481
   * - ``u_reorder``
     - 7,954
     - 145,511
   * - ``u_dfi_read``
     - 2,841
     - 60,363
   * - ``u_registers``
     - 2,222
     - 41,183
   * - ``u_dfi_write``
     - 937
     - 26,459
   * - ``u_staging``
     - 331
     - 13,260
   * - ``u_resets``
     - 7
     - 303
   * - top level
     - 297
     - 2,399
   * - total
     - 100,090
     - 1,716,331

Choice
------

Depth 11 is nearest 100,000 cells (100,090). It is set as the flow's default
(``SYNTH_PARAMETERS`` in the synthesis make include), so ``make synth`` builds
it. The RTL default in ``rtl/pbc.sv`` is still 16, and the testbench and the
sign-off checks on RTL elaborate that default. Until the RTL default becomes 11,
the RTL that those checks see is not the RTL of the netlist.

Not run
-------

The workload was not run at depth 11, so its cycles per cell are not measured
here. The choice rests on the scheduler's saturated rate of about 6.1 cycles
per cell, which is reported for every depth from 6 to 20. The sustained
workload at depth 11 must be run once the RTL default is 11, and its
``write_cycles_per_cell`` and ``read_cycles_per_cell`` recorded in the runs
table.
