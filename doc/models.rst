Protocol models
===============

The queue manager and the batch scheduler are checked by two small Murphi
models before their RTL is relied on. The message model (``model/messages.m``)
follows every message between the ingress writer, the queue manager, the
scheduler windows, the DRAM, the DFI read path and the reorder buffer. The
pipeline model (``model/pipeline.m``) follows command selection cycle by cycle.
Both are checked with Rumur. You run them with ``make model``, which calls
``model/run_models.sh`` and writes everything into ``build/model``. The runs are
not part of CI.

Each run either passes or is a variant with one rule taken out, which must fail
with a named assertion. A variant that passes makes the script fail, so a
check that can no longer fail is noticed. ``model/run_models.sh BUILD --all``
adds three slow variants of the selection rules.

Message model
-------------

What it covers
~~~~~~~~~~~~~~

The model follows the Ordering rules of the interface specification and the
unit interfaces of the specification, message by message:

* the ingress takes a packet's first beat against the VOQ occupancy, stages
  its cells one by one, writes the header after the last beat and offers the
  packet for commit;
* the write walker commits one packet at a time and pushes one write
  descriptor a cell into the window of the slot's bank;
* a DRAM write reads the staging slot at the time of the command;
  ``cell_written`` frees staging slots in order, and the last cell of a packet
  retires it, which makes it readable;
* each output's requester grants its VOQs in round robin order, requests the
  header cell with a credit and a reorder slot, waits for the header, and on a
  good verdict requests the body cells;
* a header returns good or uncorrectable; an uncorrectable header flushes the
  VOQ up to its readable frontier;
* the bank windows are unordered sets: any entry of any bank may issue next, so
  cells reach the reorder buffer out of order across banks;
* the reorder buffer drains each output in request order, a whole packet at a
  time, or a discarded header alone, and releases the VOQ slot of every cell;
* credits fall by one for each request and come back one for each discarded
  header and one for each delivered cell, whenever the switching core chooses.

A message that the receiving state does not expect stops the run: a header
return without a header request, a second header before the verdict, a cell
for a reorder slot that already holds one, a release out of queue order.

The model checks:

* ownership: a VOQ slot is never written while its previous cell is undrained,
  a reorder slot is never written twice before it drains, a staging slot is
  never reused before its write has left, and a read and a write of one VOQ
  slot are never in the windows together;
* data: every delivered cell carries the tag that the ingress gave it (source,
  output, packet sequence, cell index, packet length);
* order: the packets of one VOQ leave in arrival order, a packet is framed by
  its header and the egress never interleaves two packets;
* credits: they never go below zero or above ``CREDIT_INIT``, and credits held
  plus reorder slots in use plus cells held by the switching core always equal
  ``CREDIT_INIT``;
* occupancy: a VOQ never holds more than ``QUEUE_LIMIT`` cells, and its
  pointers stay ordered (released, head, readable, tail);
* deadlock: only the state with every packet sent and everything drained has
  no enabled rule, and from every reachable state that state can still be
  reached (a Rumur liveness property).

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sources, outputs
     - 2, 1 (second run: 2)
     - 8, 8
   * - banks
     - 2
     - 8
   * - VOQ region, ``QUEUE_LIMIT``
     - 4 slots, 4 (pointers with a wrap bit, 0 to 7)
     - 262,144 slots
   * - admission margin
     - 3 cells: staging 2 plus largest packet 2, less 1
     - 288 cells
   * - staging slots
     - 2
     - 256
   * - reorder slots per output
     - 3
     - 32
   * - packet length
     - 1 or 2 cells
     - 1 to 32 cells
   * - ``CREDIT_INIT``
     - 2 (one largest packet)
     - at least 32
   * - window entries per bank and direction
     - 2
     - ``WINDOW_DEPTH``
   * - packets per run
     - bursts of 6 (second run: 4), every source, output and length chosen freely
     - unbounded

Queues fill and wrap: with a margin of 3 a VOQ is admitted at an occupancy of
at most 1, and one staged cell plus a two-cell packet then fill all 4 slots.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Traffic is cut into bursts of 6 packets (4 with two outputs). The runs with
  unbounded traffic did not finish within five minutes.
