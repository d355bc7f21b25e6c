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

The new limit is derived from ``pbc_scheduler_refresh``, ``pbc_scheduler_select``,
``pbc_scheduler_timer`` and ``pbc_window``. Refresh falls due every ``T_REFI`` clocks
from the end of initialization, whatever the REFRESH before it waited for, and a
command can still be selected in the cycle after it falls due. Suppose that traffic
stops, so that descriptors wait and no READ or WRITE is issued from some cycle on. No
window's oldest entry then changes, so after 256 cycles the oldest entry of every
waiting window is old. The batch direction then stays as it is, because a turn needs
the other direction old while the current one is not, the current direction empty, or
a full batch, and a full batch turns it once and leaves a count of 0. A window with an
old oldest entry offers only that entry, so a row opened for it is not closed again
before the next REFRESH. A PRECHARGE of a single bank can then only be for the first
descriptor of the current direction that arrives in an empty window of a bank opened
for the other direction. Without removals each window fills at most once, so after
finitely many intervals none comes. In every later interval the REFRESH has closed every
bank, each bank without a descriptor of the current direction gets at most one
ACTIVATE for the other direction, and the current direction's first ACTIVATE is at most
the eighth. Its READ or WRITE follows ``T_RCD`` later, and at least two cycles later,
because the bank is masked in the cycle after its ACTIVATE and the window sees the open
row a cycle after that. Counting from the last cycle in which a command can be selected
before the REFRESH, and rounding each spacing up to whole cycles of two clocks, such an
interval needs:

.. list-table::
   :header-rows: 1

   * - Step
     - Need in a stall (clocks)
     - Term of the limit
   * - Closing the rows and the REFRESH, with no READ or WRITE before them
     - ``max(max(T_RAS + 1, 2) + T_RP + 2, T_RC + 1)``
     - ``C``, at least 2 more
   * - REFRESH to the first ACTIVATE
     - ``max(T_RFC + 1, 2)``
     - ``T_RFC``
   * - The interval before's last ACTIVATEs, instead of the two steps above if later
     - ``T_FAW + 1``, ``T_RRD + 1``
     - the same
   * - Eight ACTIVATEs, ``T_RRD`` apart and four in ``T_FAW``
     - ``A``
     - ``A``
   * - ACTIVATE to READ or WRITE
     - ``max(T_RCD + 1, 4)``
     - ``T_RCD + 16``

The need is therefore at least 12 clocks below the limit, every such interval holds a
READ or WRITE, and this contradicts the stall, so traffic cannot stop at or above the
limit. The other parts of the limit (``T_WR + 8`` and ``T_RTP + 2`` in ``C``, 14 clocks
for seven PRECHARGEs and ``T_WTR + 9``) cover an interval that has writes, reads and
single-bank PRECHARGEs before it. With them an interval holds a READ or WRITE in
general, but for up to 2 clocks when ``T_RCD`` and ``T_RFC`` are 0 and seven
PRECHARGEs delay the eighth ACTIVATE, which was not built and cannot repeat. The argument was made by reading the
RTL, and no tool proved it. Random traffic does not build the case that sets its size
(a current direction with old descriptors in the last bank of the round robin).

Runs
----

``make refresh-limit`` builds ``tb/directed/pbc_refresh_limit_tb.sv`` (the whole block
with the DRAM and PHY model, which checks every DDR2 timing rule) and runs it for
5,000 seeds. Each seed draws every timing register from its range, three in ten at the
top and one in ten at 0, and sets ``T_REFI`` 0 to 4 clocks above the limit. It sends
12 or 40 packets of up to 1,024 bytes in one of five patterns (random sources and
outputs, one output, one VOQ, 1,024 bytes each, 1 to 48 bytes each), returns each
delivered cell's credit, in one seed of seven only after 20,000 cycles, and must see
every packet delivered intact within 400,000 cycles. The bench also counts the longest
run of refresh intervals without a READ or WRITE while a packet is in the block and
credits are returned. ``make refresh-limit-case`` runs the example above at ``T_REFI``
100, where it must stop.

.. list-table::
   :header-rows: 1

   * - Run (2026-12-26)
     - Result
   * - ``make refresh-limit``, 5,000 settings, limits from 112 to 921 clocks
     - 5,000 passed; the slowest delivered its packets in 46,271 cycles, and at most
       2 refresh intervals in a row passed without a READ or WRITE
   * - ``make refresh-limit-case``, the example at ``T_REFI`` 100
     - stopped as it must: 0 of 12 packets in 400,032 cycles, 0 READ or WRITE, 8,004
       REFRESH
   * - the example setting, ``T_REFI`` from 100 to 248 in steps of 4 clocks, seed 1
     - stopped at 100, 104, 124 and 168, and delivered at every other value
   * - 200 random settings with 40 packets at each of 5, 10, 15, 20, 25, 30, 40 and 50
       clocks below the limit
     - none stopped at 5 to 20 below; 2 stopped at 25 below, 0 at 30, 3 at 40 and 11
       at 50

The limit is therefore not tight, and a stop was seen 25 clocks below it (seed 40:
``T_RCD`` 0, ``T_RP`` 58, ``T_RAS`` 18, ``T_RC`` 22, ``T_RRD`` 52, ``T_FAW`` 49,
``T_WR`` 0, ``T_WTR`` 54, ``T_RTP`` 12, ``T_RFC`` 231, limit 699, stopped at 674). The
runs below the limit were made with the same bench (``+offset=``, ``+packets=``) and are
not part of a make target.

Not done
--------

No layout was made for this change, because the RTL, constraints and layouts are
unchanged. Release 1.1 was made from commit ``dd5585d``, which holds the corrected
documents and the first form of the bench (``runs/release_1_1.rst``).
``make refresh-limit`` is outside ``make test``. The T_INIT and flush passages were corrected from the RTL and the reports of
the simulations that found them, and not run again here.
