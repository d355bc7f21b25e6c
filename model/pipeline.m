-- Command select pipeline

const
  ENTRIES: 2;
  QUEUED: 3;
  T_RCD: 2;
  T_RP: 2;
  T_CCD: 2;
  T_TURN: 3;
  T_RFC: 2;
  REFRESH_GAP: 3;
  BATCH_LIMIT: 2;
  HIT_LIMIT: 2;
  OVERTAKE_LIMIT: 24;
  STALL_LIMIT: 6;
  BANK_MASK: true;
  TAGGING: true;
  BUS_TIMER_SWITCHES: false;
  HITS_LIMITED: true;
  OLDEST_OPENS_ROW: true;
  REFRESH: true;

type
  Bank: scalarset(2);
  Row: scalarset(2);
  Direction: enum { READ, WRITE };
  Slot: 0..ENTRIES - 1;
  Rank: 0..2 * ENTRIES - 1;
  Kind: enum { COLUMN, ACTIVATE, PRECHARGE };
  Timer: 0..T_TURN;

  Entry: record
    valid: boolean;
    row: Row;
    rank: Rank;
    fresh: boolean;
    watched: boolean;
  end;

  Window: record
    entry: array [Slot] of Entry;
    passed: 0..HIT_LIMIT;
  end;

  Candidate: record
    valid: boolean;
    slot: Slot;
    kind: Kind;
    row: Row;
  end;

  BankState: record
    open: boolean;
    row: Row;
    wait: Timer;
  end;

  -- cycles since the last ACTIVATE (open) or PRECHARGE (closed)
  Device: record
    open: boolean;
    row: Row;
    since: Timer;
  end;

  Arrival: enum { NONE, WRITE_ROW, READ_ROW };

var
  -- windows and registered candidates
  window: array [Bank] of array [Direction] of Window;
  candidate: array [Bank] of array [Direction] of Candidate;
  issued: array [Bank] of boolean;
  turn: Bank;

  -- bank state, bus and refresh
  bank: array [Bank] of BankState;
  bus_wait: Timer;
  turn_wait: Timer;
  last_column: Direction;
  direction: Direction;
  batch: 0..BATCH_LIMIT;
  refresh_due: boolean;
  refresh_gap: 0..REFRESH_GAP;
  refresh_wait: Timer;

  -- device checker
  device: array [Bank] of Device;
  since_column: Timer;
  device_last: Direction;
  since_refresh: Timer;

  -- one tagged descriptor for the age bound
  watching: boolean;
  overtaken: 0..OVERTAKE_LIMIT;
  stall: 0..STALL_LIMIT;

function count(b: Bank; d: Direction): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for s: Slot do
    if window[b][d].entry[s].valid then n := n + 1; endif;
  end;
  return n;
end;

function queued(): 0..4 * ENTRIES;
var n: 0..4 * ENTRIES;
begin
  n := 0;
  for b: Bank do for d: Direction do
    n := n + count(b, d);
  end; end;
  return n;
end;

function countdown(t: Timer): Timer;
begin
  if t > 0 then return t - 1; else return 0; endif;
end;

function saturate(t: Timer; limit: Timer): Timer;
begin
  if t < limit then return t + 1; else return t; endif;
end;

-- slot of the older entry first
function oldest(b: Bank; d: Direction): Slot;
begin
  if !window[b][d].entry[0].valid then return 1; endif;
  if !window[b][d].entry[1].valid then return 0; endif;
  if window[b][d].entry[0].rank < window[b][d].entry[1].rank then return 0; endif;
  return 1;
end;

function age_order(b: Bank; d: Direction; k: Slot): Slot;
begin
  if k = 0 then return oldest(b, d); else return 1 - oldest(b, d); endif;
end;

