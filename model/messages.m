-- Queue and reorder messages

const
  OUTPUTS: 1;
  STAGING_SLOTS: 2;
  VOQ_SLOTS: 4;
  POINTER_RANGE: 8;
  BANKS: 2;
  REORDER_SLOTS: 3;
  MAX_CELLS: 2;
  CREDIT_INIT: 2;
  QUEUE_LIMIT: 4;
  MARGIN: 3;
  WINDOW_ENTRIES: 2;
  SEQUENCES: 2;
  FLUSH_PENDING_BIT: true;
  PACKETS: 6;

type
  Source: scalarset(2);
  Output: scalarset(OUTPUTS);
  StagingIndex: 0..STAGING_SLOTS - 1;
  StagingCount: 0..STAGING_SLOTS;
  VoqIndex: 0..VOQ_SLOTS - 1;
  Pointer: 0..POINTER_RANGE - 1;
  Occupancy: 0..VOQ_SLOTS;
  Bank: 0..BANKS - 1;
  ReorderIndex: 0..REORDER_SLOTS - 1;
  ReorderCount: 0..REORDER_SLOTS;
  Cells: 1..MAX_CELLS;
  CellIndex: 0..MAX_CELLS - 1;
  Credit: 0..CREDIT_INIT;
  Sequence: 0..SEQUENCES - 1;
  WindowCount: 0..WINDOW_ENTRIES;

  -- ghost identity of a cell
  Tag: record
    source: Source;
    output: Output;
    sequence: Sequence;
    index: CellIndex;
    cells: Cells;
  end;

  StagingState: enum { STAGING_FREE, STAGING_FILLING, STAGING_STAGED, STAGING_COMMITTED, STAGING_WRITTEN };
  StagingSlot: record
    state: StagingState;
    tag: Tag;
  end;

  Receive: record
    busy: boolean;
    source: Source;
    output: Output;
    sequence: Sequence;
    cells: Cells;
    index: CellIndex;
  end;

  Queue: record
    tail: Pointer;
    readable: Pointer;
    head: Pointer;
    released: Pointer;
    flush: 0..VOQ_SLOTS;
    flush_pending: boolean;
    sequence: Sequence;
  end;

  DramSlot: record
    valid: boolean;
    tag: Tag;
  end;

  Walker: record
    busy: boolean;
    source: Source;
    output: Output;
    slot: StagingIndex;
    remaining: Cells;
  end;

  WriteEntry: record
    source: Source;
    output: Output;
    slot: VoqIndex;
    staging: StagingIndex;
  end;

  ReadEntry: record
    source: Source;
    output: Output;
    slot: VoqIndex;
    reorder: ReorderIndex;
    header: boolean;
  end;

  Verdict: enum { VERDICT_NONE, VERDICT_KEEP, VERDICT_FLUSH };
  ReorderState: enum { REORDER_FREE, REORDER_REQUESTED, REORDER_PRESENT };
  ReorderSlot: record
    state: ReorderState;
    header: boolean;
    source: Source;
    slot: VoqIndex;
    tag: Tag;
    verdict: Verdict;
  end;

  RequesterState: enum { REQUESTER_IDLE, REQUESTER_HEADER, REQUESTER_BODY };
  Requester: record
    state: RequesterState;
    source: Source;
    reorder: ReorderIndex;
    remaining: CellIndex;
    last: Source;
  end;

  HeaderMessage: record
    valid: boolean;
    reorder: ReorderIndex;
    good: boolean;
    cells: Cells;
    source: Source;
  end;

  Egress: record
    busy: boolean;
    output: Output;
    source: Source;
    sequence: Sequence;
    index: CellIndex;
    cells: Cells;
  end;

  Expect: record
    sequence: Sequence;
    flushed: boolean;
  end;

