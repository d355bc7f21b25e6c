RTL freeze
==========

The RTL of ``pbc`` is frozen as it stands at commit ``4f5b519``, the last commit
that changed ``rtl/``. After freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message and in this record.

What the freeze rests on
------------------------

* The testbench's runs pass, and coverage reaches 99.4% of lines and 97.7% of
  branches (sign-off coverage check, against 90%).
* The routed layout of the first full pass (commit ``e17087b``) met setup at the
  slow corner and hold at the fast corner with the project's routed-layout check,
  and its final netlist was proved equal to the RTL.
* The protocol models' decisions and the review of the layout as built called for
  no RTL change.

Outline
-------

The synthesized netlist at ``WINDOW_DEPTH`` 11 fixes the outline through the
floorplan script, which sizes the core from the netlist's cell and SRAM area at 62%
utilization and 3.5:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells without the mapper's buffers
     - 100,090
   * - cell area
     - 1,716,331 um2
   * - SRAM area, 24 macros
     - 3,180,535 um2
   * - core
     - 5,259.36 x 1,504.44 um (61.89% at the start, aspect ratio 3.496)

Figures are from the synthesis of commit ``4f5b519`` (``build/flow/synth/cell_counts.txt``)
and the measurement of the first full pass.