* A DRAM read and its return are one step. Read data returns in command order,
  so the order in which the windows issue is the order of arrival.
* Uncorrectable data beats (``m_axis_tuser``), a header with a wrong but valid
  length, oversize drops, the one-cycle lag of ``queue_room`` and the
  one-push-a-cycle rule of the pending tables are not modelled. The rules of
  the model fire in any order, which covers every timing of these pushes.
* Packet sequence tags are one bit, so two lost packets in a row would pass
  the order check; the slot ownership checks catch such a loss first.
* An idle VOQ is moved back to the slot of the same bank parity, and an active
  one is moved back two slots once it has released two. Every pointer
  operation works modulo the pointer range, so this changes no behaviour.
* The egress takes any output with a complete packet, not the round robin.

Pipeline model
--------------

What it covers
~~~~~~~~~~~~~~

The model follows the Batch scheduler section of the specification. One rule
is one ``core_clk`` cycle. In a cycle a descriptor may enter a window (a push
that bypasses the empty pending FIFO, or a refill), refresh may fall due, and
the selector acts on the candidates that the windows registered in the
previous cycle:

* each window of 2 entries registers its candidate every cycle from its
  entries and the bank's open row;
* the selector takes the registered candidates, the current bank timers, the
  batch direction and refresh, chooses one command, and updates the chosen
  entry, the ages and the bank's open-row state in the same cycle;
* a bank that issued in this cycle is masked in the next;
* bank timers count tRCD (which also gates PRECHARGE, for tRAS), tRP, tCCD and
  the bus turnaround between directions, and tRFC after REFRESH;
* the batch direction changes as the specification states; refresh stops
  selection, closes every bank with PRECHARGE ALL and issues REFRESH after
  tRP + 1.

A separate device checker keeps the DRAM's own state from the commands issued
and checks every command:

* no command for an entry that has already issued, or that entered the window
  after its candidate was registered;
* no column command to a closed bank or to another row, no ACTIVATE to an open
  bank;
* tRCD, tRP, tCCD, the turnaround and tRFC are kept, and every bank is closed
  for REFRESH;
* a tagged descriptor is passed by fewer than 24 column commands of other
  descriptors before it issues (the bounded-age invariant);
* descriptors never wait 6 cycles with no command issued.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
   * - banks, rows per bank
     - 2, 2
   * - windows
     - 2 banks x 2 directions x 2 entries
   * - tRCD, tRP, tCCD, turnaround, tRFC
     - 2, 2, 2, 3, 2 cycles (a run with tRCD and tRP of 1 cycle too)
   * - batch limit
     - 2 column commands (16 in the design)
   * - hit limit
     - 2
   * - refresh
     - due at any time once 3 cycles have passed since the last REFRESH

Banks and rows are symmetric (Rumur scalarsets), so each state stands for its
permutations.

What it leaves out
~~~~~~~~~~~~~~~~~~

* At most 3 descriptors are in the windows at once, and at most one enters a
  cycle. Without this limit the runs did not finish within five minutes.
* The pending FIFOs themselves are not modelled. A refill and a bypass both
  write the window at the end of a cycle, which is the only thing the
  selector sees, and the model lets a descriptor enter in any cycle.
* tRAS, tRC, tRRD, tFAW, tWR, tWTR and tRTP are not modelled, nor refresh
  postponement. The command pipe is left out, because it keeps the order and
  the timers count from selection.
* The age run leaves out refresh, and the refresh run leaves out the tagged
  descriptor. Refresh adds at most one blackout per wait.
* Addresses are rows only. The scheduler has no rule for a read and a write of
  one address, and the message model shows that they never meet in the
  windows.

Results
-------