var
  -- ingress writer
  sent: 0..PACKETS;
  receive: Receive;
  staging: array [StagingIndex] of StagingSlot;
  staging_take: StagingIndex;
  staging_free: StagingIndex;
  staging_commit: StagingIndex;
  staging_used: StagingCount;

  -- queue manager
  queue: array [Source] of array [Output] of Queue;
  walker: Walker;
  requester: array [Output] of Requester;
  credit: array [Output] of Credit;
  header_message: array [Output] of HeaderMessage;

  -- bank windows, unordered within a bank
  write_window: array [Bank] of array [0..WINDOW_ENTRIES - 1] of WriteEntry;
  write_count: array [Bank] of WindowCount;
  read_window: array [Bank] of array [0..WINDOW_ENTRIES - 1] of ReadEntry;
  read_count: array [Bank] of WindowCount;

  -- DRAM contents
  dram: array [Source] of array [Output] of array [VoqIndex] of DramSlot;

  -- reorder buffer and egress
  reorder: array [Output] of array [ReorderIndex] of ReorderSlot;
  reorder_take: array [Output] of ReorderIndex;
  reorder_drain: array [Output] of ReorderIndex;
  reorder_used: array [Output] of ReorderCount;
  egress: Egress;

  -- switching core
  core_held: array [Output] of Credit;

  -- egress checker
  expect: array [Source] of array [Output] of Expect;

function distance(a: Pointer; b: Pointer): Pointer;
begin
  return (a + POINTER_RANGE - b) % POINTER_RANGE;
end;

function advance(a: Pointer; n: Pointer): Pointer;
begin
  return (a + n) % POINTER_RANGE;
end;

function occupancy(s: Source; o: Output): Occupancy;
begin
  return distance(queue[s][o].tail, queue[s][o].released);
end;

function reorder_next(r: ReorderIndex; n: ReorderCount): ReorderIndex;
begin
  return (r + n) % REORDER_SLOTS;
end;

function queue_busy(s: Source; o: Output): boolean;
begin
  return queue[s][o].tail != queue[s][o].released;
end;

-- a zero flush count alone cannot tell a pending flush of a lone header
function flush_pending(s: Source; o: Output): boolean;
begin
  if FLUSH_PENDING_BIT then
    return queue[s][o].flush_pending;
  else
    return queue[s][o].flush != 0;
  endif;
end;

-- remove entry i of a bank window, keeping the others in age order
procedure write_remove(b: Bank; i: 0..WINDOW_ENTRIES - 1);
begin
  for j := 0 to WINDOW_ENTRIES - 2 do
    if j >= i then
      write_window[b][j] := write_window[b][j + 1];
    endif;
  end;
  undefine write_window[b][WINDOW_ENTRIES - 1];
  write_count[b] := write_count[b] - 1;
end;

procedure read_remove(b: Bank; i: 0..WINDOW_ENTRIES - 1);
begin
  for j := 0 to WINDOW_ENTRIES - 2 do
    if j >= i then
      read_window[b][j] := read_window[b][j + 1];
    endif;
  end;
  undefine read_window[b][WINDOW_ENTRIES - 1];
  read_count[b] := read_count[b] - 1;
end;

-- push a read descriptor with its credit and reorder slot
procedure request(s: Source; o: Output; n: VoqIndex; header: boolean);
var b: Bank;
var r: ReorderIndex;
begin
  assert credit[o] > 0 "request without a credit";
  assert reorder_used[o] < REORDER_SLOTS "request without a reorder slot";
  assert dram[s][o][n].valid "read of a slot that holds no written cell";
  b := n % BANKS;
  r := reorder_take[o];
  assert reorder[o][r].state = REORDER_FREE "reorder slot taken twice";
  reorder[o][r].state := REORDER_REQUESTED;
  reorder[o][r].header := header;
  reorder[o][r].source := s;
  reorder[o][r].slot := n;
  reorder[o][r].verdict := VERDICT_NONE;
  reorder_take[o] := reorder_next(r, 1);
  reorder_used[o] := reorder_used[o] + 1;
  credit[o] := credit[o] - 1;
  read_window[b][read_count[b]].source := s;
  read_window[b][read_count[b]].output := o;
  read_window[b][read_count[b]].slot := n;
  read_window[b][read_count[b]].reorder := r;
  read_window[b][read_count[b]].header := header;
  read_count[b] := read_count[b] + 1;
end;

