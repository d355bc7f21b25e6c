Register names through synthesis
================================

The sign-off command's register check (``rtl``) pairs each flip-flop of the final
netlist with a register of the RTL by name, and proves that both compute the same
next state from matching start states. Until this run, ``signoff/pbc.toml`` listed
every register of the DFI read path, the DFI write path and the reorder buffer,
and ``issue_valid``, as retimed, which took these three units off that proof.
Synthesis moves no register in this design: it runs without retiming, state
recoding or register copies, and its register record shows every register bit of
the RTL kept with its own flip-flop, but for 22 bits that nothing reads. The
units had lost their partners because of how the bits of unpacked arrays were
named.

What was run
------------

All runs used the sources of commit ``16ac585`` (rtl/, constraints and flow
scripts are unchanged up to ``b68c219``), on 2026-12-23 between 22:00 and 23:25
UTC, with 4 threads pinned to cores 8 to 11. The baseline is the main flow's
database of that commit in ``build/flow``. The configuration copies differ from
``signoff/pbc.toml`` only as noted::

    # baseline, [[retimed]] entry removed
    signoff run build/h_synth/pbc_rtl.toml -j 4 --only rtl,equiv --out build/h_synth/rtl_base
    # baseline, configuration as committed
    signoff run build/h_synth/pbc_committed.toml -j 4 --only rtl --out build/h_synth/rtl_committed

    # after the change to the synthesis script, no [[retimed]] entry, files from build/h_synth/flow
    make flow-finish FLOW_DIR=build/h_synth/flow FLOW_THREADS=4 FLOW_PIN="taskset -c 8-11"
    signoff run build/h_synth/pbc_rtl_new.toml -j 4 --only rtl,equiv --out build/h_synth/rtl_bits
    make equivalence FLOW_DIR=build/h_synth/flow EQUIVALENCE_DIR=build/h_synth/equivalence

Cause
-----

The register check reads the RTL with every unpacked array flattened into one
vector, numbered from the last element upward, so the first element takes the
highest numbers. Synthesis named the same flip-flops by element and bit. Two kinds
of failure followed:

* For one-bit arrays the names coincide but point at mirrored elements, so each
  flip-flop was paired with the wrong register and its next state differed
  (``u_dfi_write.stage_valid[1]`` of the netlist is element 1, while the RTL's
  ``stage_valid[1]`` is element 7; likewise ``u_dfi_read.pending_header`` and
  ``u_reorder.packet_loaded``).
* For arrays of words no name matched (``u_reorder.head_pointer[0][5]`` against
  ``head_pointer[47]``; ``packet_bytes``, ``packet_cells``, ``packet_source`` and
  ``fetch_target``), and the check could not pair most of them by their function.

Registers that read these arrays then differed or stayed unpaired too:
``drain_ready``, ``drain_beats``, ``drain_slot``, the release registers, and
``cell_written_valid``, ``read_delayed`` and ``word_header``, as well as the port B
address and enables of the eight staging SRAMs and of reorder SRAM 0.
``issue_valid`` reads no array. It differed in the baseline and is proved after
the change, and the check's report does not say which partner it had been given.
The check's lines on the baseline, without the retimed entry::

    FAIL  rtl          4 of 6 items passed, 1298 s
            fail registers: 95 of 20244 registers' next states differ from the RTL: u_dfi_read.pending_header[0], ...
            fail macros: 99 of 7456 macro inputs differ from the RTL: u_staging.gen_sram[7].u_sram.u_macro/B_ADDR[0], ...
            note: 217 registers of the RTL have no partner: u_reorder.packet_bytes[0], ...
            note: 56 registers of the final netlist have no partner: u_reorder.fetch_target[0][0], ...

Fix
---

The synthesis script now numbers array bits over the whole array, as the register
check reads them. Only names change: the cell and area counts of every unit are
the same as before. Every flip-flop now pairs with its own register, so the
retimed entry was removed and no register is listed. Eight bits
(``credits[5]`` of each read requester, which reset to 1) are stored inverted,
because the flip-flops that synthesis may use have a clear pin and no set pin,
and the check pairs them as they are.

.. list-table:: Register check and synthesis, before and after
   :header-rows: 1

   * - Figure
     - Before, no retimed entry
     - Before, as committed
     - After
   * - rtl check
     - FAIL, 4 of 6 items
     - PASS, 7 of 7 items
     - PASS, 7 of 7 items
   * - RTL registers without partner
     - 217
     - not reported
     - 0
   * - netlist registers without partner
     - 56
     - not reported
     - 0
   * - registers whose next state differs
     - 95 of 20,244
     - 0 of 20,320
     - 0 of 20,293
   * - macro inputs that differ
     - 99 of 7,456
     - 0 of 7,456
     - 0 of 7,456
   * - compare points resting on random cycles
     - not reached
     - 284 of 68,942
     - 285 of 68,861
   * - elapsed at the end of the check
     - 1,298 s
     - 1,135 s
     - 509 s
   * - cells, without the mapper's buffers
     - 100,090
     - 100,090
     - 100,090
   * - cell area, without the mapper's buffers
     - 1,716,331 um2
     - 1,716,331 um2
     - 1,716,331 um2
   * - mapper's buffers
     - 8,814
     - 8,814
     - 8,814
   * - die
     - 5,279.52 x 1,527.12 um (8,062,461 um2)
     - same
     - same

The points that still rest on random cycles are the SEC-DED encoders and
decoders behind ``u_dfi_write.dfi_wrdata_p0``, ``dfi_wrdata_p1``,
``u_dfi_read.reorder_write_data``, ``word_corrected`` and ``word_uncorrectable``.
Their registers are paired, and the 64 random runs of 20,000 cycles found no
difference. The routed layout of the new netlist met setup in the flow's own
report (worst slack +0.20 ns, against +0.26 ns for ``build/flow``), with the same
die.

Equivalence check
-----------------

The reference of the project's equivalence check is still read with array bits
named by element, so ``make equivalence`` on the new netlist found no relation
between about 3,900 pairs of registers and ended without an answer at its 600 s
budget (exit 2, a failure). The same steps with the reference read with
whole-array numbering proved the new netlist equal to the RTL in 46 s, and the
inverted-input case was found as expected (exit 1). The baseline netlist passes
``make equivalence`` as it stands, in 46 s. The equivalence check's make include
needs that one setting before this change lands.

Not run
-------

Only the ``rtl`` and ``equiv`` checks were run on the new netlist. The whole
sign-off run, the crossings check (whose entries name scalar registers of
``u_registers`` that keep their names), the netlist simulations and the scan flush
were not.
