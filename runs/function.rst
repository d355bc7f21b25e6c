Testbench and mutants at window depth 11
========================================

The sign-off command's function checks (``lock``, ``design``, ``bench``,
``mutants``) ran through ``make test`` from a clean checkout of commit ``4c0e0ed``
on 2026-12-23, with the RTL at ``WINDOW_DEPTH`` 11. The bench was built in
Verilator, and each of its eleven runs passed. Mutants fell short of the bar.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - bench
     - 15 of 15 items passed (11 runs, instance, clocks, reset)
     - 275 s
   * - mutants, all modules
     - 25 of 30 caught (83%, at least 85% needed)
     - 700 s
   * - mutants, control logic
     - passed (at least 70% needed)
     -

.. list-table:: Figures from the runs
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_write_cycles_per_cell``
     - 4.935
   * - ``bench_read_cycles_per_cell``
     - 5.049
   * - ``bench_small_frame_write_cycles_per_cell``
     - 5.155
   * - ``bench_small_frame_read_cycles_per_cell``
     - 8.351
   * - ``bench_packet_rate_mpps`` (64-byte frames)
     - 7.484
   * - ``bench_read_request_cycles`` (credit pulse to READ)
     - 10
   * - ``bench_read_request_turnaround_cycles``
     - 14

An earlier run of the same checks at depth 16 caught 24 of 30. Its survivors in the
SEC-DED decoder (a correction bit of one lane stuck at 0) and in the test-mode
reset bypass led to two new checks: the ``ecc`` run now injects a single-bit error
at every bit of every decoder lane, and the ``registers`` run accesses registers with
``test_mode`` set. Both mutants are caught in this run. A refresh owed count that never falls survived too. The DRAM model capped
refreshes pulled in ahead of time without a report, so it now flags more than
eight (commit ``597e6ca``). A second clean-checkout run at commit ``d39557b`` gave
the same 25 of 30 with the same survivors, so that check does not reach this
mutant: the scheduler still spaces its refreshes by ``T_REFI`` and the owed count
only decides when one is due.

The report's survivors in all modules::

    survivor 8:  rtl/pbc_scheduler_select.sv:184: 'write_column_ready[bank] & write_ok[bank]' stuck at 0
    survivor 19: rtl/pbc_scheduler_refresh.sv:81: '~refresh' stuck at 1
    survivor 28: rtl/pbc_queue.sv:248: 'request_bank[o] == walker_bank' stuck at 1
    survivor 29: rtl/pbc_window.sv:68: bank_row bit stuck at 0 in the row-hit compare
    survivor 30: rtl/pbc_read_requester.sv:185: 'source == 3'(s)' stuck at 0 in the flush block

Survivors 8 and 28 change only when a command issues, not what it does, so only a
timing-sensitive directed test can show them. Survivor 29 confuses rows that differ
in bit 2, that is VOQ slots 4,096 apart, which the short runs never reach in one
VOQ. Survivor 30 needs a VOQ to be granted again while its flushed header still
waits for its release. All stay listed in the pending file until such tests exist.

Directed tests for the surviving control mutants
------------------------------------------------