-- release one VOQ slot in drain order
procedure release_slot(s: Source; o: Output; n: VoqIndex);
begin
  assert queue_busy(s, o) "release of an empty VOQ";
  assert queue[s][o].released % VOQ_SLOTS = n "VOQ slot released out of queue order";
  assert dram[s][o][n].valid "release of a slot that holds no cell";
  undefine dram[s][o][n];
  dram[s][o][n].valid := false;
  queue[s][o].released := advance(queue[s][o].released, 1);
end;

procedure free_reorder(o: Output; r: ReorderIndex);
begin
  undefine reorder[o][r];
  reorder[o][r].state := REORDER_FREE;
  reorder_drain[o] := reorder_next(r, 1);
  reorder_used[o] := reorder_used[o] - 1;
end;

-- Move a VOQ back by two slots once it has released two, and restart the
-- sequence tags of an idle VOQ. Pointers work modulo their range and the bank
-- is the slot parity, so this changes no behaviour and folds rotated states.
procedure settle(s: Source; o: Output);
var moved: array [VoqIndex] of DramSlot;
begin
  if queue[s][o].released >= BANKS then
    for n: VoqIndex do
      moved[n] := dram[s][o][(n + BANKS) % VOQ_SLOTS];
    end;
    dram[s][o] := moved;
    queue[s][o].tail := (queue[s][o].tail + POINTER_RANGE - BANKS) % POINTER_RANGE;
    queue[s][o].readable := (queue[s][o].readable + POINTER_RANGE - BANKS) % POINTER_RANGE;
    queue[s][o].head := (queue[s][o].head + POINTER_RANGE - BANKS) % POINTER_RANGE;
    queue[s][o].released := queue[s][o].released - BANKS;
    for b: Bank do
      for i := 0 to WINDOW_ENTRIES - 1 do
        if i < write_count[b] & write_window[b][i].source = s & write_window[b][i].output = o then
          write_window[b][i].slot := (write_window[b][i].slot + VOQ_SLOTS - BANKS) % VOQ_SLOTS;
        endif;
        if i < read_count[b] & read_window[b][i].source = s & read_window[b][i].output = o then
          read_window[b][i].slot := (read_window[b][i].slot + VOQ_SLOTS - BANKS) % VOQ_SLOTS;
        endif;
      end;
    end;
    for r: ReorderIndex do
      if reorder[o][r].state != REORDER_FREE & reorder[o][r].source = s then
        reorder[o][r].slot := (reorder[o][r].slot + VOQ_SLOTS - BANKS) % VOQ_SLOTS;
      endif;
    end;
  endif;

  if !queue_busy(s, o) & !(receive.busy & receive.source = s & receive.output = o)
     & !exists i: StagingIndex do staging[i].state != STAGING_FREE
         & staging[i].tag.source = s & staging[i].tag.output = o endexists then
    assert !queue[s][o].flush_pending & queue[s][o].flush = 0 "idle VOQ with a flush pending";
    assert queue[s][o].head = queue[s][o].tail & queue[s][o].readable = queue[s][o].tail "idle VOQ with cells";
    queue[s][o].sequence := 0;
    expect[s][o].sequence := 0;
    expect[s][o].flushed := false;
  endif;
end;

-- whole packet present at the drain point
function packet_ready(o: Output): boolean;
var r: ReorderIndex;
var cells: Cells;
begin
  r := reorder_drain[o];
  if reorder_used[o] = 0 then return false; endif;
  if reorder[o][r].state != REORDER_PRESENT then return false; endif;
  if reorder[o][r].verdict != VERDICT_KEEP then return false; endif;
  cells := reorder[o][r].tag.cells;
  if reorder_used[o] < cells then return false; endif;
  for i := 0 to MAX_CELLS - 1 do
    if i < cells & reorder[o][reorder_next(r, i)].state != REORDER_PRESENT then
      return false;
    endif;
  end;
  return true;
end;

-- the header is written after the last beat, then the packet can be committed
procedure packet_end();
var i: StagingIndex;
begin
  for k := 0 to MAX_CELLS - 1 do
    if k < receive.cells then
      i := (staging_take + STAGING_SLOTS - receive.cells + k) % STAGING_SLOTS;
      assert staging[i].state = STAGING_FILLING "packet end without its cells";
      staging[i].state := STAGING_STAGED;
    endif;
  end;
  undefine receive;
  receive.busy := false;