-- oldest entry whose row is open, else the oldest entry with the command it
-- needs; a window whose oldest entry was passed HIT_LIMIT times offers that
-- one, and only the oldest entry of the bank's two windows may precharge or
-- activate, so that a younger entry of the other direction cannot take the row
function next_candidate(b: Bank; d: Direction): Candidate;
var c: Candidate;
var s: Slot;
begin
  undefine c;
  c.valid := false;
  if bank[b].open & (!HITS_LIMITED | window[b][d].passed < HIT_LIMIT) then
    for k: Slot do
      s := age_order(b, d, k);
      if !c.valid & window[b][d].entry[s].valid & window[b][d].entry[s].row = bank[b].row then
        c.valid := true;
        c.slot := s;
        c.kind := COLUMN;
      endif;
    end;
  endif;
  if !c.valid then
    for k: Slot do
      s := age_order(b, d, k);
      if !c.valid & window[b][d].entry[s].valid then
        c.valid := true;
        c.slot := s;
        if !bank[b].open & (!OLDEST_OPENS_ROW | window[b][d].entry[s].rank = 0) then
          c.kind := ACTIVATE;
        elsif !bank[b].open then
          c.valid := false;
        elsif window[b][d].entry[s].row = bank[b].row then
          c.kind := COLUMN;
        elsif !OLDEST_OPENS_ROW | window[b][d].entry[s].rank = 0 then
          c.kind := PRECHARGE;
        else
          c.valid := false;
        endif;
      endif;
    end;
  endif;
  if c.valid then
    c.row := window[b][d].entry[c.slot].row;
  endif;
  return c;
end;

-- can the registered candidate issue this cycle; for the direction switch the
-- data bus timer is left out, because a fresh batch always waits for the
-- turnaround and would lose the bus again to any row command of the other side
function issuable(b: Bank; d: Direction; bus: boolean): boolean;
var c: Candidate;
begin
  c := candidate[b][d];
  if !c.valid | (BANK_MASK & issued[b]) | bank[b].wait != 0 then return false; endif;
  switch c.kind
  case COLUMN:
    return !bus | (bus_wait = 0 & (d = last_column | turn_wait = 0));
  case ACTIVATE:
    return refresh_wait = 0;
  case PRECHARGE:
    return true;
  endswitch;
  return false;
end;

function ready(b: Bank; d: Direction): boolean;
begin
  return issuable(b, d, true);
end;

function any_issuable(d: Direction): boolean;
begin
  return exists b: Bank do issuable(b, d, BUS_TIMER_SWITCHES) endexists;
end;

-- device checks of every command
procedure check_column(b: Bank; d: Direction; row: Row);
begin
  assert device[b].open & device[b].row = row "column command to a closed or wrong row";
  assert device[b].since >= T_RCD "tRCD violated";
  if device_last = d then
    assert since_column >= T_CCD "tCCD violated";
  else
    assert since_column >= T_TURN "bus turnaround violated";
  endif;
  since_column := 0;
  device_last := d;
end;

procedure check_activate(b: Bank; row: Row);
begin
  assert !device[b].open "ACTIVATE to an open bank";
  assert device[b].since >= T_RP "tRP violated";
  assert since_refresh >= T_RFC "tRFC violated";
  device[b].open := true;
  device[b].row := row;
  device[b].since := 0;
end;

procedure check_precharge(b: Bank);
begin
  assert device[b].open "PRECHARGE of a closed bank";
  assert device[b].since >= T_RCD "PRECHARGE before tRCD";
  device[b].open := false;
  undefine device[b].row;
  device[b].since := 0;
end;

-- remove an issued entry; passing the oldest entry counts against it
procedure remove(b: Bank; d: Direction; s: Slot);
var r: Rank;
begin
  if s != oldest(b, d) then
    if window[b][d].passed < HIT_LIMIT then window[b][d].passed := window[b][d].passed + 1; endif;
  else
    window[b][d].passed := 0;
  endif;
  r := window[b][d].entry[s].rank;
  for y: Direction do for z: Slot do
    if window[b][y].entry[z].valid & window[b][y].entry[z].rank > r then
      window[b][y].entry[z].rank := window[b][y].entry[z].rank - 1;
    endif;
  end; end;
  undefine window[b][d].entry[s];
  window[b][d].entry[s].valid := false;
  window[b][d].entry[s].fresh := false;
  window[b][d].entry[s].watched := false;
  if count(b, d) = 0 then
    window[b][d].passed := 0;
  endif;
end;