The sign-off command's mutants check, run as
``signoff run signoff/pbc.toml -j 6 --only bench,mutants --out build/h_bench/mutants``
at commit ``16ac585``, caught every mutant of the draw over all modules but left four of
the twenty in control logic::

    PASS  mutants      2 of 2 items passed, 1361 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    survivor 90 (control): rtl/pbc_reorder.sv:81: u_reorder.delayed_write is never reset
    survivor 93 (control): rtl/pbc_pending_control.sv:56: '~write_fetch_first' stuck at 0, in the logic of u_scheduler.gen_bank[6].u_control.write_bypass
    survivor 104 (control): rtl/pbc_sync.sv:11: u_registers.u_request_sync.data_out is never reset
    survivor 108 (control): rtl/pbc_queue.sv:160: bit 12 of 'occupancy[port_queue] <= port_value' inverted as the condition of 'occupancy[port_queue] <= port_value', in the logic of u_queue.occupancy (Yosys's $bwmux, pin S, bit 233 of 1216)

The draw is not quite stable from run to run. An earlier run of the same bench left
the read requester's ``source == 3'(s)`` compare inverted as a survivor, which this
run caught in the ``ecc`` run (mutant 92), so it is answered too.

Each kind of survivor was first applied by hand to a copy of the RTL outside the
repository, behind a plusarg, and the bench was run with and without it. Survivor 108
looks like VOQ 12 in the report, but Yosys indexes the write decode from the top, so
the mutated flop is bit 5 of the occupancy of VOQ 51 (source 6, output 3). That copy
behaves exactly like the report's mutant: the old bench passes it, while the same
change in VOQ 12 or 40 already fails the ``workload`` run.

New tests
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - What it drives and checks
     - Mutant kind
   * - ``latency``
     - write path through every bank
     - For each bank ``b``, a two-cell packet whose cells go to banks ``b`` and ``b + 1``,
       sent 40 cycles after a REFRESH so that every bank is closed. The walker pushes the
       two descriptors in consecutive cycles and each bypasses its empty pending FIFO, so
       the ACTIVATE of bank ``b`` must come first, and the path from the packet to it must
       be the same in all eight banks (19 cycles).
     - 93, a write bypass that never acts
   * - ``queue_limit``
     - every VOQ one cell over its limit
     - At ``QUEUE_LIMIT`` 320 with every output's credits held, VOQs 1 to 63 get 33 cells
       (one over the 32 that are admitted) and VOQ 0 gets 2 cells last, so its update is
       the last one in the queue manager's write port. One packet to each of the 63 full
       VOQs must be dropped (``DROP_FULL`` counts all 63), and VOQ 0 still takes one.
       Then every packet drains.
     - 108, bit 5 (and bit 0) of one VOQ's occupancy taken from another VOQ's update
   * - ``ecc``
     - flushed headers of each source on every output
     - For each source in turn, its VOQ on all eight outputs gets a one-cell packet with
       both header halves uncorrectable, behind a held two-cell packet of another source.
       A second such packet must not be read before the first header's release, the
       credits must stand at ``CREDIT_INIT - 3``, and afterwards one packet of every VOQ
       must be delivered.
     - ``source == 3'(s)`` inverted or stuck in the head, waiting or pending update of any output
   * - ``resets``
     - minimum register reset with an access in the first cycle after it
     - A read of ``ID`` is cut by a ``reg_rst_n`` pulse of exactly 4 ``reg_clk`` periods
       in each cycle of the transfer. During the reset a legal write of ``QUEUE_LIMIT`` is
       left on the idle bus with ``reg_req`` low. A read of ``QUEUE_LIMIT`` starts in the
       first ``reg_clk`` cycle after the reset and must return 262,144, so no access was
       taken from the idle bus and no stale acknowledge or data answered it.
     - a register-port flop that keeps its value through a register reset
   * - ``resets``
     - both minimum resets in each cycle of a transfer
     - The same idle-bus write during the joint resets, and the first read after them
       must return the reset value of ``QUEUE_LIMIT``.
     - a request synchronizer that keeps its value through a core reset

Hand-applied mutants, with the old and the new bench (all twelve runs each):

.. list-table::
   :header-rows: 1

   * - Mutant in the scratch copy
     - Old bench
     - New bench
   * - bank 6 (and bank 2) write bypass off
     - survives
     - fails ``latency``
   * - occupancy bit 5 of VOQ 51, select inverted
     - survives
     - fails ``queue_limit``
   * - read requester, output 1, ``source == 3`` inverted in the pending update
     - survives
     - fails ``ecc``
   * - the same, inverted in the head update at a flush
     - survives
     - fails ``ecc``
   * - output 7, pending update for source 3 stuck at 0
     - survives
     - fails ``ecc``
   * - output 4, ``source == 6`` inverted in the pending update
     - survives
     - fails ``ecc``
   * - request synchronizer output held through reset instead of cleared
     - survives
     - fails ``resets`` (both resets, ``QUEUE_LIMIT`` reads 2001 to 2005)
   * - ``request_held`` or the acknowledge synchronizer held through a register reset
     - fails ``resets`` (other checks)
     - fails ``resets``, also in the new check (``QUEUE_LIMIT`` reads 0)
   * - 90 and 104 as the sign-off command writes them (reset pin inactive, flop still clocked)
     - survive
     - survive

Survivors that no input can show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check writes a lost reset by holding the flop's reset pin inactive, so the flop
goes on loading its data input in reset. For survivors 90 and 104 that input is a
flop that is itself reset, so the mutant differs from the design only between the
assertion of the reset and the next ``core_clk`` edge.

Survivor 90 is ``delayed_write[1]`` of the reorder buffer, whose data input is
``delayed_write[0]``. In that interval it can hold a 1, and at the next edge reorder
SRAM 0 then writes ``delayed_data[1]`` (reset to 0) at ``delayed_address[1]`` (reset to
0). That is word 0 of SRAM 0, which belongs to slot 0 of output 0. After the reset
every slot is marked not present, and SRAM 0 is read only for a present slot (the
header fetch needs ``frontier != head_pointer``, the beat reads need a complete packet).
The first request of output 0 after a reset is a header in slot 0, and its summary is
written into that word at the verdict, before the slot can be fetched. The stray write
is therefore always overwritten before the word is read, whatever the reset length or
mode. No port can show the mutant.

Survivor 104 is the output flop of the register port's request synchronizer on
``core_clk``, whose data input is the synchronizer's first stage. In functional mode
``port_core_reset_n`` is low for at least one ``core_clk`` edge: ``core_rst_n`` acts
through a reset synchronizer that releases two edges late, and ``reg_rst_n`` through a
synchronizer on ``core_clk``. At that first edge the mutant loads the first stage's reset
value 0. Until then its only loads, ``access_pending`` and ``acknowledge``, are held in
reset. In ``test_mode`` the port reset is ``core_rst_n`` itself, and the specification's
minimum of 16 ``core_clk`` periods again gives that edge. Only a core reset shorter than
one clock period in ``test_mode`` could show the mutant, and the specification does not
allow it. The new register reset test therefore passes with this mutant, as shown
above, and catches a synchronizer that holds its value through the reset instead.

Result
~~~~~~

The confirming run was
``signoff run signoff/pbc.toml -j 6 --only bench,mutants,coverage --out build/h_bench/final``
at commit ``8489fb7`` with uncommitted testbench changes. Between ``16ac585`` and
``8489fb7`` only the layout flow, views and limits changed, not ``rtl/``, ``tb/``,
``model/`` or ``design.json``. It drew the same mutants::

    PASS  coverage     3 of 3 items passed, 1122 s
    PASS  bench        16 of 16 items passed, 1141 s
    PASS  mutants      2 of 2 items passed, 2753 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    note: survivor 90 (control): rtl/pbc_reorder.sv:81: u_reorder.delayed_write is never reset
    note: survivor 104 (control): rtl/pbc_sync.sv:11: u_registers.u_request_sync.data_out is never reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 16 of 20 (93, 104, 108, 90 survive)
     - 18 of 20 (90, 104 survive)
   * - mutant 93 caught by
     - none
     - ``latency``
   * - mutant 108 caught by
     - none
     - ``queue_limit``
   * - coverage, lines and branches
     - not run
     - 99.4% and 97.7%
   * - simulated time of the twelve runs
     - 2,965 us
     - 3,540 us
   * - wall time of the twelve runs in Verilator
     - 11.9 s
     - 15.0 s

The runs that grew are ``ecc`` (177 to 440 us, 2.0 s), ``queue_limit`` (126 to 356 us,
1.4 s), ``latency`` (189 to 251 us) and ``resets`` (441 to 461 us). Every run stays far
below the budget of 40 s, and the figures of the runs are unchanged.

Survivors 90 and 104 stay, because the check could not prove them equivalent within
its time limit, and no test can catch them. The bar is met with them. The gate-level
runs of the bench were not repeated here, so their longer ``ecc`` and ``queue_limit``
runs have not been timed on a netlist yet. The occupancy test covers bits 0 and 5 of
each VOQ's occupancy, and not a bit above 5 of a VOQ that holds fewer than 33 cells.
