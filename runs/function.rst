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
