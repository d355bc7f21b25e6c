// Queue manager unit testbench
`timescale 1ns / 1ps

module pbc_queue_tb;

  localparam int POINTER_MASK = 'h7FFFF;
  localparam int SLOT_MASK = 'h3FFFF;

  // clock and reset
  logic clock;
  logic reset_n = 1'b0;

  initial clock = 1'b0;

  always #4 clock = ~clock;

  // unit under test
  logic         enable;
  logic [18:0]  queue_limit;
  logic [79:0]  credit_init;
  logic [87:0]  credit_count;
  logic [7:0]   credit;
  logic         commit_valid;
  logic         commit_ready;
  logic [5:0]   commit_queue;
  logic [7:0]   commit_slot;
  logic [5:0]   commit_cells;
  logic         retire_valid;
  logic [5:0]   retire_queue;
  logic [5:0]   retire_cells;
  logic [63:0]  queue_room;
  logic         write_push_valid;
  logic [2:0]   write_push_bank;
  logic [31:0]  write_push_descriptor;
  logic         read_push_valid;
  logic [2:0]   read_push_bank;
  logic [31:0]  read_push_descriptor;
  logic [7:0]   write_space;
  logic [7:0]   read_space;
  logic         header_valid;
  logic [7:0]   header_slot;
  logic         header_good;
  logic [5:0]   header_cells;
  logic         header_verdict_valid;
  logic [7:0]   header_verdict_slot;
  logic         header_verdict_flush;
  logic [2:0]   header_verdict_source;
  logic         release_valid;
  logic [5:0]   release_queue;
  logic         release_discard;
  logic         header_flush_event;

  pbc_queue u_queue (
    .clock(clock),
    .reset_n(reset_n),
    .enable(enable),
    .queue_limit(queue_limit),
    .credit_init(credit_init),
    .credit_count(credit_count),
    .credit(credit),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_queue(commit_queue),
    .commit_slot(commit_slot),
    .commit_cells(commit_cells),
    .retire_valid(retire_valid),
    .retire_queue(retire_queue),
    .retire_cells(retire_cells),
    .queue_room(queue_room),
    .write_push_valid(write_push_valid),
    .write_push_bank(write_push_bank),
    .write_push_descriptor(write_push_descriptor),
    .read_push_valid(read_push_valid),
    .read_push_bank(read_push_bank),
    .read_push_descriptor(read_push_descriptor),
    .write_space(write_space),
    .read_space(read_space),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .header_good(header_good),
    .header_cells(header_cells),
    .header_verdict_valid(header_verdict_valid),
    .header_verdict_slot(header_verdict_slot),
    .header_verdict_flush(header_verdict_flush),
    .header_verdict_source(header_verdict_source),
    .release_valid(release_valid),
    .release_queue(release_queue),
    .release_discard(release_discard),
    .header_flush_event(header_flush_event)
  );

  // packets from the ingress stand-in
  typedef struct {
    int id;
    int q;
    int slot;
    int cells;
    int start;
    int pushed;
    int ready;
    int retire_at;
  } packet_t;

  // reads held by the scheduler stand-in
  typedef struct {
    int due;
    int q;
    int pointer;
    int slot;
    bit header;
    int id;
  } read_t;

  // reorder slots of one output, in request order
  typedef struct {
    int slot;
    int q;
    bit header;
    bit present;
    bit verdict;
    bit keep;
    int cells;
    int flushed;
  } entry_t;

  typedef struct {
    int due;
    int index;
  } event_t;

  typedef struct {
    int due;
    int slot;
    bit flush;
    int source;
  } verdict_t;

  typedef struct {
    int when;
    int q;
    int cells;
  } retire_t;

  // phase settings
  string phase_name;
  int    setting_credit [8];
  int    setting_limit;
  int    setting_write_space;
  int    setting_read_space;
  int    setting_corrupt;
  int    setting_drain;
  int    setting_egress;
  int    setting_rate;
  int    setting_packets;
  bit [7:0] setting_outputs;
  bit [7:0] setting_sources;
  int    setting_sizes;
  int    setting_return_delay;
  int    setting_credit_delay;

  // ingress and write side
  packet_t generated [$];
  packet_t walking [$];
  packet_t written [$];
  int      packet_cells [int];
  int      dram [int];
  int      next_id;
  int      staging_used;
  int      staging_next;
  bit      load_pending;
  int      load_queue;
  int      load_cells;

  // VOQ models
  int tail_model [64];
  int readable_model [64];
  int head_model [64];
  int released_model [64];
  bit pending_model [64];
  bit pending_seen [64];
  int pending_clear_at [64];
  int tail_port [64];
  int released_port [64];
  int occupancy_history [8][64];
  retire_t retire_history [$];

  // read side
  read_t  returns [$];
  read_t  header_ready [$];
  entry_t reorder [8][$];
  int     output_state [8];
  int     output_queue [8];
  int     output_id [8];
  int     output_left [8];
  int     output_header_slot [8];
  int     output_next_slot [8];
  int     output_last [8];
  bit [7:0] output_snapshot [8];
  int     release_times [8][$];
  int     drain_output;
  int     drain_left;
  int     drain_last;

  // credits
  int       credit_model [8];
  event_t   credit_events [$];
  int       pulse_due [8][$];
  verdict_t verdict_expect [$];
  bit       checking;
  int       limit_since;

  // counts
  int cycle;
  int errors;
  int phase_errors;
  int count_writes;
  int count_reads;
  int count_headers;
  int count_flushes;
  int count_drops;
  int count_discards;
  int count_packets_out;
  int count_room_low;
  int phases_passed;
  int phases_failed;

  localparam int STATE_IDLE = 0;
  localparam int STATE_WAIT = 1;
  localparam int STATE_BODY = 2;

  // record a failed check
  task automatic fail(string text);
    $error("cycle %0d, %s: %s", cycle, phase_name, text);
    errors++;
    phase_errors++;
  endtask

  function automatic int pointer_difference(int later, int earlier);
    return (later - earlier) & POINTER_MASK;
  endfunction

  // readable pointer as it stood after the retires up to cycle when
  function automatic int readable_at(int q, int when);
    int value;
    value = readable_model[q];
    foreach (retire_history[i]) begin
      if (retire_history[i].q == q && retire_history[i].when > when) begin
        value = value - retire_history[i].cells;
      end
    end
    return value & POINTER_MASK;
  endfunction

  // sources of output o whose VOQ the requester must already see as eligible
  function automatic bit [7:0] eligible_snapshot(int o);
    bit [7:0] result;
    result = 8'd0;
    for (int s = 0; s < 8; s++) begin
      int q;
      int waiting;
      q = 8 * s + o;
      waiting = pointer_difference(readable_at(q, cycle - 4), head_model[q]);
      result[s] = waiting != 0 && waiting <= 262144 && !pending_seen[q];
    end
    return result;
  endfunction

  function automatic int random_percent();
    return $urandom_range(99, 0);
  endfunction

  // packet size in cells
  function automatic int random_cells();
    case (setting_sizes)
      1: return random_percent() < 50 ? 32 : 1;
      2: return $urandom_range(3, 1);
      default: return $urandom_range(32, 1);
    endcase
  endfunction

  // clear every model
  task automatic clear_models();
    generated.delete();
    walking.delete();
    written.delete();
    packet_cells.delete();
    dram.delete();
    returns.delete();
    header_ready.delete();
    credit_events.delete();
    verdict_expect.delete();
    retire_history.delete();
    staging_used = 0;
    staging_next = 0;
    load_pending = 1'b0;
    for (int q = 0; q < 64; q++) begin
      tail_model[q] = 0;
      readable_model[q] = 0;
      head_model[q] = 0;
      released_model[q] = 0;
      pending_model[q] = 1'b0;
      pending_seen[q] = 1'b0;
      pending_clear_at[q] = 0;
      tail_port[q] = 0;
      released_port[q] = 0;
      for (int h = 0; h < 8; h++) begin
        occupancy_history[h][q] = 0;
      end
    end
    for (int o = 0; o < 8; o++) begin
      reorder[o].delete();
      release_times[o].delete();
      pulse_due[o].delete();
      output_state[o] = STATE_IDLE;
      output_next_slot[o] = 0;
      output_last[o] = 0;
      output_snapshot[o] = 8'd0;
      credit_model[o] = setting_credit[o];
    end
    drain_output = -1;
    drain_left = 0;
    drain_last = 0;
  endtask

  // inputs at rest
  task automatic idle_inputs();
    credit = 8'd0;
    commit_valid = 1'b0;
    commit_queue = 6'd0;
    commit_slot = 8'd0;
    commit_cells = 6'd0;
    retire_valid = 1'b0;
    retire_queue = 6'd0;
    retire_cells = 6'd0;
    write_space = 8'd0;
    read_space = 8'd0;
    header_valid = 1'b0;
    header_slot = 8'd0;
    header_good = 1'b0;
    header_cells = 6'd0;
    release_valid = 1'b0;
    release_queue = 6'd0;
    release_discard = 1'b0;
  endtask

  // check a write descriptor against the DRAM map
  task automatic observe_write();
    packet_t packet;
    int      n;
    int      slot;
    logic [31:0] expected;

    if (!write_push_valid) begin
      return;
    end
    count_writes++;
    if (!write_space[write_push_bank]) begin
      fail($sformatf("write push to bank %0d without space", write_push_bank));
    end
    if (walking.size() == 0) begin
      fail("write push without a committed packet");
      return;
    end

    packet = walking[0];
    n = (packet.start + packet.pushed) & POINTER_MASK;
    slot = (packet.slot + packet.pushed) & 255;
    expected = {3'b000, slot[7:0], packet.q[5:0], n[17:3]};
    if (write_push_bank != n[2:0]) begin
      fail($sformatf("write bank %0d, expected %0d (VOQ %0d slot %0d)", write_push_bank, n & 7, packet.q, n & SLOT_MASK));
    end
    if (write_push_descriptor != expected) begin
      fail($sformatf("write descriptor %h, expected %h", write_push_descriptor, expected));
    end

    dram[(packet.q << 18) | (n & SLOT_MASK)] = packet.id * 64 + packet.pushed;
    walking[0].pushed++;
    if (walking[0].pushed == packet.cells) begin
      walking[0].retire_at = cycle + $urandom_range(24, 4);
      written.push_back(walking[0]);
      void'(walking.pop_front());
    end
  endtask

  // check a read descriptor against the order rules
  task automatic observe_read();
    int     q;
    int     o;
    int     source;
    int     n;
    int     slot;
    int     key;
    int     stored;
    int     waiting;
    int     occupied;
    bit     header;
    read_t  read;
    entry_t entry;

    if (!read_push_valid) begin
      return;
    end
    count_reads++;
    header = read_push_descriptor[29];
    slot = int'(read_push_descriptor[28:21]);
    q = int'(read_push_descriptor[20:15]);
    n = int'({read_push_descriptor[14:0], read_push_bank});
    o = q % 8;
    source = q / 8;

    // scheduler handshake, space as driven in the previous cycle
    if (read_push_descriptor[31:30] != 2'b00) begin
      fail("read descriptor bits 31:30 not zero");
    end
    if (!read_space[read_push_bank]) begin
      fail($sformatf("read push to bank %0d without space", read_push_bank));
    end
    if (write_push_valid && write_push_bank == read_push_bank) begin
      fail($sformatf("read and write push to bank %0d in one cycle", read_push_bank));
    end

    // reorder slot, credit and slot count
    if (slot / 32 != o) begin
      fail($sformatf("reorder slot %0d for output %0d", slot, o));
    end
    if (slot % 32 != output_next_slot[o]) begin
      fail($sformatf("reorder slot %0d, expected %0d", slot, 32 * o + output_next_slot[o]));
    end
    output_next_slot[o] = (output_next_slot[o] + 1) % 32;
    if (credit_model[o] < 1) begin
      fail($sformatf("read for output %0d without a credit", o));
    end
    credit_model[o]--;
    while (release_times[o].size() > 0 && release_times[o][0] < cycle - 2) begin
      void'(release_times[o].pop_front());
    end
    occupied = reorder[o].size() + release_times[o].size() + 1;
    if (occupied > 32) begin
      fail($sformatf("read for output %0d with %0d reorder slots in use", o, occupied));
    end

    // readable cells only
    waiting = pointer_difference(readable_model[q], head_model[q]);
    if (waiting == 0 || waiting > 262144) begin
      fail($sformatf("read of VOQ %0d past its readable cells", q));
    end
    if (n != (head_model[q] & SLOT_MASK)) begin
      fail($sformatf("read of VOQ %0d slot %0d, expected head %0d", q, n, head_model[q] & SLOT_MASK));
    end
    key = (q << 18) | n;
    stored = dram.exists(key) ? dram[key] : -1;

    // header first, then the packet's cells
    case (output_state[o])
      STATE_IDLE: begin
        if (!header) begin
          fail($sformatf("output %0d requests a body cell of VOQ %0d without a header", o, q));
        end
        if (pending_model[q]) begin
          fail($sformatf("VOQ %0d granted while its flush is pending", q));
        end
        for (int step = 1; step < 8; step++) begin
          int between;
          between = (output_last[o] + step) % 8;
          if (between == source) begin
            break;
          end
          if (output_snapshot[o][between]) begin
            fail($sformatf("output %0d granted source %0d after %0d, skipping eligible source %0d", o, source, output_last[o], between));
          end
        end
        if (stored < 0 || stored % 64 != 0) begin
          fail($sformatf("header read of VOQ %0d slot %0d is no packet start", q, n));
        end
        output_last[o] = source;
        output_state[o] = STATE_WAIT;
        output_queue[o] = q;
        output_id[o] = stored / 64;
        output_header_slot[o] = slot;
        count_headers++;
      end
      STATE_WAIT: begin
        fail($sformatf("output %0d requests while its header is outstanding", o));
      end
      default: begin
        if (header) begin
          fail($sformatf("output %0d requests a header inside a packet", o));
        end
        if (q != output_queue[o]) begin
          fail($sformatf("output %0d interleaves VOQ %0d into VOQ %0d", o, q, output_queue[o]));
        end
        if (stored / 64 != output_id[o]) begin
          fail($sformatf("output %0d body read of another packet", o));
        end
        output_left[o]--;
        if (output_left[o] == 0) begin
          output_state[o] = STATE_IDLE;
          output_snapshot[o] = eligible_snapshot(o);
        end
      end
    endcase

    // hand to the scheduler and the reorder buffer
    read.due = cycle + $urandom_range(setting_return_delay, 6);
    read.q = q;
    read.pointer = head_model[q];
    read.slot = slot;
    read.header = header;
    read.id = stored / 64;
    returns.push_back(read);
    head_model[q] = (head_model[q] + 1) & POINTER_MASK;
    entry.slot = slot;
    entry.q = q;
    entry.header = header;
    entry.present = 1'b0;
    entry.verdict = 1'b0;
    entry.keep = 1'b0;
    entry.cells = packet_cells.exists(read.id) ? packet_cells[read.id] : 1;
    entry.flushed = 0;
    reorder[o].push_back(entry);
  endtask

  // check the verdict one cycle after each header
  task automatic observe_verdict();
    verdict_t expected;
    int       o;
    int       q;
    int       frontier;
    int       index;

    if (header_flush_event != (header_verdict_valid && header_verdict_flush)) begin
      fail("flush event does not follow the verdict");
    end
    if (verdict_expect.size() > 0 && verdict_expect[0].due < cycle) begin
      fail($sformatf("no verdict for header slot %0d", verdict_expect[0].slot));
      void'(verdict_expect.pop_front());
    end
    if (!header_verdict_valid) begin
      return;
    end
    if (verdict_expect.size() == 0 || verdict_expect[0].due != cycle) begin
      fail("verdict without a header in the previous cycle");
      return;
    end
    expected = verdict_expect.pop_front();
    if (int'(header_verdict_slot) != expected.slot || header_verdict_flush != expected.flush || int'(header_verdict_source) != expected.source) begin
      fail($sformatf("verdict slot %0d flush %0d source %0d, expected slot %0d flush %0d source %0d",
                     header_verdict_slot, header_verdict_flush, header_verdict_source, expected.slot, expected.flush, expected.source));
    end

    o = expected.slot / 32;
    q = output_queue[o];
    if (output_state[o] != STATE_WAIT || output_header_slot[o] != expected.slot) begin
      fail($sformatf("verdict for output %0d, which waits for no such header", o));
      return;
    end
    index = -1;
    for (int i = 0; i < reorder[o].size(); i++) begin
      if (reorder[o][i].slot == expected.slot && reorder[o][i].header && !reorder[o][i].verdict) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("verdict for slot %0d, which the reorder buffer does not hold", expected.slot));
      return;
    end

    if (expected.flush) begin
      // the unit moved head to readable as it stood in the header cycle
      frontier = readable_at(q, cycle - 3);
      reorder[o][index].verdict = 1'b1;
      reorder[o][index].keep = 1'b0;
      reorder[o][index].flushed = pointer_difference(frontier, head_model[q]);
      head_model[q] = frontier;
      pending_model[q] = 1'b1;
      pending_seen[q] = 1'b1;
      pending_clear_at[q] = 0;
      output_state[o] = STATE_IDLE;
      output_snapshot[o] = eligible_snapshot(o);
      count_flushes++;
    end else begin
      reorder[o][index].verdict = 1'b1;
      reorder[o][index].keep = 1'b1;
      if (reorder[o][index].cells == 1) begin
        output_state[o] = STATE_IDLE;
        output_snapshot[o] = eligible_snapshot(o);
      end else begin
        output_state[o] = STATE_BODY;
        output_left[o] = reorder[o][index].cells - 1;
      end
    end
  endtask

  // credits, queue room and occupancy
  task automatic observe_counts();
    int limit_less;
    int expected;
    int occupancy;

    if ($isunknown({write_push_valid, read_push_valid, header_verdict_valid, header_verdict_source, header_flush_event, commit_ready, queue_room, credit_count})) begin
      fail("control output unknown");
    end

    for (int i = credit_events.size() - 1; i >= 0; i--) begin
      if (credit_events[i].due <= cycle) begin
        credit_model[credit_events[i].index]++;
        credit_events.delete(i);
      end
    end
    for (int o = 0; o < 8; o++) begin
      if (credit_model[o] < 0) begin
        fail($sformatf("output %0d credits below zero", o));
      end
      if (checking && credit_count[11*o +: 11] != 11'(credit_model[o])) begin
        fail($sformatf("output %0d credits %0d, expected %0d", o, credit_count[11*o +: 11], credit_model[o]));
      end
    end

    limit_less = setting_limit - 288;
    for (int q = 0; q < 64; q++) begin
      occupancy = pointer_difference(tail_model[q], released_model[q]);
      if (occupancy > setting_limit) begin
        fail($sformatf("VOQ %0d holds %0d cells over the limit", q, occupancy));
      end
      if (checking && cycle - limit_since >= 3) begin
        expected = occupancy_history[(cycle - 3) % 8][q] <= limit_less ? 1 : 0;
        if (queue_room[q] != expected[0]) begin
          fail($sformatf("VOQ %0d room %0d, expected %0d", q, queue_room[q], expected));
        end
      end
      if (!queue_room[q]) begin
        count_room_low++;
      end
      if (pending_clear_at[q] != 0 && pending_clear_at[q] <= cycle) begin
        pending_seen[q] = 1'b0;
        pending_clear_at[q] = 0;
      end
    end
  endtask

  // ingress stand-in
  task automatic drive_ingress(bit generate_more, bit releasing);
    packet_t packet;
    int      o;
    int      source;
    int      q;

    // new packet, dropped when its VOQ has no room
    if (generate_more && random_percent() < setting_rate) begin
      do begin
        o = $urandom_range(7, 0);
      end while (!setting_outputs[o]);
      do begin
        source = $urandom_range(7, 0);
      end while (!setting_sources[source]);
      q = 8 * source + o;
      packet.cells = random_cells();
      if (staging_used + packet.cells <= 256) begin
        if (!queue_room[q]) begin
          count_drops++;
        end else begin
          packet.id = next_id;
          next_id++;
          packet.q = q;
          packet.slot = staging_next;
          packet.pushed = 0;
          packet.ready = cycle + $urandom_range(4 * packet.cells, 1);
          staging_used += packet.cells;
          staging_next = (staging_next + packet.cells) % 256;
          packet_cells[packet.id] = packet.cells;
          generated.push_back(packet);
        end
      end
    end

    // commit in arrival order
    commit_valid = 1'b0;
    if (generated.size() > 0 && generated[0].ready <= cycle) begin
      commit_valid = 1'b1;
      commit_queue = 6'(generated[0].q);
      commit_slot = 8'(generated[0].slot);
      commit_cells = 6'(generated[0].cells);
      if (commit_ready) begin
        packet = generated.pop_front();
        packet.start = tail_model[packet.q];
        tail_model[packet.q] = (tail_model[packet.q] + packet.cells) & POINTER_MASK;
        walking.push_back(packet);
        load_pending = 1'b1;
        load_queue = packet.q;
        load_cells = packet.cells;
      end
    end

    // the walker loads the VOQ in the next cycle without a release
    if (load_pending && !releasing) begin
      tail_port[load_queue] = (tail_port[load_queue] + load_cells) & POINTER_MASK;
      load_pending = 1'b0;
    end

    // retire in commit order once written
    retire_valid = 1'b0;
    if (written.size() > 0 && written[0].retire_at <= cycle) begin
      retire_t record;
      packet = written.pop_front();
      retire_valid = 1'b1;
      retire_queue = 6'(packet.q);
      retire_cells = 6'(packet.cells);
      readable_model[packet.q] = (readable_model[packet.q] + packet.cells) & POINTER_MASK;
      record.when = cycle;
      record.q = packet.q;
      record.cells = packet.cells;
      retire_history.push_back(record);
      staging_used -= packet.cells;
    end
    while (retire_history.size() > 0 && retire_history[0].when < cycle - 16) begin
      void'(retire_history.pop_front());
    end
  endtask

  // scheduler stand-in
  task automatic drive_scheduler();
    verdict_t verdict;
    read_t    read;
    int       o;
    int       readable_cells;

    for (int b = 0; b < 8; b++) begin
      write_space[b] = random_percent() < setting_write_space;
      read_space[b] = random_percent() < setting_read_space;
    end

    // returned reads
    for (int i = returns.size() - 1; i >= 0; i--) begin
      if (returns[i].due <= cycle) begin
        if (returns[i].header) begin
          header_ready.push_back(returns[i]);
        end else begin
          o = returns[i].q % 8;
          for (int j = 0; j < reorder[o].size(); j++) begin
            if (reorder[o][j].slot == returns[i].slot && !reorder[o][j].present) begin
              reorder[o][j].present = 1'b1;
              break;
            end
          end
        end
        returns.delete(i);
      end
    end

    // one header a cycle, sometimes unusable
    header_valid = 1'b0;
    if (header_ready.size() > 0) begin
      read = header_ready.pop_front();
      o = read.q % 8;
      header_valid = 1'b1;
      header_slot = 8'(read.slot);
      header_good = 1'b1;
      header_cells = 6'(packet_cells[read.id]);
      verdict.due = cycle + 1;
      verdict.slot = read.slot;
      verdict.flush = 1'b0;
      verdict.source = read.q / 8;
      if (random_percent() < setting_corrupt) begin
        readable_cells = pointer_difference(readable_model[read.q], read.pointer);
        verdict.flush = 1'b1;
        if (random_percent() < 50 && readable_cells < 31) begin
          header_cells = 6'(readable_cells + $urandom_range(32 - readable_cells, 1));
        end else begin
          header_good = 1'b0;
          header_cells = 6'($urandom_range(63, 0));
        end
      end
      verdict_expect.push_back(verdict);
      for (int j = 0; j < reorder[o].size(); j++) begin
        if (reorder[o][j].slot == read.slot && reorder[o][j].header && !reorder[o][j].present) begin
          reorder[o][j].present = 1'b1;
          break;
        end
      end
    end
  endtask

  // reorder stand-in: drains whole packets, a discarded header alone
  task automatic drive_reorder();
    entry_t entry;
    int     o;
    bit     complete;

    release_valid = 1'b0;
    release_discard = 1'b0;

    if (drain_output < 0 && random_percent() < setting_drain) begin
      for (int step = 1; step <= 8; step++) begin
        o = (drain_last + step) % 8;
        if (reorder[o].size() > 0 && reorder[o][0].header && reorder[o][0].verdict) begin
          if (!reorder[o][0].keep) begin
            entry = reorder[o].pop_front();
            release_valid = 1'b1;
            release_queue = 6'(entry.q);
            release_discard = 1'b1;
            released_model[entry.q] = (released_model[entry.q] + 1 + entry.flushed) & POINTER_MASK;
            released_port[entry.q] = released_model[entry.q];
            pending_model[entry.q] = 1'b0;
            pending_clear_at[entry.q] = cycle + 4;
            release_times[o].push_back(cycle);
            credit_events.push_back('{due: cycle + 2, index: o});
            count_discards++;
            drain_last = o;
            break;
          end
          complete = reorder[o].size() >= reorder[o][0].cells;
          for (int i = 0; complete && i < reorder[o][0].cells; i++) begin
            complete = reorder[o][i].present;
          end
          if (complete) begin
            drain_output = o;
            drain_left = reorder[o][0].cells;
            drain_last = o;
            count_packets_out++;
            break;
          end
        end
      end
    end

    if (drain_output >= 0 && !release_valid && random_percent() < setting_egress) begin
      o = drain_output;
      entry = reorder[o].pop_front();
      release_valid = 1'b1;
      release_queue = 6'(entry.q);
      released_model[entry.q] = (released_model[entry.q] + 1) & POINTER_MASK;
      released_port[entry.q] = released_model[entry.q];
      release_times[o].push_back(cycle);
      pulse_due[o].push_back(cycle + $urandom_range(setting_credit_delay, 1));
      drain_left--;
      if (drain_left == 0) begin
        drain_output = -1;
      end
    end
  endtask

  // switching core stand-in
  task automatic drive_credits();
    for (int o = 0; o < 8; o++) begin
      credit[o] = 1'b0;
      if (pulse_due[o].size() > 0 && pulse_due[o][0] <= cycle) begin
        void'(pulse_due[o].pop_front());
        credit[o] = 1'b1;
        credit_events.push_back('{due: cycle + 2, index: o});
      end
    end
  endtask

  // one cycle: check the outputs, then drive the inputs
  task automatic step(bit generate_more);
    @(negedge clock);
    cycle++;
    observe_write();
    observe_read();
    observe_verdict();
    observe_counts();
    drive_reorder();
    drive_ingress(generate_more, release_valid);
    drive_scheduler();
    drive_credits();
    for (int q = 0; q < 64; q++) begin
      occupancy_history[cycle % 8][q] = pointer_difference(tail_port[q], released_port[q]);
    end
    if (cycle % 20000 == 0) begin
      $display("cycle %0d, %s: %0d writes, %0d reads, %0d headers, %0d flushes, %0d drops", cycle, phase_name, count_writes, count_reads, count_headers, count_flushes, count_drops);
    end
  endtask

  function automatic bit drained();
    bit result;
    result = generated.size() == 0 && walking.size() == 0 && written.size() == 0;
    result = result && returns.size() == 0 && header_ready.size() == 0 && drain_output < 0;
    for (int o = 0; o < 8; o++) begin
      result = result && reorder[o].size() == 0 && pulse_due[o].size() == 0;
    end
    for (int q = 0; q < 64; q++) begin
      result = result && head_model[q] == tail_model[q] && released_model[q] == tail_model[q];
    end
    return result && credit_events.size() == 0;
  endfunction

  // reset, settings and start of traffic
  task automatic start_phase();
    phase_errors = 0;
    count_writes = 0;
    count_reads = 0;
    count_headers = 0;
    count_flushes = 0;
    count_drops = 0;
    count_discards = 0;
    count_packets_out = 0;
    count_room_low = 0;
    checking = 1'b0;

    @(negedge clock);
    reset_n = 1'b0;
    enable = 1'b0;
    idle_inputs();
    queue_limit = 19'(setting_limit);
    for (int o = 0; o < 8; o++) begin
      credit_init[10*o +: 10] = 10'(setting_credit[o]);
    end
    clear_models();
    repeat (3) @(negedge clock);

    // outputs held in reset
    if (write_push_valid || read_push_valid || header_verdict_valid || header_flush_event) begin
      fail("push or verdict during reset");
    end
    for (int o = 0; o < 8; o++) begin
      if (credit_count[11*o +: 11] != 11'd32) begin
        fail($sformatf("output %0d credits %0d in reset", o, credit_count[11*o +: 11]));
      end
    end
    reset_n = 1'b1;

    // counts load while traffic is off
    repeat (3) step(1'b0);
    for (int o = 0; o < 8; o++) begin
      if (credit_count[11*o +: 11] != 11'(setting_credit[o])) begin
        fail($sformatf("output %0d credits %0d before enable, expected %0d", o, credit_count[11*o +: 11], setting_credit[o]));
      end
    end
    enable = 1'b1;
    checking = 1'b1;
    limit_since = cycle;
  endtask

  // one phase of traffic, drained or cut by a reset
  task automatic run_phase(bit cut_by_reset);
    int limit;

    $display("phase %s: %0d packets, credits %0d to %0d, limit %0d", phase_name, setting_packets, setting_credit[0], setting_credit[7], setting_limit);
    start_phase();
    while (next_id < setting_packets) begin
      step(1'b1);
      if (cut_by_reset && next_id >= setting_packets / 2 && count_reads > 0) begin
        break;
      end
    end

    if (cut_by_reset) begin
      repeat ($urandom_range(20, 1)) step(1'b0);
      $display("phase %s: reset in mid-traffic at cycle %0d", phase_name, cycle);
    end else begin
      limit = cycle + 200000;
      while (!drained() && cycle < limit) begin
        step(1'b0);
      end
      repeat (40) step(1'b0);
      if (!drained()) begin
        fail($sformatf("traffic did not drain: %0d generated, %0d walking, %0d written, %0d returns, %0d headers, drain %0d",
                       generated.size(), walking.size(), written.size(), returns.size(), header_ready.size(), drain_output));
        for (int o = 0; o < 8; o++) begin
          if (reorder[o].size() > 0) begin
            $display("output %0d: %0d reorder entries, front VOQ %0d header %0d present %0d verdict %0d cells %0d, state %0d",
                     o, reorder[o].size(), reorder[o][0].q, reorder[o][0].header, reorder[o][0].present, reorder[o][0].verdict, reorder[o][0].cells, output_state[o]);
          end
        end
      end

      // everything released and every credit back
      for (int q = 0; q < 64; q++) begin
        if (head_model[q] != readable_model[q] || readable_model[q] != tail_model[q] || released_model[q] != tail_model[q]) begin
          fail($sformatf("VOQ %0d not drained", q));
        end
      end
      if (queue_room != 64'hFFFF_FFFF_FFFF_FFFF) begin
        fail($sformatf("queue room %h after drain", queue_room));
      end
      for (int o = 0; o < 8; o++) begin
        if (credit_count[11*o +: 11] != 11'(setting_credit[o])) begin
          fail($sformatf("output %0d ends with %0d credits, expected %0d", o, credit_count[11*o +: 11], setting_credit[o]));
        end
      end

      // a limit of 288 leaves room only at an occupancy of exactly 0
      setting_limit = 288;
      queue_limit = 19'd288;
      limit_since = cycle;
      repeat (5) step(1'b0);
      if (queue_room != 64'hFFFF_FFFF_FFFF_FFFF) begin
        fail($sformatf("queue room %h at a limit of 288 after drain", queue_room));
      end
    end

    $display("phase %s: %0d writes, %0d reads, %0d headers, %0d packets out, %0d flushes, %0d discards, %0d drops, %0d room-low VOQ cycles, %0d errors",
             phase_name, count_writes, count_reads, count_headers, count_packets_out, count_flushes, count_discards, count_drops, count_room_low, phase_errors);
    if (phase_errors == 0) begin
      phases_passed++;
    end else begin
      phases_failed++;
    end
  endtask

  // a phase named by +phase=NAME, or every phase
  function automatic bit selected(string name);
    string only;
    if (!$value$plusargs("phase=%s", only)) begin
      return 1'b1;
    end
    return only == name;
  endfunction

  // default settings of a phase
  task automatic default_settings(string name);
    phase_name = name;
    for (int o = 0; o < 8; o++) begin
      setting_credit[o] = $urandom_range(80, 32);
    end
    setting_limit = 262144;
    setting_write_space = 80;
    setting_read_space = 80;
    setting_corrupt = 0;
    setting_drain = 60;
    setting_egress = 70;
    setting_rate = 30;
    setting_packets = 1500;
    setting_outputs = 8'hFF;
    setting_sources = 8'hFF;
    setting_sizes = 0;
    setting_return_delay = 40;
    setting_credit_delay = 30;
    next_id = 0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    phases_passed = 0;
    phases_failed = 0;
    enable = 1'b0;
    queue_limit = 19'd262144;
    credit_init = '0;
    idle_inputs();

    // uniform traffic over all 64 VOQs
    default_settings("uniform");
    if (selected(phase_name)) begin
      run_phase(1'b0);
    end

    // all sources into one output, largest and smallest packets, least credits
    default_settings("one_output");
    for (int o = 0; o < 8; o++) begin
      setting_credit[o] = 32;
    end
    setting_outputs = 8'h01;
    setting_sizes = 1;
    setting_rate = 20;
    if (selected(phase_name)) begin
      run_phase(1'b0);
    end

    // unusable headers
    default_settings("headers");
    setting_corrupt = 15;
    setting_outputs = 8'h0F;
    if (selected(phase_name)) begin
      run_phase(1'b0);
    end

    // small queue limit with a slow egress
    default_settings("limit");
    setting_limit = 320;
    setting_outputs = 8'h03;
    setting_sources = 8'h03;
    setting_drain = 5;
    setting_egress = 30;
    setting_rate = 60;
    setting_packets = 800;
    if (selected(phase_name)) begin
      run_phase(1'b0);
    end

    // small queue limit with unusable headers
    default_settings("limit_flush");
    setting_limit = 320;
    setting_outputs = 8'h03;
    setting_sources = 8'h03;
    setting_corrupt = 10;
    setting_drain = 5;
    setting_egress = 30;
    setting_rate = 60;
    setting_packets = 800;
    if (selected(phase_name)) begin
      run_phase(1'b0);
    end

    // little scheduler space, small packets, bank meetings
    default_settings("bank_pressure");
    setting_write_space = 25;
    setting_read_space = 25;
    setting_sizes = 2;
    setting_rate = 50;
    setting_corrupt = 5;
    if (selected(phase_name)) begin
      run_phase(1'b0);
    end

    // reset in mid-traffic, then traffic again
    default_settings("reset");
    setting_corrupt = 5;
    if (selected(phase_name)) begin
      run_phase(1'b1);
    end
    default_settings("after_reset");
    setting_corrupt = 5;
    setting_packets = 600;
    if (selected(phase_name)) begin
      run_phase(1'b0);
    end

    $display("pbc_queue_tb: %0d cycles, %0d errors", cycle, errors);
    $display("%0d passed, %0d failed", phases_passed, phases_failed);
    if (errors != 0) begin
      $fatal(1, "pbc_queue_tb failed");
    end
    $finish;
  end

endmodule