-- a descriptor from the pending FIFO or its bypass
procedure enter(b: Bank; d: Direction; row: Row; watched: boolean);
var s: Slot;
begin
  assert count(b, d) < ENTRIES "descriptor pushed into a full window";
  if window[b][d].entry[0].valid then s := 1; else s := 0; endif;
  if count(b, d) = 0 then
    window[b][d].passed := 0;
  endif;
  window[b][d].entry[s].rank := count(b, READ) + count(b, WRITE);
  window[b][d].entry[s].valid := true;
  window[b][d].entry[s].row := row;
  window[b][d].entry[s].fresh := true;
  window[b][d].entry[s].watched := watched;
end;

startstate
begin
  for b: Bank do
    for d: Direction do
      for s: Slot do
        undefine window[b][d].entry[s];
        window[b][d].entry[s].valid := false;
        window[b][d].entry[s].fresh := false;
        window[b][d].entry[s].watched := false;
      end;
      window[b][d].passed := 0;
      undefine candidate[b][d];
      candidate[b][d].valid := false;
    end;
    issued[b] := false;
    undefine bank[b].row;
    bank[b].open := false;
    bank[b].wait := 0;
    undefine device[b].row;
    device[b].open := false;
    device[b].since := T_RP;
  end;
  for b: Bank do turn := b; end;
  bus_wait := 0;
  turn_wait := 0;
  last_column := READ;
  direction := READ;
  batch := 0;
  refresh_due := false;
  refresh_gap := 0;
  refresh_wait := 0;
  since_column := T_TURN;
  device_last := READ;
  since_refresh := T_RFC;
  watching := false;
  overtaken := 0;
  stall := 0;
end;

