Refresh interval limit and three document corrections
=====================================================

Directed and random simulation at the ports found four passages of the documents that
were false of the design, while the design itself meets the requirements. The
documents were changed and the RTL, constraints and layouts were left as they are.

Corrections
-----------

.. list-table::
   :header-rows: 1

   * - Passage
     - Before
     - After
     - Cause
   * - Interface specification, DDR2 initialization, CKE low
     - CKE rises ``ceil(T_INIT / 2) + 3`` cycles after ``dfi_init_start`` falls
     - ``max(ceil(T_INIT / 2), 1) + 3`` cycles
     - ``pbc_ddr2_init`` loads its count with ``(T_INIT - 1) >> 1``, and with 0 when
       ``T_INIT`` is 0, so ``T_INIT`` of 0 behaves as 1 and 2 do
   * - Interface specification, Registers, ``T_REFI``
     - must exceed ``T_RFC`` plus the closing time (21 clocks at the reset values)
     - at least ``max(C + T_RFC, T_FAW + 1, T_RRD + 1) + A + T_RCD + 16`` and at least
       ``T_WTR + 9`` (94 at the reset values)
     - the old limit left out what the scheduler needs between the REFRESH and the
       interval's first READ or WRITE (below)
   * - Interface specification, Errors, packets lost to a flush
     - readable meant "all its cells written to DRAM"
     - "it and every packet that arrived before it written to DRAM"
     - packets become readable in arrival order (Data flow), and the flush moves
       ``head`` to ``readable``
   * - Design review, K11, the block's drop with its straps fed at both ends
     - about 5.5 mV
     - about 5.4 mV, as the integration notes and the README give it
     - 1.39 mV from A's sign-off run plus about 4 mV along a strap (14.5 ohm, 2.2 mA,
       fed at both ends, ``I R / 8``)

The ``T_REFI`` limit
--------------------

With ``T_RCD`` 63, ``T_RAS`` 63, ``T_RC`` 63, ``T_FAW`` 63, ``T_WTR`` 63, ``T_RFC`` 31,
``T_WR`` 7 and the others at 0, ``T_REFI`` of 100 was one clock above the old limit.
Each refresh interval then held a REFRESH, one or two ACTIVATEs once ``T_RFC`` had
passed, and PRECHARGE ALL for the next REFRESH before ``T_RCD`` was over, and no packet
left.

The new limit is derived from ``pbc_scheduler_refresh``, ``pbc_scheduler_select`` and
``pbc_window``. Refresh falls due every ``T_REFI`` clocks from the end of
initialization, whatever the REFRESH before it waited for, and selection stops two
cycles after it falls due. Suppose that no READ or WRITE is issued for a long time
while descriptors wait. No window's oldest entry then changes, so after 256 cycles the
oldest entry of every waiting window is old. The batch direction then stays as it is,
because a turn needs the other direction old while the current one is not, the
current direction empty, or a full batch, and a full batch turns it once and leaves a
count of 0. A window with an old oldest entry offers only that entry, so a bank is
opened for it and not closed again before the next REFRESH. Every bank is closed by
the REFRESH, and in the interval after it a bank without a descriptor of the current
direction gets at most one ACTIVATE for the other direction. The current direction's
first ACTIVATE is therefore at most the eighth of the interval. A PRECHARGE can come
between them only for a descriptor of the current direction that arrived in a bank
opened for the other one, at most seven, and each takes one selection cycle. The READ
or WRITE of that bank follows ``T_RCD`` later, and a READ comes at least
``T_WTR + 8`` clocks after the last WRITE of the interval before. The terms, each
rounded up to whole cycles of two clocks:

.. list-table::
   :header-rows: 1

   * - Term
     - Clocks
   * - Closing the rows and the REFRESH (``C``), then no ACTIVATE for ``T_RFC``; the interval before's ACTIVATEs still hold the first ones by ``T_FAW`` and ``T_RRD``
     - ``max(C + T_RFC, T_FAW + 1, T_RRD + 1)``
   * - Eight ACTIVATEs (``A``), ``T_RRD`` apart and four in ``T_FAW``
     - ``max(7 R, 3 R + T_FAW + 1)``, ``R = max(T_RRD + 1, 2)``
   * - Up to seven PRECHARGEs taking a selection cycle each
     - 14
   * - ACTIVATE to READ or WRITE
     - ``T_RCD + 2``
   * - Last WRITE before the interval to a READ, instead of all of the above if longer
     - ``T_WTR + 9``

At or above the sum every refresh interval holds a READ or WRITE of the current
direction, which contradicts the stall, so traffic cannot stop. The argument was made
by reading the RTL. No tool proved it, and random traffic does not build the case
that sets its size (a current direction with old descriptors in the last bank of the
round robin).

Runs
----

``make refresh-limit`` builds ``tb/directed/pbc_refresh_limit_tb.sv`` (the whole block
with the DRAM and PHY model, which checks every DDR2 timing rule) and runs it for
5,000 seeds. Each seed draws every timing register from its range, three in ten at the
top and one in ten at 0, sets ``T_REFI`` 0 to 4 clocks above the limit, sends 12 packets
of 1 to 1,024 bytes from random sources to random outputs, returns each delivered
cell's credit and must see every packet delivered intact within 400,000 cycles.
``make refresh-limit-case`` runs the example above at ``T_REFI`` 100, where it must
stop.

.. list-table::
   :header-rows: 1

   * - Run (2026-12-26)
     - Result
   * - ``make refresh-limit``, 5,000 settings, limits from 112 to 921 clocks
     - 5,000 passed; the slowest delivered its 12 packets in 12,109 cycles
   * - ``make refresh-limit-case``, the example at ``T_REFI`` 100
     - stopped as it must: 0 of 12 packets in 400,032 cycles, 0 READ or WRITE, 8,004
       REFRESH
   * - the example setting, ``T_REFI`` from 100 to 248 in steps of 4 clocks, seed 1
     - stopped at 100, 104, 124 and 168; delivered at every other value
   * - 200 random settings at each of 10, 25, 50, 75, 100, 125 and 150 clocks below the
       limit (not below 100)
     - none stopped at 10 or 25 below; 9 of 200 stopped at 50 below, 22 at 75, 38 at
       100, 28 at 125 and 37 at 150

The limit is therefore not tight. The runs below it were made by hand with the same
bench (``+offset=``) and are not part of a make target.

Not done
--------

No layout, sign-off run or CI run was made for this change, because the RTL,
constraints and layouts are unchanged. ``make refresh-limit`` is outside ``make
test``. The T_INIT and flush passages were corrected from the RTL and the reports of
the simulations that found them, and not run again here.