end;

function drained(): boolean;
begin
  return !receive.busy & staging_used = 0 & !walker.busy & !egress.busy
    & (forall o: Output do reorder_used[o] = 0 & credit[o] = CREDIT_INIT endforall)
    & (forall s: Source do forall o: Output do !queue_busy(s, o) endforall endforall);
end;

startstate
begin
  sent := 0;
  undefine receive;
  receive.busy := false;
  for i: StagingIndex do
    undefine staging[i];
    staging[i].state := STAGING_FREE;
  end;
  staging_take := 0;
  staging_free := 0;
  staging_commit := 0;
  staging_used := 0;

  for s: Source do
    for o: Output do
      queue[s][o].tail := 0;
      queue[s][o].readable := 0;
      queue[s][o].head := 0;
      queue[s][o].released := 0;
      queue[s][o].flush := 0;
      queue[s][o].flush_pending := false;
      queue[s][o].sequence := 0;
      expect[s][o].sequence := 0;
      expect[s][o].flushed := false;
      for n: VoqIndex do
        undefine dram[s][o][n];
        dram[s][o][n].valid := false;
      end;
    end;
  end;

  undefine walker;
  walker.busy := false;

  for o: Output do
    undefine requester[o];
    requester[o].state := REQUESTER_IDLE;
    credit[o] := CREDIT_INIT;
    core_held[o] := 0;
    undefine header_message[o];
    header_message[o].valid := false;
    for r: ReorderIndex do
      undefine reorder[o][r];
      reorder[o][r].state := REORDER_FREE;
    end;
    reorder_take[o] := 0;
    reorder_drain[o] := 0;
    reorder_used[o] := 0;
  end;

  for b: Bank do
    undefine write_window[b];
    write_count[b] := 0;
    undefine read_window[b];
    read_count[b] := 0;
  end;

  undefine egress;
  egress.busy := false;
end;

-- Ingress writer

-- take the first beat of a packet, admitted against the VOQ occupancy
ruleset s: Source; o: Output; cells: Cells do
  rule "ingress first beat"
    !receive.busy & sent < PACKETS & staging_used < STAGING_SLOTS & occupancy(s, o) <= QUEUE_LIMIT - MARGIN
  ==>
  begin
    sent := sent + 1;
    assert staging[staging_take].state = STAGING_FREE "staging slot reused before its write left";
    staging[staging_take].state := STAGING_FILLING;
    staging[staging_take].tag.source := s;
    staging[staging_take].tag.output := o;
    staging[staging_take].tag.sequence := queue[s][o].sequence;
    staging[staging_take].tag.index := 0;
    staging[staging_take].tag.cells := cells;
    staging_take := (staging_take + 1) % STAGING_SLOTS;
    staging_used := staging_used + 1;
    receive.busy := true;
    receive.source := s;
    receive.output := o;
    receive.sequence := queue[s][o].sequence;
    receive.cells := cells;
    receive.index := 0;
    queue[s][o].sequence := (queue[s][o].sequence + 1) % SEQUENCES;
    if cells = 1 then packet_end(); endif;
  end;
endruleset;

rule "ingress next cell"
  receive.busy & receive.index + 1 < receive.cells & staging_used < STAGING_SLOTS
==>
begin
  assert staging[staging_take].state = STAGING_FREE "staging slot reused before its write left";
  receive.index := receive.index + 1;
  staging[staging_take].state := STAGING_FILLING;
  staging[staging_take].tag.source := receive.source;
  staging[staging_take].tag.output := receive.output;
  staging[staging_take].tag.sequence := receive.sequence;
  staging[staging_take].tag.index := receive.index;
  staging[staging_take].tag.cells := receive.cells;
  staging_take := (staging_take + 1) % STAGING_SLOTS;
  staging_used := staging_used + 1;
  if receive.index + 1 = receive.cells then packet_end(); endif;
end;

-- free staging slots in order once written, retire at the last cell
rule "ingress free slot"
  staging_used > 0 & staging[staging_free].state = STAGING_WRITTEN
