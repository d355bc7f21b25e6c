// Reorder buffer unit testbench
`timescale 1ns / 1ps

module pbc_reorder_tb;

  // clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #4 clock = ~clock;

  // design under test
  logic         reorder_write;
  logic [8:0]   reorder_write_address;
  logic [255:0] reorder_write_data;
  logic         cell_arrived_valid;
  logic [7:0]   cell_arrived_slot;
  logic         cell_arrived_error;
  logic         header_valid;
  logic [7:0]   header_slot;
  logic [10:0]  header_bytes;
  logic [5:0]   header_cells;
  logic [2:0]   header_source;
  logic         header_verdict_valid;
  logic [7:0]   header_verdict_slot;
  logic         header_verdict_flush;
  logic [2:0]   header_verdict_source;
  logic         release_valid;
  logic [5:0]   release_queue;
  logic         release_discard;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [2:0]   m_axis_tid;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tuser;

  pbc_reorder dut (.*);

  // packets and cells of the model
  typedef struct {
    int          id;
    int          output_port;
    int          source;
    int          bytes;
    int          cells;
    logic        flush;
    logic        error;
    int          order;
  } packet_t;

  typedef struct {
    int   packet;
    int   index;
    int   slot;
    logic error;
    int   ready_cycle;
  } cell_t;

  typedef struct {
    int   queue;
    logic discard;
  } release_t;

  packet_t  packets [$];
  cell_t    pool [$];
  release_t expected_release [8][$];
  int       expected_packets [8][$];

  // per output requester: free slots, next slot, body cells still to request
  int       free_slots [8];
  int       next_slot [8];
  int       body_left [8];
  int       body_packet [8];
  int       body_ready [8];
  logic     header_wait [8];
  int       packets_left;
  int       allocation_order;

  int cycle;
  int errors;
  int delivered;
  int discarded;
  int overtakes;
  int bubbles;
  int stall_cycles;
  int tuser_packets;
  int load_percent;
  int ready_percent;
  int flush_percent;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] FAIL %s", cycle, message);
    end
  endtask

  function automatic logic [7:0] packet_byte(int id, int index);
    return 8'(id * 37 + index * 11 + (index >> 5));
  endfunction

  // bytes 32w .. 32w + 31 of a cell, as the read path writes them
  function automatic logic [255:0] cell_word(packet_t packet, int index, int word);
    logic [255:0] data;
    for (int k = 0; k < 32; k++) begin
      int position;
      position = 64 * index + 32 * word + k - 16;
      if (position < 0) begin
        data[8*k +: 8] = 8'($urandom);
      end else begin
        data[8*k +: 8] = packet_byte(packet.id, position);
      end
    end
    return data;
  endfunction

  // slot allocation in circular order per output
  function automatic int take_slot(int o, int packet, logic header);
    int slot;
    slot = 32 * o + next_slot[o];
    next_slot[o] = (next_slot[o] + 1) % 32;
    free_slots[o]--;
    expected_release[o].push_back('{queue: 8 * packets[packet].source + o,
                                    discard: header && packets[packet].flush});
    return slot;
  endfunction

  task automatic new_packet(int o);
    packet_t packet;
    int      slot;
    packet.id = packets.size();
    packet.output_port = o;
    packet.source = $urandom_range(7);
    case ($urandom_range(9))
      0, 1, 2: packet.bytes = $urandom_range(48, 1);
      3, 4, 5: packet.bytes = $urandom_range(300, 49);
      6, 7: packet.bytes = $urandom_range(2032, 301);
      default: begin
        case ($urandom_range(7))
          0: packet.bytes = 16;
          1: packet.bytes = 17;
          2: packet.bytes = 48;
          3: packet.bytes = 49;
          4: packet.bytes = 64;
          5: packet.bytes = 2032;
          6: packet.bytes = 2017;
          default: packet.bytes = 1;
        endcase
      end
    endcase
    packet.cells = (packet.bytes + 79) / 64;
    packet.flush = $urandom_range(99) < flush_percent;
    packet.error = 1'b0;
    packet.order = allocation_order++;
    packets.push_back(packet);
    slot = take_slot(o, packet.id, 1'b1);
    pool.push_back('{packet: packet.id, index: 0, slot: slot, error: $urandom_range(24) == 0,
                     ready_cycle: 0});
    header_wait[o] = 1'b1;
    packets_left--;
  endtask

  // requester per output
  task automatic allocate(int now);
    for (int o = 0; o < 8; o++) begin
      if (free_slots[o] > 0) begin
        if (body_left[o] > 0) begin
          int index;
          int slot;
          index = packets[body_packet[o]].cells - body_left[o];
          slot = take_slot(o, body_packet[o], 1'b0);
          pool.push_back('{packet: body_packet[o], index: index, slot: slot,
                           error: $urandom_range(24) == 0, ready_cycle: body_ready[o]});
          body_left[o]--;
        end else if (!header_wait[o] && packets_left > 0 && $urandom_range(3) == 0) begin
          new_packet(o);
        end
      end
    end
  endtask

  // read path model: one cell at a time, its words in order, header events after word 0
  typedef struct {
    int           cycle;
    logic [8:0]   address;
    logic [255:0] data;
    logic         arrived;
    logic         error;
  } write_event_t;

  typedef struct {
    int          cycle;
    logic [7:0]  slot;
    logic [10:0] bytes;
    logic [5:0]  cells;
    logic [2:0]  source;
    logic        flush;
    logic [2:0]  verdict_source;
  } header_event_t;

  write_event_t  writes [$];
  header_event_t headers [$];
  header_event_t verdicts [$];
  int            next_cell_cycle;

  task automatic send_cell(int now);
    int           pick;
    int           candidates [$];
    cell_t        entry;
    packet_t      packet;
    int           gap;
    int           first;

    for (int n = 0; n < pool.size(); n++) begin
      if (pool[n].ready_cycle <= now) begin
        candidates.push_back(n);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    pick = candidates[$urandom_range(candidates.size() - 1)];
    entry = pool[pick];
    pool.delete(pick);
    packet = packets[entry.packet];
    if (entry.index > 0 || !packet.flush) begin
      packets[entry.packet].error |= entry.error;
    end

    first = now + 1;
    gap = $urandom_range(4) == 0 ? $urandom_range(2) : 0;
    writes.push_back('{cycle: first, address: {8'(entry.slot), 1'b0},
                       data: cell_word(packet, entry.index, 0), arrived: 1'b0, error: 1'b0});
    writes.push_back('{cycle: first + 1 + gap, address: {8'(entry.slot), 1'b1},
                       data: cell_word(packet, entry.index, 1), arrived: 1'b1, error: entry.error});
    next_cell_cycle = first + 2 + gap;

    // header decode and verdict
    // A flushed header carries a length and source that the block must not trust.
    if (entry.index == 0) begin
      header_event_t event_header;
      event_header.cycle = first + 1;
      event_header.slot = 8'(entry.slot);
      event_header.bytes = packet.flush ? 11'($urandom) : 11'(packet.bytes);
      event_header.cells = packet.flush ? 6'($urandom) : 6'(packet.cells);
      event_header.source = packet.flush ? 3'($urandom) : 3'(packet.source);
      event_header.flush = packet.flush;
      event_header.verdict_source = 3'(packet.source);
      headers.push_back(event_header);
      event_header.cycle = first + 2;
      verdicts.push_back(event_header);
      header_wait[packet.output_port] = 1'b0;
      if (packet.flush) begin
        discarded++;
      end else begin
        expected_packets[packet.output_port].push_back(packet.id);
        body_left[packet.output_port] = packet.cells - 1;
        body_packet[packet.output_port] = packet.id;
        body_ready[packet.output_port] = first + 3 + $urandom_range(8);
      end
    end
  endtask

  // drive the inputs of the next cycle
  always @(posedge clock) begin
    if (!reset_n) begin
      reorder_write <= 1'b0;
      cell_arrived_valid <= 1'b0;
      header_valid <= 1'b0;
      header_verdict_valid <= 1'b0;
    end else begin
      allocate(cycle + 1);
      if (cycle + 2 >= next_cell_cycle && $urandom_range(99) < load_percent) begin
        send_cell(cycle + 1);
      end

      reorder_write <= 1'b0;
      cell_arrived_valid <= 1'b0;
      reorder_write_address <= 9'($urandom);
      reorder_write_data <= {8{$urandom}};
      if (writes.size() > 0 && writes[0].cycle == cycle + 1) begin
        write_event_t event_write;
        event_write = writes.pop_front();
        reorder_write <= 1'b1;
        reorder_write_address <= event_write.address;
        reorder_write_data <= event_write.data;
        cell_arrived_valid <= event_write.arrived;
        cell_arrived_slot <= event_write.address[8:1];
        cell_arrived_error <= event_write.error;
      end

      header_valid <= 1'b0;
      if (headers.size() > 0 && headers[0].cycle == cycle + 1) begin
        header_event_t event_header;
        event_header = headers.pop_front();
        header_valid <= 1'b1;
        header_slot <= event_header.slot;
        header_bytes <= event_header.bytes;
        header_cells <= event_header.cells;
        header_source <= event_header.source;
      end

      header_verdict_valid <= 1'b0;
      if (verdicts.size() > 0 && verdicts[0].cycle == cycle + 1) begin
        header_event_t event_verdict;
        event_verdict = verdicts.pop_front();
        header_verdict_valid <= 1'b1;
        header_verdict_slot <= event_verdict.slot;
        header_verdict_flush <= event_verdict.flush;
        header_verdict_source <= event_verdict.verdict_source;
      end

      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // releases in slot order per output
  always @(posedge clock) begin
    if (reset_n && release_valid) begin
      int       o;
      release_t expected;
      o = int'(release_queue) % 8;
      if (expected_release[o].size() == 0) begin
        fail($sformatf("unexpected release of queue %0d", release_queue));
      end else begin
        expected = expected_release[o].pop_front();
        if (int'(release_queue) != expected.queue || release_discard !== expected.discard) begin
          fail($sformatf("release queue %0d discard %b, expected %0d %b", release_queue,
                         release_discard, expected.queue, expected.discard));
        end
      end
      free_slots[o]++;
    end
  end

  // egress stream: whole packets, byte exact
  logic         in_packet;
  int           current;
  int           beat;
  logic         held_valid;
  logic [127:0] held_data;
  logic [15:0]  held_keep;
  logic [8:0]   held_side;
  int           last_order [8];

  always @(posedge clock) begin
    if (!reset_n) begin
      in_packet = 1'b0;
      held_valid = 1'b0;
    end else begin
      // held until taken
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tkeep !== held_keep
                         || {m_axis_tlast, m_axis_tid, m_axis_tdest, m_axis_tuser} !== held_side[7:0])) begin
        fail("stream beat changed before tready");
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_side = {1'b0, m_axis_tlast, m_axis_tid, m_axis_tdest, m_axis_tuser};
      stall_cycles += held_valid;

      if (in_packet && !m_axis_tvalid) begin
        bubbles++;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        packet_t    packet;
        int         beats;
        logic [15:0] keep;
        if (!in_packet) begin
          int o;
          o = int'(m_axis_tdest);
          if (expected_packets[o].size() == 0) begin
            fail($sformatf("packet on output %0d that was not expected", o));
            current = -1;
          end else begin
            current = expected_packets[o].pop_front();
            for (int other = 0; other < 8; other++) begin
              if (other != o && expected_packets[other].size() > 0
                  && packets[expected_packets[other][0]].order < packets[current].order) begin
                overtakes++;
                break;
              end
            end
          end
          in_packet = 1'b1;
          beat = 0;
        end
        if (current >= 0) begin
          packet = packets[current];
          beats = (packet.bytes + 15) / 16;
          keep = beat == beats - 1 && packet.bytes % 16 != 0 ? 16'((1 << (packet.bytes % 16)) - 1) : 16'hFFFF;
          if (int'(m_axis_tdest) != packet.output_port || int'(m_axis_tid) != packet.source) begin
            fail($sformatf("packet %0d beat %0d tid %0d tdest %0d, expected %0d %0d", current, beat,
                           m_axis_tid, m_axis_tdest, packet.source, packet.output_port));
          end
          if (m_axis_tkeep !== keep || m_axis_tlast !== (beat == beats - 1)) begin
            fail($sformatf("packet %0d (%0d bytes) beat %0d tkeep %h tlast %b", current, packet.bytes,
                           beat, m_axis_tkeep, m_axis_tlast));
          end
          for (int k = 0; k < 16; k++) begin
            if (keep[k] && m_axis_tdata[8*k +: 8] !== packet_byte(packet.id, 16 * beat + k)) begin
              fail($sformatf("packet %0d beat %0d byte %0d is %h, expected %h", current, beat, k,
                             m_axis_tdata[8*k +: 8], packet_byte(packet.id, 16 * beat + k)));
              break;
            end
          end
          if (m_axis_tuser !== (m_axis_tlast && packet.error)) begin
            fail($sformatf("packet %0d beat %0d tuser %b, error %b", current, beat, m_axis_tuser,
                           packet.error));
          end
        end
        beat++;
        if (m_axis_tlast) begin
          in_packet = 1'b0;
          delivered++;
          if (current >= 0 && packets[current].error) begin
            tuser_packets++;
          end
        end
      end
    end
  end

  // cycle count
  always @(posedge clock) begin
    cycle <= reset_n ? cycle + 1 : 0;
  end

  // one phase: reset, traffic, drain, totals
  task automatic run_phase(string name, int count, int load, int ready, int flush);
    int limit;
    int bubbles_before;
    load_percent = load;
    ready_percent = ready;
    flush_percent = flush;
    reset_n = 1'b0;
    m_axis_tready = 1'b0;
    packets.delete();
    pool.delete();
    writes.delete();
    headers.delete();
    verdicts.delete();
    for (int o = 0; o < 8; o++) begin
      free_slots[o] = 32;
      next_slot[o] = 0;
      body_left[o] = 0;
      header_wait[o] = 1'b0;
      expected_release[o].delete();
      expected_packets[o].delete();
    end
    packets_left = count;
    allocation_order = 0;
    next_cell_cycle = 0;
    delivered = 0;
    discarded = 0;
    bubbles_before = bubbles;
    repeat (3) @(posedge clock);
    reset_n <= 1'b1;

    // wait for every packet and release
    limit = 0;
    forever begin
      logic idle;
      @(posedge clock);
      limit++;
      idle = packets_left == 0 && pool.size() == 0 && writes.size() == 0 && !in_packet;
      for (int o = 0; o < 8; o++) begin
        idle &= body_left[o] == 0 && !header_wait[o] && expected_release[o].size() == 0
             && expected_packets[o].size() == 0;
      end
      if (idle || limit > 200000) begin
        break;
      end
    end
    if (limit > 200000) begin
      fail("phase did not finish");
      for (int o = 0; o < 8; o++) begin
        $display("  output %0d: %0d packets and %0d releases waiting, %0d free slots", o,
                 expected_packets[o].size(), expected_release[o].size(), free_slots[o]);
      end
    end
    $display("phase %s: %0d packets, %0d delivered, %0d flushed, %0d cycles, %0d mid-packet bubbles; totals %0d stall cycles, %0d overtakes, %0d tuser, %0d errors",
             name, count, delivered, discarded, limit, bubbles - bubbles_before, stall_cycles,
             overtakes, tuser_packets, errors);
  endtask

  initial begin
    int seed;
    int flowing_bubbles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("pbc_reorder_tb seed %0d", seed);
    errors = 0;
    bubbles = 0;
    overtakes = 0;
    stall_cycles = 0;
    tuser_packets = 0;
    run_phase("tready always 1", 300, 100, 100, 0);
    flowing_bubbles = bubbles;
    run_phase("random tready", 400, 100, 60, 10);
    run_phase("long stalls", 300, 80, 15, 10);
    run_phase("light load", 200, 20, 90, 20);
    run_phase("heavy flush", 200, 100, 100, 50);
    if (flowing_bubbles != 0) begin
      fail($sformatf("%0d bubbles inside packets with tready held at 1", flowing_bubbles));
    end
    if (errors == 0 && overtakes > 0 && tuser_packets > 0 && stall_cycles > 0) begin
      $display("PASS pbc_reorder_tb");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL pbc_reorder_tb: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