Rumur v2025.02.02-1, 4 threads, C built with ``cc -O2 -mcx16``. The default
set takes about 8.5 minutes. A failing run stops at its first counterexample,
and the states it visited before then vary from run to run with the threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - States
     - Time (s)
   * - ``messages_one_output``
     - pass
     - 4,106,457
     - 104
   * - ``messages_two_outputs``
     - pass
     - 2,160,640
     - 84
   * - ``messages_flush_count``
     - fails: VOQ slot released out of queue order
     - about 5,000 to 15,000
     - under 1
   * - ``messages_short_margin``
     - fails: VOQ holds more than QUEUE_LIMIT cells
     - about 1,000 to 10,000
     - under 1
   * - ``pipeline_refresh``
     - pass
     - 548,018
     - 44
   * - ``pipeline_age``
     - pass
     - 1,542,306
     - 122
   * - ``pipeline_short_timers``
     - pass
     - 483,690
     - 40
   * - ``pipeline_no_mask``
     - fails: ACTIVATE to an open bank
     - about 600
     - under 1
   * - ``pipeline_unlimited_hits`` (``--all``)
     - fails: tagged descriptor overtaken without bound
     - 1,510,033
     - 120
   * - ``pipeline_any_row_owner`` (``--all``)
     - fails: tagged descriptor overtaken without bound
     - 4,918,276
     - 373
   * - ``pipeline_bus_timer_switch`` (``--all``)
     - fails: tagged descriptor overtaken without bound
     - 2,351,505
     - 185

``pipeline_any_row_owner`` runs past five minutes, so ``--all`` allows each of
its runs 600 s. It is a variant that shows why a rule is needed, not a check of
the design, and stays out of the default set.

Decisions
---------

The documents leave the following open. The models use the choice given here,
and the specification should state it.

* The header request does not move ``head``. The verdict moves it by one for a
  good header, and each body request by one more. The check
  ``header_cells <= readable - head`` then counts the header cell, and the flush
  count ``readable - head - 1`` counts the cells behind it.
* "No flush pending" is a bit of its own per VOQ, set by a flush verdict and
  cleared by the release of the discarded header. A zero flush count does not
  mean that no flush is pending (see the first counterexample).
* The admission margin must cover the staging buffer and one largest packet,
  less one cell, because the first beat of the admitted packet already holds a
  staging slot. The specification's 288 cells keep one cell in hand.
* Among the windows' candidates the selector takes those of the batch
  direction only, with the banks in round robin order.
* A window offers its oldest row hit only while its oldest entry has been
  passed fewer than ``HIT_LIMIT`` times. After that it offers the oldest entry
  and the command that it needs.
* Only the oldest entry of a bank's two windows may precharge or activate the
  bank. A younger entry waits for its row, or takes it as a hit.
* For the direction change, "no issuable candidate" leaves out the data bus
  timers. A new batch always waits for the turnaround, and counting it would
  hand the bus straight back to any row command of the other direction.
* The batch counts column commands only while the other direction has a
  candidate.
* Every timer counts from the cycle of selection. The bus keeps two timers, tCCD
  for the next command of the same direction and the turnaround for the other.
* The bank mask is needed only when a bank timer can expire in the next cycle,
  that is when ``T_RCD`` or ``T_RP`` is 2 DRAM clocks or less. With the reset
  values every timer covers the stale cycle by itself. The mask stays, because
  the registers allow such values.

The RTL takes other choices in the points below, and the specification states
what the RTL does. The pipeline model has not been run with the RTL's selection
rules, so no model checks the RTL's bound on waiting, which rests on the age
rule.

* ``head`` moves on when the header request is pushed, not at the verdict, and
  the check compares ``header_cells`` with ``readable`` less the header's slot,
  which is the same check. No flush count is kept, because the release of the
  discarded header sets the occupancy to ``tail - head``.
* There is no hit limit. A window's oldest entry is old after 256 cycles as the
  oldest, and from then on it is the window's only candidate and turns the
  batch direction to its own once the current direction holds no old entry.
  Without the age rule this is ``pipeline_unlimited_hits``.
* The window of the batch direction decides a bank's row, with no age order
  between a bank's two windows. Without the age rule this is
  ``pipeline_any_row_owner``.
* The selector also takes the row commands of the other direction for a bank
  whose window in the batch direction is empty.
* The batch counts every column command since the last change of direction.
* The direction change leaves out only the current direction's data bus timer.
  The other direction needs a column command that is legal now, its turnaround
  included, and its row commands do not count.

Counterexamples and tests
-------------------------

Each counterexample below becomes a testbench test. The model traces are in
``build/model/<run>.log``.

Flush of a lone header
~~~~~~~~~~~~~~~~~~~~~~