==>
var t: Tag;
begin
  t := staging[staging_free].tag;
  undefine staging[staging_free];
  staging[staging_free].state := STAGING_FREE;
  staging_free := (staging_free + 1) % STAGING_SLOTS;
  staging_used := staging_used - 1;
  if t.index + 1 = t.cells then
    queue[t.source][t.output].readable := advance(queue[t.source][t.output].readable, t.cells);
    assert distance(queue[t.source][t.output].readable, queue[t.source][t.output].released)
      <= distance(queue[t.source][t.output].tail, queue[t.source][t.output].released)
      "retire beyond the VOQ tail";
  endif;
end;

-- Queue manager

rule "queue commit"
  !walker.busy & staging[staging_commit].state = STAGING_STAGED
==>
var t: Tag;
begin
  t := staging[staging_commit].tag;
  assert t.index = 0 "commit not at a packet start";
  walker.busy := true;
  walker.source := t.source;
  walker.output := t.output;
  walker.slot := staging_commit;
  walker.remaining := t.cells;
  for k := 0 to MAX_CELLS - 1 do
    if k < t.cells then
      staging[(staging_commit + k) % STAGING_SLOTS].state := STAGING_COMMITTED;
    endif;
  end;
  staging_commit := (staging_commit + t.cells) % STAGING_SLOTS;
end;

-- one write descriptor per cell, bank of the VOQ slot
rule "queue write push"
  walker.busy & write_count[(queue[walker.source][walker.output].tail % VOQ_SLOTS) % BANKS] < WINDOW_ENTRIES
==>
var n: VoqIndex;
var b: Bank;
var s: Source;
var o: Output;
begin
  s := walker.source;
  o := walker.output;
  assert occupancy(s, o) < VOQ_SLOTS "VOQ holds more than QUEUE_LIMIT cells";
  n := queue[s][o].tail % VOQ_SLOTS;
  assert !dram[s][o][n].valid "VOQ slot written while its previous cell is undrained";
  b := n % BANKS;
  write_window[b][write_count[b]].source := s;
  write_window[b][write_count[b]].output := o;
  write_window[b][write_count[b]].slot := n;
  write_window[b][write_count[b]].staging := walker.slot;
  write_count[b] := write_count[b] + 1;
  queue[s][o].tail := advance(queue[s][o].tail, 1);
  if walker.remaining = 1 then
    undefine walker;
    walker.busy := false;
  else
    walker.remaining := walker.remaining - 1;
    walker.slot := (walker.slot + 1) % STAGING_SLOTS;
  endif;
end;

-- grant the next VOQ of the output in round robin order, request its header
ruleset o: Output; s: Source do
  rule "queue grant header"
    requester[o].state = REQUESTER_IDLE
    & queue[s][o].head != queue[s][o].readable & !flush_pending(s, o)
    & credit[o] > 0 & reorder_used[o] < REORDER_SLOTS
    & read_count[(queue[s][o].head % VOQ_SLOTS) % BANKS] < WINDOW_ENTRIES
    & (isundefined(requester[o].last) | requester[o].last != s
       | !exists t: Source do t != s & queue[t][o].head != queue[t][o].readable & !flush_pending(t, o) endexists)
  ==>
  begin
    requester[o].state := REQUESTER_HEADER;
    requester[o].source := s;
    requester[o].reorder := reorder_take[o];
    requester[o].last := s;
    request(s, o, queue[s][o].head % VOQ_SLOTS, true);
  end;
endruleset;

