// Packet buffer reference model
package pbc_reference_pkg;

  // ports, queues and cells
  localparam int PORTS = 8;
  localparam int QUEUES = 64;
  localparam int HEADER_BYTES = 16;
  localparam int CELL_BYTES = 64;
  localparam int BEAT_BYTES = 16;
  localparam int DRAM_BEAT_BYTES = 8;
  localparam int MAX_PACKET_BYTES = 2032;
  localparam int MAX_PACKET_CELLS = 32;
  localparam int STAGING_MARGIN = 288;
  localparam int QUEUE_CELLS = 262144;
  localparam int OUTPUT_SLOTS = 32;

  // register reset values
  localparam int QUEUE_LIMIT_RESET = 262144;
  localparam int CREDIT_INIT_RESET = 32;

  typedef enum int {
    VERDICT_ADMIT,
    VERDICT_DROP_FULL,
    VERDICT_DROP_OVERSIZE
  } verdict_e;

  // Each stimulus process draws from a stream of its own, so that every simulator gives the same numbers.
  localparam int STREAM_TEST = 0;
  localparam int STREAM_TRAFFIC = 1;
  localparam int STREAM_GAP = 2;
  localparam int STREAM_SINK = 3;
  localparam int STREAM_DATA = 4;
  int unsigned random_state[5] = '{32'h2545_f491, 32'h9e37_79b9, 32'h85eb_ca6b, 32'hc2b2_ae35, 32'h27d4_eb2f};
  int unsigned random_base = 32'h1234_5679;

  function automatic int unsigned xorshift(int unsigned value);
    int unsigned next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic void random_seed(int unsigned seed);
    random_base = xorshift(seed ^ 32'h6a09_e667) | 32'd1;
    for (int i = 0; i < 5; i++) begin
      random_state[i] = xorshift(random_base + 32'(i) * 32'h9e37_79b9) | 32'd1;
    end
  endfunction

  function automatic int unsigned random_word(int stream = STREAM_TEST);
    random_state[stream] = xorshift(random_state[stream]);
    return random_state[stream];
  endfunction

  // uniform in [low, high]
  function automatic int random_range(int high, int low = 0, int stream = STREAM_TEST);
    if (high < low) begin
      return low;
    end
    return low + int'(random_word(stream) % (32'(high - low) + 32'd1));
  endfunction

  function automatic int packet_cells(int bytes);
    return (bytes + HEADER_BYTES + CELL_BYTES - 1) / CELL_BYTES;
  endfunction

  function automatic int packet_beats(int bytes);
    return (bytes + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic int queue_of(int source, int destination);
    return 8 * source + destination;
  endfunction

  // DRAM place of a VOQ cell slot
  function automatic int slot_bank(longint slot);
    return int'(slot % 8);
  endfunction

  function automatic logic [20:0] slot_bank_address(int queue, longint slot);
    logic [17:0] wrapped;
    wrapped = 18'(slot % QUEUE_CELLS);
    return {6'(queue), wrapped[17:3]};
  endfunction

  function automatic int slot_row(int queue, longint slot);
    logic [20:0] address;
    address = slot_bank_address(queue, slot);
    return int'(address[20:7]);
  endfunction

  function automatic int slot_column(int queue, longint slot);
    logic [20:0] address;
    address = slot_bank_address(queue, slot);
    return int'(address[6:0]) * 8;
  endfunction

  // packet as offered at the ingress
  class pbc_packet;
    int serial;
    int source;
    int destination;
    int bytes;
    byte unsigned data[];
    verdict_e verdict;
    bit uncorrectable;
    bit skip_byte[];
    longint first_slot;
    longint first_beat_cycle;
    longint accepted_cycle;

    function new(int serial, int source, int destination, int bytes);
      this.serial = serial;
      this.source = source;
      this.destination = destination;
      this.bytes = bytes;
      data = new[bytes];
      skip_byte = new[bytes];
      random_state[STREAM_DATA] = xorshift(random_base ^ (32'(serial) * 32'h9e37_79b9)) | 32'd1;
      for (int i = 0; i < bytes; i++) begin
        data[i] = 8'(random_word(STREAM_DATA));
        skip_byte[i] = 1'b0;
      end

      // tag the first bytes with the serial so that a stray packet can be named
      for (int i = 0; i < 3 && i < bytes; i++) begin
        data[i] = 8'(serial >> (8 * i));
      end
      verdict = VERDICT_ADMIT;
      uncorrectable = 1'b0;
      first_slot = -1;
      first_beat_cycle = -1;
      accepted_cycle = -1;
    endfunction

    function int queue();
      return queue_of(source, destination);
    endfunction

    function int cells();
      return packet_cells(bytes);
    endfunction

    function int beats();
      return packet_beats(bytes);
    endfunction

    function logic [127:0] beat_data(int index);
      logic [127:0] word;
      word = '0;
      for (int j = 0; j < BEAT_BYTES; j++) begin
        if (BEAT_BYTES * index + j < bytes) begin
          word[8*j +: 8] = data[BEAT_BYTES * index + j];
        end
      end
      return word;
    endfunction

    // valid bytes of a beat, contiguous from byte 0
    function logic [15:0] beat_keep(int index);
      int valid;
      valid = bytes - BEAT_BYTES * index;
      if (valid >= BEAT_BYTES) begin
        return 16'hFFFF;
      end
      return 16'((32'd1 << valid) - 1);
    endfunction

    // slot, bank, row and column of cell i
    function longint cell_slot(int cell_index);
      return first_slot + cell_index;
    endfunction

    // packet bytes held by DRAM beat b of cell c, as [first, last]; first > last if none
    function void beat_bytes(int cell_index, int beat, output int first, output int last);
      first = CELL_BYTES * cell_index + DRAM_BEAT_BYTES * beat - HEADER_BYTES;
      last = first + DRAM_BEAT_BYTES - 1;
      if (first < 0) begin
        first = 0;
      end
      if (last > bytes - 1) begin
        last = bytes - 1;
      end
    endfunction

    // uncorrectable data beat: its bytes are undefined and tuser is expected
    function void mark_uncorrectable(int cell_index, int beat);
      int first;
      int last;
      beat_bytes(cell_index, beat, first, last);
      for (int i = first; i <= last; i++) begin
        skip_byte[i] = 1'b1;
      end
      if (first <= last) begin
        uncorrectable = 1'b1;
      end
    endfunction

    function string name();
      return $sformatf("packet %0d (source %0d, output %0d, %0d bytes, %0d cells)",
                       serial, source, destination, bytes, cells());
    endfunction
  endclass

  // packet as seen at the egress
  class pbc_egress_packet;
    logic [127:0] data[$];
    logic [15:0] keep[$];
    logic [2:0] id[$];
    logic [2:0] dest[$];
    logic user[$];
    longint first_cycle;
    longint last_cycle;

    function void clear();
      data.delete();
      keep.delete();
      id.delete();
      dest.delete();
      user.delete();
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function new();
      clear();
    endfunction

    function int beats();
      return data.size();
    endfunction
  endclass

  // predicted state of the block
  class pbc_reference;

    // settings mirrored from the registers
    int queue_limit;
    int credit_init[PORTS];

    // VOQ state
    pbc_packet expected[QUEUES][$];
    int occupancy[QUEUES];
    longint tail[QUEUES];
    longint last_change_cycle[QUEUES];
    longint recent_cycle[QUEUES][$];
    int recent_change[QUEUES][$];

    // totals since the last core reset
    int offered;
    int admitted;
    int drop_full;
    int drop_oversize;
    int delivered;
    int flushed_packets;
    int flush_events;
    longint admitted_cells;
    longint delivered_cells;
    longint flushed_cells;
    longint output_cells[PORTS];
    longint credits_returned[PORTS];
    int uncorrectable_packets;

    // round robin bound
    bit fairness_check;
    int fairness_margin;
    int served[PORTS][PORTS][PORTS];
    int fairness_checked;
    int fairness_worst;

    // admission is judged only when the occupancy has settled
    int admission_settle;

    string failures[$];

    function new();
      fairness_check = 1'b1;
      fairness_margin = 4000;
      admission_settle = 400;
      core_reset();
    endfunction

    // core reset: registers to reset values, every queue void
    function void core_reset();
      queue_limit = QUEUE_LIMIT_RESET;
      for (int o = 0; o < PORTS; o++) begin
        credit_init[o] = CREDIT_INIT_RESET;
        output_cells[o] = 0;
        credits_returned[o] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        expected[q].delete();
        occupancy[q] = 0;
        tail[q] = 0;
        last_change_cycle[q] = -1000000;
        recent_cycle[q].delete();
        recent_change[q].delete();
      end
      for (int o = 0; o < PORTS; o++) begin
        for (int s = 0; s < PORTS; s++) begin
          for (int x = 0; x < PORTS; x++) begin
            served[o][s][x] = 0;
          end
        end
      end
      offered = 0;
      admitted = 0;
      drop_full = 0;
      drop_oversize = 0;
      delivered = 0;
      flushed_packets = 0;
      flush_events = 0;
      admitted_cells = 0;
      delivered_cells = 0;
      flushed_cells = 0;
      uncorrectable_packets = 0;
      fairness_checked = 0;
      fairness_worst = 0;
    endfunction

    function void fail(string message);
      failures.push_back(message);
    endfunction

    // verdict at the packet's first beat
    function verdict_e classify(pbc_packet packet, longint cycle);
      int q;
      int threshold;
      int low;
      int high;
      q = packet.queue();
      offered++;
      packet.first_beat_cycle = cycle;
      if (packet.bytes > MAX_PACKET_BYTES) begin
        packet.verdict = VERDICT_DROP_OVERSIZE;
        drop_oversize++;
        return packet.verdict;
      end
      threshold = queue_limit - STAGING_MARGIN;

      // the block may not have counted the latest changes yet
      while (recent_cycle[q].size() > 0 && cycle - recent_cycle[q][0] >= admission_settle) begin
        void'(recent_cycle[q].pop_front());
        void'(recent_change[q].pop_front());
      end
      low = occupancy[q];
      high = occupancy[q];
      foreach (recent_change[q][i]) begin
        if (recent_change[q][i] > 0) begin
          low -= recent_change[q][i];
        end else begin
          high -= recent_change[q][i];
        end
      end
      if ((low > threshold) != (high > threshold)) begin
        fail($sformatf("bench: admission of %s to VOQ %0d judged between %0d and %0d cells, across its limit",
                       packet.name(), q, low, high));
      end
      if (occupancy[q] > threshold) begin
        packet.verdict = VERDICT_DROP_FULL;
        drop_full++;
      end else begin
        packet.verdict = VERDICT_ADMIT;
      end
      return packet.verdict;
    endfunction

    // last beat accepted
    function void receive(pbc_packet packet, longint cycle);
      int q;
      q = packet.queue();
      packet.accepted_cycle = cycle;
      if (packet.verdict != VERDICT_ADMIT) begin
        return;
      end
      packet.first_slot = tail[q];
      tail[q] += packet.cells();
      occupancy[q] += packet.cells();
      note_change(q, cycle, packet.cells());
      expected[q].push_back(packet);
      admitted++;
      admitted_cells += packet.cells();
    endfunction

    // every readable cell of a VOQ discarded after an unusable header
    function void flush_queue(int q, longint cycle);
      flush_events++;
      while (expected[q].size() > 0) begin
        pbc_packet packet;
        packet = expected[q].pop_front();
        occupancy[q] -= packet.cells();
        note_change(q, cycle, -packet.cells());
        flushed_packets++;
        flushed_cells += packet.cells();
      end
    endfunction

    function void note_change(int q, longint cycle, int cells);
      last_change_cycle[q] = cycle;
      recent_cycle[q].push_back(cycle);
      recent_change[q].push_back(cells);
    endfunction

    function void credit_returned(int o);
      credits_returned[o]++;
    endfunction

    function int pending(int q);
      return expected[q].size();
    endfunction

    function int pending_output(int o);
      int count;
      count = 0;
      for (int s = 0; s < PORTS; s++) begin
        count += expected[queue_of(s, o)].size();
      end
      return count;
    endfunction

    function int pending_total();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++) begin
        count += expected[q].size();
      end
      return count;
    endfunction

    // cells that the switching core holds and has not returned
    function longint credits_outstanding(int o);
      return output_cells[o] - credits_returned[o];
    endfunction

    // compare one egress packet with the head of its VOQ
    function bit check_egress(pbc_egress_packet seen, output pbc_packet matched, output bit found);
      int source;
      int destination;
      int q;
      int beats;
      int bytes;
      int valid;
      bit ok;
      pbc_packet packet;

      matched = null;
      found = 1'b0;
      ok = 1'b1;
      beats = seen.beats();
      source = int'(seen.id[0]);
      destination = int'(seen.dest[0]);
      q = queue_of(source, destination);

      // framing of the beats
      for (int i = 0; i < beats; i++) begin
        if (seen.id[i] !== seen.id[0] || seen.dest[i] !== seen.dest[0]) begin
          fail($sformatf("egress beat %0d of a packet from source %0d to output %0d changes tid/tdest to %0d/%0d",
                         i, source, destination, seen.id[i], seen.dest[i]));
          ok = 1'b0;
        end
        if (i < beats - 1 && seen.keep[i] !== 16'hFFFF) begin
          fail($sformatf("egress beat %0d of a packet from source %0d to output %0d is not the last but has tkeep %h",
                         i, source, destination, seen.keep[i]));
          ok = 1'b0;
        end
      end
      valid = 0;
      while (valid < 16 && seen.keep[beats - 1][valid] === 1'b1) begin
        valid++;
      end
      if (valid == 0 || (valid < 16 && (seen.keep[beats - 1] >> valid) != 0)) begin
        fail($sformatf("egress last beat from source %0d to output %0d has tkeep %h, not contiguous from byte 0",
                       source, destination, seen.keep[beats - 1]));
        ok = 1'b0;
      end
      bytes = 16 * (beats - 1) + valid;

      // head of its VOQ
      if (expected[q].size() == 0) begin
        fail($sformatf("unexpected egress packet from source %0d to output %0d, %0d bytes (first bytes tag %0d)",
                       source, destination, bytes,
                       {8'h00, seen.data[0][23:16], seen.data[0][15:8], seen.data[0][7:0]}));
        return 1'b0;
      end
      packet = expected[q][0];
      if (!same_content(packet, seen, bytes)) begin
        int found;
        found = -1;
        for (int k = 1; k < expected[q].size(); k++) begin
          if (found < 0 && same_content(expected[q][k], seen, bytes)) begin
            found = k;
          end
        end
        if (found > 0) begin
          fail($sformatf("egress order: %s left before %0d older packets of its VOQ (first missing: %s)",
                         expected[q][found].name(), found, packet.name()));
          for (int k = 0; k < found; k++) begin
            pbc_packet lost;
            lost = expected[q].pop_front();
            occupancy[q] -= lost.cells();
          end
          packet = expected[q][0];
        end else begin
          fail($sformatf("egress packet from source %0d to output %0d (%0d bytes) does not match the expected %s%s",
                         source, destination, bytes, packet.name(), first_difference(packet, seen, bytes)));
          void'(expected[q].pop_front());
          occupancy[q] -= packet.cells();
          delivered++;
          return 1'b0;
        end
      end
      void'(expected[q].pop_front());
      matched = packet;
      found = 1'b1;
      occupancy[q] -= packet.cells();
      note_change(q, seen.last_cycle, -packet.cells());
      delivered++;
      delivered_cells += packet.cells();
      output_cells[destination] += packet.cells();

      // uncorrectable flag on the last beat
      if (seen.user[beats - 1] !== packet.uncorrectable) begin
        fail($sformatf("egress %s: tuser on the last beat is %b, expected %b",
                       packet.name(), seen.user[beats - 1], packet.uncorrectable));
        ok = 1'b0;
      end
      if (packet.uncorrectable) begin
        uncorrectable_packets++;
      end

      // credits: no cell leaves without one
      if (credits_outstanding(destination) > credit_init[destination]) begin
        fail($sformatf("output %0d delivered %0d cells with %0d credits returned and %0d initial credits",
                       destination, output_cells[destination], credits_returned[destination],
                       credit_init[destination]));
        ok = 1'b0;
      end

      // round robin bound between the VOQs of one output
      if (fairness_check) begin
        for (int s = 0; s < PORTS; s++) begin
          int waiting_queue;
          waiting_queue = queue_of(s, destination);
          if (s != source && expected[waiting_queue].size() > 0
              && expected[waiting_queue][0].accepted_cycle + fairness_margin <= seen.first_cycle) begin
            served[destination][s][source]++;
            fairness_checked++;
            if (served[destination][s][source] > fairness_worst) begin
              fairness_worst = served[destination][s][source];
            end
            if (served[destination][s][source] > 1) begin
              fail($sformatf("round robin: output %0d served source %0d %0d times while source %0d waited with %s",
                             destination, source, served[destination][s][source], s,
                             expected[waiting_queue][0].name()));
              ok = 1'b0;
            end
          end
        end
        for (int x = 0; x < PORTS; x++) begin
          served[destination][source][x] = 0;
        end
      end
      return ok;
    endfunction

    function bit same_content(pbc_packet packet, pbc_egress_packet seen, int bytes);
      if (packet.bytes != bytes || packet.beats() != seen.beats()) begin
        return 1'b0;
      end
      for (int i = 0; i < bytes; i++) begin
        if (!packet.skip_byte[i] && seen.data[i / 16][8 * (i % 16) +: 8] !== packet.data[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function string first_difference(pbc_packet packet, pbc_egress_packet seen, int bytes);
      if (packet.bytes != bytes) begin
        return $sformatf(": length %0d", bytes);
      end
      for (int i = 0; i < bytes; i++) begin
        if (!packet.skip_byte[i] && seen.data[i / 16][8 * (i % 16) +: 8] !== packet.data[i]) begin
          return $sformatf(": byte %0d is %h, expected %h", i, seen.data[i / 16][8 * (i % 16) +: 8],
                           packet.data[i]);
        end
      end
      return "";
    endfunction
  endclass

endpackage