With the flush count alone standing for a pending flush, the model fails with
"VOQ slot released out of queue order". Source 1 stores a one-cell packet A
in VOQ 1 (slot 0). Source 0 stores a two-cell packet in VOQ 0, and source 1 a
two-cell packet B (slots 1 and 2). The output requests VOQ 0's header, which
returns uncorrectable, and VOQ 0 is flushed. It then requests A's header, which
also returns uncorrectable. Only the header is readable, so the flush count is
``readable - head - 1 = 0``. B becomes readable, and since the count is 0 the
output grants VOQ 1 again while A's discarded header is still in the reorder
buffer, behind VOQ 0's. B's header returns uncorrectable too and sets the flush
count to 1. When A's discarded header drains, its release adds one plus that
count, releasing slots 0 and 1, while B's header from slot 1 still waits in the
reorder buffer. The slot can be written again under it, and B's own release
then finds ``released`` past its slot.

Test: hold ``m_axis_tready`` low. Send a 48-byte packet (one cell) from source 1
and a 2,032-byte packet from source 0 to output 2, then a 100-byte packet from
source 1 to output 2, and corrupt both halves of both headers of source 1's
packets in the DRAM model (two-bit errors). Release ``m_axis_tready`` only after
the second header has returned, and then send more packets from source 1. Expect:
``HEADER_FLUSH`` counts 2, ``CREDIT[2]`` returns to ``CREDIT_INIT`` once the
egress is idle, the later packets of source 1 leave whole and in order, and no
VOQ slot of VOQ 10 is written while its previous cell is still in the reorder
buffer (a scoreboard check on DRAM writes).

Admission margin
~~~~~~~~~~~~~~~~

With a margin one cell smaller than staging plus the largest packet less one,
the model fails with "VOQ holds more than QUEUE_LIMIT cells": a VOQ at the
admission bound takes a one-cell packet that is still uncommitted in staging and
then a two-cell packet whose first beat passes the same bound.

Test: set ``QUEUE_LIMIT`` to 320 and hold ``m_axis_tready`` low without credits
returned. Send 2,032-byte packets from one source to one output until
``DROP_FULL`` counts, with the staging buffer kept full by packets to other
outputs. Expect: the cells held for the VOQ (admitted minus delivered) never
exceed 320, every admitted packet later leaves whole and in order, and packets
are dropped only while the VOQ holds more than 32 cells.

Bank mask
~~~~~~~~~

Without the bank mask and with tRCD and tRP of one cycle, the model fails with
"ACTIVATE to an open bank". A read for a closed bank registers an ACTIVATE
candidate, the ACTIVATE issues, and in the next cycle the registered candidate
is still ACTIVATE and issues again.

Test: set ``T_RCD`` and ``T_RP`` to 2 and send single-cell reads and writes to
alternating rows of one bank. Expect: exactly one ACTIVATE per row change and
no column command within ``T_RCD`` of it, as the DRAM model checks.

Starving selection rules
~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three selection decisions above, taken out alone, lets a tagged
descriptor be passed by 24 column commands or more:

* unlimited row hits: a write to row Y waits while writes to the open row X of
  the same bank keep arriving and issue first;
* any window may open the row: the older write precharges row X for row Y, and
  the read batch that follows activates row X again for a younger read, so the
  write never finds its row open;
* the bus timer in the direction change: the new batch waits for the
  turnaround, the old direction has a precharge or activate ready, and the
  direction flips back before the waiting write can issue.

Tests, each measured on the DFI against the age bound that the specification
sets:

* one VOQ writes cells without pause to one bank and row while another VOQ's
  single write to another row of that bank waits. Expect: once the waiting
  write is the oldest write of its bank, at most 128 column commands to the
  open row pass it;
* a write to row Y and a younger read to row X on one bank with row X open,
  other banks busy with reads. Expect: the bank's first ACTIVATE after the write
  has been the oldest write of its bank for 256 cycles is for row Y;
* a read batch that ends with a precharge pending in the read windows and one
  write waiting. Expect: the write issues before the next READ.

Read and write of one VOQ slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model shows that a read and a write of one VOQ slot are never in
the windows together, so the scheduler needs no rule for them. The testbench
should check it in every test: no READ and WRITE of the same bank address are
outstanding on the DFI at once.
