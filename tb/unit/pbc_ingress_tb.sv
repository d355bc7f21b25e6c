// Ingress writer unit testbench
module pbc_ingress_tb;

  localparam int KEPT = 0;
  localparam int FULL = 1;
  localparam int OVERSIZE = 2;

  // packet on the stream and its expected outcome
  class Packet;
    int length;
    int source;
    int destination;
    byte unsigned data [];
    int outcome;
    int first_slot;
    int cells;
    int written;
    int gap_percent;
    bit hole_in_keep;
    int sequence_number;
    int first_take;
    int last_take;

    function new(int length_value, int source_value, int destination_value);
      length = length_value;
      source = source_value;
      destination = destination_value;
      data = new[length_value];
      foreach (data[i]) begin
        data[i] = 8'($urandom());
      end
      cells = (length_value + 16 + 63) / 64;
      written = 0;
    endfunction
  endclass

  // a cell waiting for its DFI write
  class PendingCell;
    Packet packet;
    int index;
    int ready_cycle;
  endclass

  logic         clock;
  logic         reset_n;
  logic         init_done;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [2:0]   s_axis_tid;
  logic [2:0]   s_axis_tdest;
  logic         staging_write_low;
  logic [8:0]   staging_address_low;
  logic [127:0] staging_data_low;
  logic         staging_write_high;
  logic [8:0]   staging_address_high;
  logic [127:0] staging_data_high;
  logic         commit_valid;
  logic         commit_ready;
  logic [5:0]   commit_queue;
  logic [7:0]   commit_slot;
  logic [5:0]   commit_cells;
  logic         retire_valid;
  logic [5:0]   retire_queue;
  logic [5:0]   retire_cells;
  logic [63:0]  queue_room;
  logic         cell_written_valid;
  logic [7:0]   cell_written_slot;
  logic         drop_full_event;
  logic         drop_oversize_event;

  pbc_ingress u_dut (
    .clock(clock),
    .reset_n(reset_n),
    .init_done(init_done),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tid(s_axis_tid),
    .s_axis_tdest(s_axis_tdest),
    .staging_write_low(staging_write_low),
    .staging_address_low(staging_address_low),
    .staging_data_low(staging_data_low),
    .staging_write_high(staging_write_high),
    .staging_address_high(staging_address_high),
    .staging_data_high(staging_data_high),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_queue(commit_queue),
    .commit_slot(commit_slot),
    .commit_cells(commit_cells),
    .retire_valid(retire_valid),
    .retire_queue(retire_queue),
    .retire_cells(retire_cells),
    .queue_room(queue_room),
    .cell_written_valid(cell_written_valid),
    .cell_written_slot(cell_written_slot),
    .drop_full_event(drop_full_event),
    .drop_oversize_event(drop_oversize_event)
  );

  initial begin
    clock = 1'b0;
    forever #4 clock = ~clock;
  end

  // bench state
  int          cycle;
  int          errors;
  Packet       expected_commits [$];
  Packet       committed [$];
  PendingCell  pending [$];
  bit          slot_pending [256];
  int          next_slot;
  int          expected_full;
  int          expected_oversize;
  int          seen_full;
  int          seen_oversize;
  int          commit_count;
  int          retire_count;
  int          cells_checked;
  bit          abort_source;
  bit          require_ready;
  int          commit_ready_percent;
  int          written_percent;
  int          last_written_cycle;
  logic        init_done_delayed;

  // staging model: eight 512x32 SRAMs written through port A
  logic [31:0] sram [8][512];

  always @(posedge clock) begin
    if (staging_write_low) begin
      if (slot_pending[staging_address_low[8:1]]) begin
        $error("cycle %0d: write to SRAMs 0 to 3 of slot %0d before its cell was written", cycle, staging_address_low[8:1]);
        errors++;
      end
      for (int s = 0; s < 4; s++) begin
        sram[s][staging_address_low] <= staging_data_low[32*s +: 32];
      end
    end
    if (staging_write_high) begin
      if (slot_pending[staging_address_high[8:1]]) begin
        $error("cycle %0d: write to SRAMs 4 to 7 of slot %0d before its cell was written", cycle, staging_address_high[8:1]);
        errors++;
      end
      for (int s = 0; s < 4; s++) begin
        sram[4 + s][staging_address_high] <= staging_data_high[32*s +: 32];
      end
    end
  end

  // byte b of staging cell c: DRAM beat b/8 lies in word 2c + b/32, SRAMs 2i and 2i+1 for beat 4w+i
  function automatic byte unsigned staging_byte(int slot, int b);
    int beat;
    int word;
    int sram_index;
    beat = b / 8;
    word = 2 * slot + beat / 4;
    sram_index = 2 * (beat % 4) + (b % 8) / 4;
    return sram[sram_index][word][8 * (b % 4) +: 8];
  endfunction

  // check one cell against its packet and header
  task automatic check_cell(Packet packet, int index);
    int slot;
    logic [63:0] half;
    logic [63:0] stored;
    slot = (packet.first_slot + index) % 256;
    half = {32'd0, 8'hA5, 7'd0, 3'(packet.destination), 3'(packet.source), 11'(packet.length)};
    for (int b = 0; b < 64; b++) begin
      int position;
      position = 64 * index + b - 16;
      if (position < 0) begin
        if (staging_byte(slot, b) !== half[8 * (b % 8) +: 8]) begin
          stored = '0;
          for (int h = 0; h < 8; h++) begin
            stored[8*h +: 8] = staging_byte(slot, 8 * (b / 8) + h);
          end
          $error("cycle %0d: header half %0d of slot %0d is %h, expected %h", cycle, b / 8, slot, stored, half);
          errors++;
          break;
        end
      end else if (position < packet.length) begin
        if (staging_byte(slot, b) !== packet.data[position]) begin
          $error("cycle %0d: slot %0d byte %0d is %h, expected packet byte %0d %h", cycle, slot, b, staging_byte(slot, b), position, packet.data[position]);
          errors++;
          break;
        end
      end
    end
    cells_checked++;
  endtask

  // monitors at each rising edge
  // Slot flags change with nonblocking assignments, so the staging model checks each write
  // against the flags from before the edge.
  always @(posedge clock) begin
    cycle <= cycle + 1;
    init_done_delayed <= init_done;

    if (s_axis_tready && !init_done_delayed) begin
      $error("cycle %0d: s_axis_tready before init_done", cycle);
      errors++;
    end
    if (require_ready && !s_axis_tready) begin
      $error("cycle %0d: s_axis_tready low while staging has room", cycle);
      errors++;
    end

    if (drop_full_event) begin
      seen_full++;
    end
    if (drop_oversize_event) begin
      seen_oversize++;
    end

    // commits in arrival order into consecutive slots
    if (commit_valid && commit_ready) begin
      if (expected_commits.size() == 0) begin
        $error("cycle %0d: unexpected commit of queue %0d", cycle, commit_queue);
        errors++;
      end else begin
        Packet packet;
        packet = expected_commits.pop_front();
        if (int'(commit_queue) != 8 * packet.source + packet.destination || int'(commit_cells) != packet.cells || int'(commit_slot) != next_slot) begin
          $error("cycle %0d: commit queue %0d slot %0d cells %0d, expected %0d %0d %0d", cycle, commit_queue, commit_slot, commit_cells, 8 * packet.source + packet.destination, next_slot, packet.cells);
          errors++;
        end
        packet.first_slot = next_slot;
        next_slot = (next_slot + packet.cells) % 256;
        for (int i = 0; i < packet.cells; i++) begin
          PendingCell entry;
          entry = new();
          entry.packet = packet;
          entry.index = i;
          entry.ready_cycle = cycle + 3;
          pending.push_back(entry);
          slot_pending[(packet.first_slot + i) % 256] <= 1'b1;
        end
        committed.push_back(packet);
        commit_count++;
      end
    end

    // retirement in commit order once every entry is written
    if (retire_valid) begin
      if (committed.size() == 0) begin
        $error("cycle %0d: unexpected retire of queue %0d", cycle, retire_queue);
        errors++;
      end else begin
        Packet packet;
        packet = committed.pop_front();
        if (packet.written != packet.cells) begin
          $error("cycle %0d: retire of slot %0d with %0d of %0d cells written", cycle, packet.first_slot, packet.written, packet.cells);
          errors++;
        end
        if (int'(retire_queue) != 8 * packet.source + packet.destination || int'(retire_cells) != packet.cells) begin
          $error("cycle %0d: retire queue %0d cells %0d, expected %0d %0d", cycle, retire_queue, retire_cells, 8 * packet.source + packet.destination, packet.cells);
          errors++;
        end
        retire_count++;
      end
    end
  end

  // queue manager stand-in
  always @(posedge clock) begin
    commit_ready <= $urandom_range(99) < commit_ready_percent;
  end

  // DFI write stand-in: cells in any order among the oldest 16, at most one every two cycles
  always @(posedge clock) begin
    cell_written_valid <= 1'b0;
    if (reset_n && pending.size() != 0 && cycle - last_written_cycle >= 2 && $urandom_range(99) < written_percent) begin
      int choice;
      choice = $urandom_range(pending.size() < 16 ? pending.size() - 1 : 15);
      if (pending[choice].ready_cycle <= cycle) begin
        PendingCell entry;
        int slot;
        entry = pending[choice];
        pending.delete(choice);
        check_cell(entry.packet, entry.index);
        slot = (entry.packet.first_slot + entry.index) % 256;
        slot_pending[slot] <= 1'b0;
        entry.packet.written++;
        cell_written_valid <= 1'b1;
        cell_written_slot <= 8'(slot);
        last_written_cycle = cycle;
      end
    end
  end

  // stream source: one packet at a time from the source queue
  // The outcome is fixed by queue_room at the edge that takes the first beat.
  Packet source_queue [$];
  Packet source_packet;
  int    source_beat;
  int    packets_queued;
  int    packets_sent;

  function automatic logic [15:0] beat_keep(Packet packet, int k);
    int last_bytes;
    logic [15:0] keep;
    if (k != (packet.length + 15) / 16 - 1) begin
      return 16'($urandom());
    end
    last_bytes = packet.length - 16 * k;
    keep = 16'((32'd1 << last_bytes) - 1);
    if (packet.hole_in_keep && last_bytes > 1) begin
      keep = keep & (16'($urandom()) | (16'd1 << (last_bytes - 1)));
    end
    return keep;
  endfunction

  always @(posedge clock) begin
    if (!reset_n || abort_source) begin
      s_axis_tvalid <= 1'b0;
      source_packet = null;
      source_queue.delete();
      packets_sent = packets_queued;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (source_beat == 0) begin
          source_packet.first_take = cycle;
          if (!queue_room[8 * source_packet.source + source_packet.destination]) begin
            source_packet.outcome = FULL;
            expected_full++;
          end else if (source_packet.length > 2032) begin
            source_packet.outcome = OVERSIZE;
            expected_oversize++;
          end else begin
            source_packet.outcome = KEPT;
            expected_commits.push_back(source_packet);
          end
        end
        source_beat++;
        if (source_beat == (source_packet.length + 15) / 16) begin
          source_packet.last_take = cycle;
          source_packet = null;
          packets_sent++;
        end
      end

      if (!(s_axis_tvalid && !s_axis_tready)) begin
        if (source_packet == null && source_queue.size() != 0) begin
          source_packet = source_queue.pop_front();
          source_beat = 0;
        end
        if (source_packet != null && $urandom_range(99) >= source_packet.gap_percent) begin
          logic [127:0] data;
          for (int b = 0; b < 16; b++) begin
            int position;
            position = 16 * source_beat + b;
            data[8*b +: 8] = position < source_packet.length ? source_packet.data[position] : 8'($urandom());
          end
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= data;
          s_axis_tkeep <= beat_keep(source_packet, source_beat);
          s_axis_tlast <= source_beat == (source_packet.length + 15) / 16 - 1;
          s_axis_tid <= source_beat == 0 ? 3'(source_packet.source) : 3'($urandom());
          s_axis_tdest <= source_beat == 0 ? 3'(source_packet.destination) : 3'($urandom());
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // queue a packet; wait for it to be sent when asked
  task automatic send_packet(Packet packet, int gap_percent, bit hole_in_keep, bit wait_sent);
    packet.gap_percent = gap_percent;
    packet.hole_in_keep = hole_in_keep;
    packet.sequence_number = packets_queued;
    packets_queued++;
    source_queue.push_back(packet);
    while (wait_sent && packets_sent <= packet.sequence_number) begin
      @(posedge clock);
    end
  endtask

  function automatic int random_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 25) begin
      return $urandom_range(1, 48);
    end else if (choice < 40) begin
      return 64;
    end else if (choice < 85) begin
      return $urandom_range(1, 2032);
    end else if (choice < 90) begin
      return 2032;
    end else if (choice < 95) begin
      return $urandom_range(1500, 2031);
    end else begin
      return $urandom_range(2033, 2300);
    end
  endfunction

  task automatic send_random(int count, int gap_percent);
    for (int n = 0; n < count; n++) begin
      Packet packet;
      packet = new(random_length(), $urandom_range(7), $urandom_range(7));
      send_packet(packet, gap_percent, $urandom_range(9) == 0, 1'b0);
    end
    while (packets_sent < packets_queued && !abort_source) begin
      @(posedge clock);
    end
  endtask

  // wait until every packet is committed, written and retired
  task automatic drain(string phase);
    int waited;
    waited = 0;
    while ((packets_sent < packets_queued || expected_commits.size() != 0 || committed.size() != 0) && waited < 200000) begin
      @(posedge clock);
      waited++;
    end
    repeat (8) @(posedge clock);
    if (expected_commits.size() != 0 || committed.size() != 0) begin
      $error("%s: %0d packets not committed and %0d not retired", phase, expected_commits.size(), committed.size());
      errors++;
    end
    if (seen_full != expected_full || seen_oversize != expected_oversize) begin
      $error("%s: drop events full %0d oversize %0d, expected %0d %0d", phase, seen_full, seen_oversize, expected_full, expected_oversize);
      errors++;
    end
    $display("%s: %0d commits, %0d retires, %0d cells checked, drops full %0d oversize %0d, errors %0d", phase, commit_count, retire_count, cells_checked, seen_full, seen_oversize, errors);
  endtask

  task automatic clear_bench();
    expected_commits.delete();
    committed.delete();
    pending.delete();
    foreach (slot_pending[i]) begin
      slot_pending[i] = 1'b0;
    end
    next_slot = 0;
    expected_full = 0;
    expected_oversize = 0;
    seen_full = 0;
    seen_oversize = 0;
  endtask

  // outputs that must be idle in reset
  task automatic check_idle(string label);
    if (s_axis_tready || staging_write_low || staging_write_high || commit_valid || retire_valid || drop_full_event || drop_oversize_event) begin
      $error("%s: outputs not idle", label);
      errors++;
    end
  endtask

  initial begin
    Packet packet;
    Packet first_packet;
    int lengths [8];
    int commits_before;

    errors = 0;
    cycle = 0;
    commit_count = 0;
    retire_count = 0;
    cells_checked = 0;
    abort_source = 1'b0;
    require_ready = 1'b0;
    commit_ready_percent = 100;
    written_percent = 0;
    last_written_cycle = 0;
    packets_queued = 0;
    packets_sent = 0;
    clear_bench();
    for (int s = 0; s < 8; s++) begin
      for (int a = 0; a < 512; a++) begin
        sram[s][a] = '0;
      end
    end
    reset_n = 1'b0;
    init_done = 1'b0;
    queue_room = '1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tid = '0;
    s_axis_tdest = '0;
    cell_written_valid = 1'b0;
    cell_written_slot = '0;
    repeat (4) @(posedge clock);
    check_idle("reset");
    @(negedge clock);
    reset_n = 1'b1;

    // no beat is taken before init_done
    $display("init: stream held until init_done");
    packet = new(40, 2, 5);
    send_packet(packet, 0, 1'b0, 1'b0);
    repeat (20) @(posedge clock);
    if (packets_sent != 0 || s_axis_tvalid !== 1'b1) begin
      $error("init: a beat was taken before init_done");
      errors++;
    end
    @(negedge clock);
    init_done = 1'b1;
    written_percent = 100;
    drain("init");

    // full VOQs drop whole packets and never hold the stream
    $display("full queues: 200 packets, stream never held");
    written_percent = 0;
    @(negedge clock);
    queue_room = '0;
    require_ready = 1'b1;
    send_random(200, 0);
    @(negedge clock);
    require_ready = 1'b0;
    drain("full queues");

    // random traffic with a few full queues
    $display("random traffic: 1500 packets");
    @(negedge clock);
    queue_room = ~(64'd1 << $urandom_range(63) | 64'd1 << $urandom_range(63));
    commit_ready_percent = 60;
    written_percent = 70;
    send_random(1500, 20);
    drain("random traffic");

    // staging full: 64 packets of 4 cells take all 256 slots without a stall
    $display("staging full: 64 packets of 240 bytes with no cell written");
    @(negedge clock);
    queue_room = '1;
    commit_ready_percent = 100;
    written_percent = 0;
    for (int n = 0; n < 64; n++) begin
      packet = new(240, n % 8, (n / 8) % 8);
      if (n == 0) begin
        first_packet = packet;
      end
      send_packet(packet, 0, 1'b0, n == 63);
    end
    if (packet.last_take - first_packet.first_take != 64 * 15 - 1) begin
      $error("staging full: 960 beats took %0d cycles", packet.last_take - first_packet.first_take + 1);
      errors++;
    end
    packet = new(500, 1, 2);
    send_packet(packet, 0, 1'b0, 1'b0);
    repeat (100) @(posedge clock);
    if (s_axis_tready) begin
      $error("staging full: s_axis_tready is 1 with every slot taken");
      errors++;
    end
    if (expected_commits.size() != 1 || committed.size() != 64) begin
      $error("staging full: %0d packets committed, expected 64", committed.size());
      errors++;
    end
    written_percent = 100;
    drain("staging full");

    // commit backpressure with one-beat packets
    $display("commit backpressure: queue manager busy for 300 cycles");
    @(negedge clock);
    commit_ready_percent = 0;
    written_percent = 50;
    commits_before = commit_count;
    for (int n = 0; n < 200; n++) begin
      packet = new($urandom_range(1, 16), $urandom_range(7), $urandom_range(7));
      send_packet(packet, 0, 1'b0, 1'b0);
    end
    repeat (300) @(posedge clock);
    if (commit_count != commits_before || packets_sent == packets_queued || expected_commits.size() < 4) begin
      $error("commit backpressure: %0d commits, %0d packets waiting, stream %s held", commit_count - commits_before, expected_commits.size(), packets_sent == packets_queued ? "not" : "");
      errors++;
    end
    commit_ready_percent = 80;
    drain("commit backpressure");

    // admission is fixed at the first beat
    $display("admission: queue_room changes within a packet");
    packet = new(1000, 3, 4);
    send_packet(packet, 0, 1'b0, 1'b0);
    @(posedge clock iff s_axis_tvalid && s_axis_tready);
    repeat (3) @(posedge clock);
    @(negedge clock);
    queue_room[8 * 3 + 4] = 1'b0;
    while (packets_sent < packets_queued) begin
      @(posedge clock);
    end
    packet = new(1000, 3, 4);
    send_packet(packet, 0, 1'b0, 1'b0);
    @(posedge clock iff s_axis_tvalid && s_axis_tready);
    repeat (3) @(posedge clock);
    @(negedge clock);
    queue_room[8 * 3 + 4] = 1'b1;
    drain("admission");

    // lengths around the limit; the slots of an oversize packet are reused
    $display("oversize: 2032, 2033, 2048, 2049 and 4000 bytes");
    commit_ready_percent = 100;
    written_percent = 40;
    lengths = '{2032, 2033, 48, 2048, 2049, 17, 4000, 2032};
    foreach (lengths[n]) begin
      packet = new(lengths[n], n % 8, 7 - n % 8);
      send_packet(packet, 10, 1'b0, 1'b0);
    end
    drain("oversize");

    // reset in mid-traffic, then traffic again
    $display("reset in mid-traffic");
    commit_ready_percent = 70;
    written_percent = 60;
    fork
      send_random(400, 10);
      begin
        repeat ($urandom_range(2000, 4000)) @(posedge clock);
        @(negedge clock);
        abort_source = 1'b1;
        reset_n = 1'b0;
      end
    join
    repeat (16) @(posedge clock);
    check_idle("mid-traffic reset");
    clear_bench();
    @(negedge clock);
    reset_n = 1'b1;
    abort_source = 1'b0;
    send_random(300, 10);
    drain("after reset");

    if (commit_count == 0 || retire_count == 0 || cells_checked == 0) begin
      $error("nothing was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pbc_ingress_tb: %0d commits, %0d cells checked", commit_count, cells_checked);
    end else begin
      $fatal(1, "FAIL pbc_ingress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