-- One core_clk cycle. One window may take one descriptor (a push that
-- bypasses the empty pending FIFO, or a refill), refresh may fall due, and
-- the arriving descriptor may be tagged for the age bound.
ruleset first: Arrival; first_row: Row; second: Arrival; second_row: Row; refresh: boolean; watch: 0..2 do
  rule "cycle"
    (first = NONE | second = NONE)
    & ((first = NONE & second = NONE) | queued() < QUEUED)
    & (!refresh | (REFRESH & !refresh_due & refresh_gap = 0))
    & (watch = 0 | (TAGGING & !watching & ((watch = 1 & first != NONE) | (watch = 2 & second != NONE))))
  ==>
  var next: array [Bank] of array [Direction] of Candidate;
  var arrival: array [Bank] of Arrival;
  var arrival_row: array [Bank] of Row;
  var chosen_bank: Bank;
  var chosen_direction: Direction;
  var chosen: boolean;
  var c: Candidate;
  var column: boolean;
  var command: boolean;
  var other: Direction;
  var switch_direction: boolean;
  var refreshed: boolean;
  var k: 0..2;
  begin
    -- map the two arrivals onto the two banks
    k := 0;
    for b: Bank do
      k := k + 1;
      if k = 1 then
        arrival[b] := first;
        arrival_row[b] := first_row;
      else
        arrival[b] := second;
        arrival_row[b] := second_row;
      endif;
      if arrival[b] = WRITE_ROW & count(b, WRITE) = ENTRIES then return; endif;
      if arrival[b] = READ_ROW & count(b, READ) = ENTRIES then return; endif;
    end;

    -- register candidates from this cycle's flops
    for b: Bank do for d: Direction do
      next[b][d] := next_candidate(b, d);
    end; end;

    if direction = READ then other := WRITE; else other := READ; endif;
    chosen := false;
    column := false;
    command := false;
    refreshed := false;
    switch_direction := !refresh_due & ((!any_issuable(direction) & any_issuable(other))
      | (batch = BATCH_LIMIT & exists b: Bank do candidate[b][other].valid endexists));

    -- refresh closes every bank with PRECHARGE ALL and then refreshes
    if refresh_due then
      if exists b: Bank do bank[b].open endexists then
        if forall b: Bank do bank[b].wait = 0 endforall then
          for b: Bank do
            if bank[b].open then
              check_precharge(b);
              bank[b].open := false;
              undefine bank[b].row;
            endif;
            bank[b].wait := T_RP + 1;
          end;
          command := true;
        endif;
      elsif forall b: Bank do bank[b].wait = 0 endforall then
        for b: Bank do
          assert !device[b].open "REFRESH with a bank open";
          assert device[b].since >= T_RP "REFRESH before tRP";
        end;
        since_refresh := 0;
        refresh_wait := T_RFC;
        refresh_due := false;
        refresh_gap := REFRESH_GAP;
        refreshed := true;
        command := true;
      endif;
    else
      -- ready candidate of the batch direction, banks in round robin order
      if ready(turn, direction) then
        chosen_bank := turn;
        chosen := true;
      else
        for b: Bank do
          if b != turn & ready(b, direction) then
            chosen_bank := b;
            chosen := true;
          endif;
        end;
      endif;
      if chosen then
        for b: Bank do
          if b != chosen_bank then turn := b; endif;
        end;
      endif;
      chosen_direction := direction;
    endif;

    -- issue and update the chosen entry and open-row state
    for b: Bank do issued[b] := false; end;
    if chosen then
      c := candidate[chosen_bank][chosen_direction];
      -- an entry written in the last cycle cannot be behind a registered candidate
      assert window[chosen_bank][chosen_direction].entry[c.slot].valid
        & !window[chosen_bank][chosen_direction].entry[c.slot].fresh
        "command for an entry already issued";
      assert window[chosen_bank][chosen_direction].entry[c.slot].row = c.row "candidate row changed";
      issued[chosen_bank] := true;
      command := true;
      switch c.kind
      case COLUMN:
        check_column(chosen_bank, chosen_direction, c.row);
        if window[chosen_bank][chosen_direction].entry[c.slot].watched then
          watching := false;
          overtaken := 0;
        elsif watching then
          assert overtaken + 1 < OVERTAKE_LIMIT "tagged descriptor overtaken without bound";
          overtaken := overtaken + 1;
        endif;
        remove(chosen_bank, chosen_direction, c.slot);
        column := true;
        bus_wait := T_CCD;
        turn_wait := T_TURN;
        last_column := chosen_direction;
      case ACTIVATE:
        check_activate(chosen_bank, c.row);
        bank[chosen_bank].open := true;
        bank[chosen_bank].row := c.row;
        bank[chosen_bank].wait := T_RCD;
      case PRECHARGE:
        check_precharge(chosen_bank);
        bank[chosen_bank].open := false;
        undefine bank[chosen_bank].row;
        bank[chosen_bank].wait := T_RP;
      endswitch;
    endif;

    -- batch direction; the batch counts column commands only while the other direction waits
    if switch_direction then
      direction := other;
      batch := 0;
    elsif column & batch < BATCH_LIMIT & exists b: Bank do candidate[b][other].valid endexists then
      batch := batch + 1;
    endif;

    -- timers count from selection
    for b: Bank do
      bank[b].wait := countdown(bank[b].wait);
      device[b].since := saturate(device[b].since, T_RP);
    end;
    bus_wait := countdown(bus_wait);
    turn_wait := countdown(turn_wait);
    since_column := saturate(since_column, T_TURN);
    since_refresh := saturate(since_refresh, T_RFC);
    refresh_wait := countdown(refresh_wait);
    if refresh_gap > 0 & !refreshed then refresh_gap := refresh_gap - 1; endif;

    -- cycles without a command while descriptors wait
    if command | queued() = 0 then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "descriptors wait with no command issued";
      stall := stall + 1;
    endif;

    -- arrivals are written at the end of the cycle
    for b: Bank do for d: Direction do for s: Slot do
      window[b][d].entry[s].fresh := false;
    end; end; end;
    k := 0;
    for b: Bank do
      k := k + 1;
      if arrival[b] = WRITE_ROW then
        enter(b, WRITE, arrival_row[b], watch = k);
      elsif arrival[b] = READ_ROW then
        enter(b, READ, arrival_row[b], watch = k);
      endif;
    end;
    if watch != 0 then
      watching := true;
      overtaken := 0;
    endif;

    if refresh then refresh_due := true; endif;

    candidate := next;
  end;
endruleset;