-- verdict on a returned header
ruleset o: Output do
  rule "queue header verdict"
    header_message[o].valid
  ==>
  var s: Source;
  var h: HeaderMessage;
  var available: Occupancy;
  begin
    h := header_message[o];
    assert requester[o].state = REQUESTER_HEADER "header return without a header request";
    assert requester[o].reorder = h.reorder "header return for another reorder slot";
    s := requester[o].source;
    available := distance(queue[s][o].readable, queue[s][o].head);
    undefine header_message[o];
    header_message[o].valid := false;
    if h.good & h.cells <= available then
      assert h.source = s "header from another source";
      reorder[o][h.reorder].verdict := VERDICT_KEEP;
      queue[s][o].head := advance(queue[s][o].head, 1);
      if h.cells = 1 then
        requester[o].state := REQUESTER_IDLE;
        undefine requester[o].source;
        undefine requester[o].reorder;
        undefine requester[o].remaining;
      else
        requester[o].state := REQUESTER_BODY;
        requester[o].remaining := h.cells - 1;
      endif;
    else
      assert !h.good "good header claims more cells than readable";
      reorder[o][h.reorder].verdict := VERDICT_FLUSH;
      queue[s][o].flush := available - 1;
      queue[s][o].flush_pending := true;
      queue[s][o].head := queue[s][o].readable;
      requester[o].state := REQUESTER_IDLE;
      undefine requester[o].source;
      undefine requester[o].reorder;
      undefine requester[o].remaining;
    endif;
  end;
endruleset;

ruleset o: Output do
  rule "queue request body"
    requester[o].state = REQUESTER_BODY
    & credit[o] > 0 & reorder_used[o] < REORDER_SLOTS
    & read_count[(queue[requester[o].source][o].head % VOQ_SLOTS) % BANKS] < WINDOW_ENTRIES
  ==>
  var s: Source;
  begin
    s := requester[o].source;
    assert queue[s][o].head != queue[s][o].readable "body request beyond the readable cells";
    request(s, o, queue[s][o].head % VOQ_SLOTS, false);
    queue[s][o].head := advance(queue[s][o].head, 1);
    if requester[o].remaining = 1 then
      requester[o].state := REQUESTER_IDLE;
      undefine requester[o].source;
      undefine requester[o].reorder;
      undefine requester[o].remaining;
    else
      requester[o].remaining := requester[o].remaining - 1;
    endif;
  end;
endruleset;

-- Scheduler and DRAM, any window entry of any bank

ruleset b: Bank; i: 0..WINDOW_ENTRIES - 1 do
  rule "dram write"
    i < write_count[b]
  ==>
  var e: WriteEntry;
  begin
    e := write_window[b][i];
    assert staging[e.staging].state = STAGING_COMMITTED "staging slot changed before its write";
    assert staging[e.staging].tag.source = e.source & staging[e.staging].tag.output = e.output
      "staging slot holds another VOQ's cell";
    assert !dram[e.source][e.output][e.slot].valid "VOQ slot written while its previous cell is undrained";
    dram[e.source][e.output][e.slot].valid := true;
    dram[e.source][e.output][e.slot].tag := staging[e.staging].tag;
    staging[e.staging].state := STAGING_WRITTEN;
    write_remove(b, i);
  end;
endruleset;

ruleset b: Bank; i: 0..WINDOW_ENTRIES - 1; good: boolean do
  rule "dram read and return"
    i < read_count[b] & (good | read_window[b][i].header)
  ==>
  var e: ReadEntry;
  var t: Tag;
  begin
    e := read_window[b][i];
    read_remove(b, i);
    assert dram[e.source][e.output][e.slot].valid "read of a slot that holds no written cell";
    t := dram[e.source][e.output][e.slot].tag;
    assert reorder[e.output][e.reorder].state = REORDER_REQUESTED "reorder slot written twice before drain";
    assert reorder[e.output][e.reorder].header = e.header "header flag lost";
    reorder[e.output][e.reorder].state := REORDER_PRESENT;
    reorder[e.output][e.reorder].tag := t;
    if e.header then
      assert !header_message[e.output].valid "second header return before the verdict";
      header_message[e.output].valid := true;
      header_message[e.output].reorder := e.reorder;
      header_message[e.output].good := good;
      header_message[e.output].cells := t.cells;
      header_message[e.output].source := t.source;
    endif;
  end;
endruleset;

-- Reorder buffer and egress

-- a flushed header leaves alone, returning its credit and the flushed slots
ruleset o: Output do
  rule "reorder discard header"
    reorder_used[o] > 0
    & reorder[o][reorder_drain[o]].state = REORDER_PRESENT
    & reorder[o][reorder_drain[o]].verdict = VERDICT_FLUSH
  ==>
  var r: ReorderIndex;
  var s: Source;
  var n: VoqIndex;
  var f: 0..VOQ_SLOTS;
  begin
    r := reorder_drain[o];
    s := reorder[o][r].source;
    n := reorder[o][r].slot;
    f := queue[s][o].flush;
    release_slot(s, o, n);
    for k := 1 to VOQ_SLOTS - 1 do
      if k <= f then
        release_slot(s, o, (n + k) % VOQ_SLOTS);
      endif;
    end;
    queue[s][o].flush := 0;
    queue[s][o].flush_pending := false;
    credit[o] := credit[o] + 1;
    expect[s][o].flushed := true;
    free_reorder(o, r);
    settle(s, o);
  end;
endruleset;

-- one cell to the switching core, checked against what the ingress wrote;
-- a packet starts only when all its cells are present
ruleset o: Output do
rule "egress cell"
  (egress.busy & egress.output = o) | (!egress.busy & packet_ready(o))
==>
var r: ReorderIndex;
var s: Source;
var t: Tag;
begin
  r := reorder_drain[o];
  if !egress.busy then
    egress.busy := true;
    egress.output := o;
    egress.source := reorder[o][r].source;
    egress.sequence := reorder[o][r].tag.sequence;
    egress.cells := reorder[o][r].tag.cells;
    egress.index := 0;
  endif;
  s := egress.source;
  t := reorder[o][r].tag;
  assert reorder[o][r].state = REORDER_PRESENT "drain of a cell not present";
  assert reorder[o][r].source = s "cells of two VOQs interleaved on the egress";
  assert t.source = s & t.output = o "cell delivered to the wrong output";
  assert t.sequence = egress.sequence & t.index = egress.index & t.cells = egress.cells
    "delivered cell is not the cell written";
  assert reorder[o][r].header = (egress.index = 0) "packet not framed by its header";
  if egress.index = 0 then
    assert expect[s][o].flushed | t.sequence = expect[s][o].sequence "packets of one VOQ out of order";
    expect[s][o].sequence := (t.sequence + 1) % SEQUENCES;
    expect[s][o].flushed := false;
  endif;
  release_slot(s, o, reorder[o][r].slot);
  free_reorder(o, r);
  core_held[o] := core_held[o] + 1;
  if egress.index + 1 = egress.cells then
    undefine egress;
    egress.busy := false;
  else
    egress.index := egress.index + 1;
  endif;
  settle(s, o);
end;
endruleset;

-- Switching core

ruleset o: Output do
  rule "core returns credit"
    core_held[o] > 0
  ==>
  begin
    core_held[o] := core_held[o] - 1;
    credit[o] := credit[o] + 1;
  end;
endruleset;

-- Traffic budget

-- the only state without work; any other state without an enabled rule is a deadlock
rule "all sent and drained"
  sent = PACKETS & drained()
==>
begin
end;

-- Properties

invariant "credits conserved"
  forall o: Output do
    credit[o] + reorder_used[o] + core_held[o] = CREDIT_INIT
  endforall;

invariant "VOQ pointers ordered"
  forall s: Source do forall o: Output do
    distance(queue[s][o].head, queue[s][o].released) <= distance(queue[s][o].readable, queue[s][o].released)
    & distance(queue[s][o].readable, queue[s][o].released) <= distance(queue[s][o].tail, queue[s][o].released)
    & occupancy(s, o) <= QUEUE_LIMIT
  endforall endforall;

invariant "read and write of one VOQ slot never meet in the windows"
  forall b: Bank do forall i: 0..WINDOW_ENTRIES - 1 do forall j: 0..WINDOW_ENTRIES - 1 do
    (i < read_count[b] & j < write_count[b]) ->
      !(read_window[b][i].source = write_window[b][j].source
        & read_window[b][i].output = write_window[b][j].output
        & read_window[b][i].slot = write_window[b][j].slot)
  endforall endforall endforall;

invariant "one header outstanding per output"
  forall o: Output do
    header_message[o].valid -> requester[o].state = REQUESTER_HEADER
  endforall;

liveness "all work drains"
  drained();
