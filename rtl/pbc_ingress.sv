// Ingress writer
module pbc_ingress (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         init_done,

  // ingress stream
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [2:0]   s_axis_tid,
  input  logic [2:0]   s_axis_tdest,

  // staging port A
  output logic         staging_write_low,
  output logic [8:0]   staging_address_low,
  output logic [127:0] staging_data_low,
  output logic         staging_write_high,
  output logic [8:0]   staging_address_high,
  output logic [127:0] staging_data_high,

  // queue manager
  output logic         commit_valid,
  input  logic         commit_ready,
  output logic [5:0]   commit_queue,
  output logic [7:0]   commit_slot,
  output logic [5:0]   commit_cells,
  output logic         retire_valid,
  output logic [5:0]   retire_queue,
  output logic [5:0]   retire_cells,
  input  logic [63:0]  queue_room,

  // DFI write path
  input  logic         cell_written_valid,
  input  logic [7:0]   cell_written_slot,

  // drop counters
  output logic         drop_full_event,
  output logic         drop_oversize_event
);

  localparam int COMMIT_DEPTH = 4;

  // bytes on a last beat, up to the highest set keep bit
  // A last beat with no keep bit set counts as a full beat, so that no packet has 0 bytes.
  function automatic logic [4:0] keep_bytes(logic [15:0] keep);
    logic [4:0] bytes;
    bytes = 5'd16;
    for (int i = 0; i < 16; i++) begin
      if (keep[i]) begin
        bytes = 5'(i + 1);
      end
    end
    return bytes;
  endfunction

  // stream input flops
  logic         input_valid;
  logic [127:0] input_data;
  logic [15:0]  input_keep;
  logic         input_last;
  logic [2:0]   input_source;
  logic [2:0]   input_destination;

  // skid entry for the beat that arrives while the cutter stalls
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [4:0]   skid_bytes;
  logic         skid_last;
  logic [2:0]   skid_source;
  logic [2:0]   skid_destination;

  // oldest beat, from the skid entry first
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_last;
  logic [2:0]   beat_source;
  logic [2:0]   beat_destination;

  assign beat_valid = skid_valid | input_valid;
  assign beat_data = skid_valid ? skid_data : input_data;
  assign beat_bytes = skid_valid ? skid_bytes : keep_bytes(input_keep);
  assign beat_last = skid_valid ? skid_last : input_last;
  assign beat_source = skid_valid ? skid_source : input_source;
  assign beat_destination = skid_valid ? skid_destination : input_destination;

  // cutter state
  logic [6:0]   beat_index;
  logic         discard;
  logic [5:0]   packet_queue;
  logic [8:0]   packet_tail;
  logic [5:0]   packet_cells;
  logic [7:0]   cell_slot;
  logic [8:0]   tail;

  // header register
  logic         header_pending;
  logic [10:0]  header_length;
  logic [5:0]   header_queue;
  logic [7:0]   header_slot;
  logic [5:0]   header_cells;

  // commit FIFO
  logic [5:0]   commit_entry_queue [COMMIT_DEPTH];
  logic [7:0]   commit_entry_slot [COMMIT_DEPTH];
  logic [5:0]   commit_entry_cells [COMMIT_DEPTH];
  logic [1:0]   commit_write_index;
  logic [1:0]   commit_read_index;
  logic [2:0]   commit_count;

  // slot map
  logic [255:0] slot_written;
  logic [255:0] slot_last;
  logic [5:0]   slot_queue [256];
  logic [8:0]   free_tail;
  logic [5:0]   retire_count;

  // classify the oldest beat
  logic         first_beat;
  logic [5:0]   beat_queue;
  logic         queue_open;
  logic         oversize_beat;
  logic         kept_beat;
  logic         new_cell;
  logic         packet_end;
  logic [1:0]   quarter;
  logic [7:0]   write_slot;
  logic [5:0]   end_cells;
  logic [7:0]   first_slot;

  assign first_beat = !discard && beat_index == 7'd0;
  assign beat_queue = {beat_source, beat_destination};
  assign queue_open = queue_room[beat_queue];
  assign oversize_beat = !discard && &beat_index;
  assign kept_beat = first_beat ? queue_open : !discard && !oversize_beat;
  assign new_cell = kept_beat && (first_beat || beat_index[1:0] == 2'd3);
  assign packet_end = kept_beat && beat_last;
  assign quarter = beat_index[1:0] + 2'd1;
  assign write_slot = new_cell ? tail[7:0] : cell_slot;
  assign end_cells = first_beat ? 6'd1 : packet_cells + 6'(new_cell);
  assign first_slot = first_beat ? tail[7:0] : packet_tail[7:0];

  // stall on a full staging buffer or a full commit FIFO
  logic staging_full;
  logic commit_full;
  logic stall;
  logic take;

  assign staging_full = tail[7:0] == free_tail[7:0] && tail[8] != free_tail[8];
  assign commit_full = commit_count == 3'(COMMIT_DEPTH) || (commit_count == 3'(COMMIT_DEPTH - 1) && header_pending);
  assign stall = (new_cell && staging_full) || (packet_end && commit_full);
  assign take = beat_valid && !stall;

  // skid control
  // A ready flop with a skid entry: s_axis_tready is 1 only while the skid entry is empty,
  // so the input flops always have somewhere to move when a new beat arrives.
  logic skid_valid_next;
  logic skid_load;
  logic input_valid_next;

  always_comb begin
    if (skid_valid) begin
      skid_load = take && input_valid;
      skid_valid_next = take ? input_valid : 1'b1;
      input_valid_next = input_valid && !take;
    end else begin
      skid_load = input_valid && !take;
      skid_valid_next = skid_load;
      input_valid_next = s_axis_tready && s_axis_tvalid;
    end
  end

  // capture the stream
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      input_valid <= 1'b0;
      input_data <= '0;
      input_keep <= '0;
      input_last <= 1'b0;
      input_source <= '0;
      input_destination <= '0;
    end else begin
      s_axis_tready <= init_done && !skid_valid_next;
      input_valid <= input_valid_next;
      if (s_axis_tready) begin
        input_data <= s_axis_tdata;
        input_keep <= s_axis_tkeep;
        input_last <= s_axis_tlast;
        input_source <= s_axis_tid;
        input_destination <= s_axis_tdest;
      end
    end
  end

  // hold a stalled beat
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_bytes <= '0;
      skid_last <= 1'b0;
      skid_source <= '0;
      skid_destination <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      if (skid_load) begin
        skid_data <= input_data;
        skid_bytes <= keep_bytes(input_keep);
        skid_last <= input_last;
        skid_source <= input_source;
        skid_destination <= input_destination;
      end
    end
  end

  // cut the packet into cell quarters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_index <= '0;
      discard <= 1'b0;
      packet_queue <= '0;
      packet_tail <= '0;
      packet_cells <= '0;
      cell_slot <= '0;
      tail <= '0;
      drop_full_event <= 1'b0;
      drop_oversize_event <= 1'b0;
    end else begin
      drop_full_event <= take && first_beat && !queue_open;
      drop_oversize_event <= take && oversize_beat;

      if (take) begin
        if (first_beat) begin
          if (queue_open) begin
            packet_queue <= beat_queue;
            packet_tail <= tail;
            packet_cells <= 6'd1;
            beat_index <= beat_last ? 7'd0 : 7'd1;
          end else begin
            discard <= !beat_last;
          end
        end else if (discard) begin
          discard <= !beat_last;
        end else if (oversize_beat) begin
          discard <= !beat_last;
          beat_index <= 7'd0;
        end else begin
          beat_index <= beat_last ? 7'd0 : beat_index + 7'd1;
          packet_cells <= end_cells;
        end
      end

      // return the slots of an oversize packet
      if (take && oversize_beat) begin
        tail <= packet_tail;
      end else if (take && new_cell) begin
        tail <= tail + 9'd1;
      end

      if (take && new_cell) begin
        cell_slot <= tail[7:0];
      end
    end
  end

  // hold the header at the last beat
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      header_pending <= 1'b0;
      header_length <= '0;
      header_queue <= '0;
      header_slot <= '0;
      header_cells <= '0;
    end else begin
      header_pending <= take && packet_end;
      if (take && packet_end) begin
        header_length <= {beat_index, 4'd0} + 11'(beat_bytes);
        header_queue <= first_beat ? beat_queue : packet_queue;
        header_slot <= first_slot;
        header_cells <= end_cells;
      end
    end
  end

  // header half: marker, destination, source and length
  logic [63:0] header_half;

  assign header_half = {32'd0, 8'hA5, 7'd0, header_queue[2:0], header_queue[5:3], header_length};

  // write staging port A
  // The header shares SRAMs 0 to 3 with even quarters, so it goes in the cycle after the
  // last beat, when the oldest beat can only be a first beat bound for SRAMs 4 to 7.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      staging_write_low <= 1'b0;
      staging_address_low <= '0;
      staging_data_low <= '0;
      staging_write_high <= 1'b0;
      staging_address_high <= '0;
      staging_data_high <= '0;
    end else begin
      staging_write_high <= take && kept_beat && quarter[0];
      staging_address_high <= {write_slot, quarter[1]};
      staging_data_high <= beat_data;
      staging_write_low <= header_pending || (take && kept_beat && !quarter[0]);
      staging_address_low <= header_pending ? {header_slot, 1'b0} : {write_slot, quarter[1]};
      staging_data_low <= header_pending ? {header_half, header_half} : beat_data;
    end
  end

  // queue committed packets for the queue manager
  logic commit_pop;

  assign commit_pop = commit_valid && commit_ready;
  assign commit_valid = commit_count != 3'd0;
  assign commit_queue = commit_entry_queue[commit_read_index];
  assign commit_slot = commit_entry_slot[commit_read_index];
  assign commit_cells = commit_entry_cells[commit_read_index];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < COMMIT_DEPTH; i++) begin
        commit_entry_queue[i] <= '0;
        commit_entry_slot[i] <= '0;
        commit_entry_cells[i] <= '0;
      end
      commit_write_index <= '0;
      commit_read_index <= '0;
      commit_count <= '0;
    end else begin
      if (header_pending) begin
        commit_entry_queue[commit_write_index] <= header_queue;
        commit_entry_slot[commit_write_index] <= header_slot;
        commit_entry_cells[commit_write_index] <= header_cells;
        commit_write_index <= commit_write_index + 2'd1;
      end
      if (commit_pop) begin
        commit_read_index <= commit_read_index + 2'd1;
      end
      commit_count <= commit_count + 3'(header_pending) - 3'(commit_pop);
    end
  end

  // mark the last slot of a packet a cycle late
  // This keeps the 256-way decode off the stall path; the free walk reaches the slot only
  // after its write has left on the DFI, many cycles later.
  logic       slot_end_write;
  logic [7:0] slot_end_index;
  logic [5:0] slot_end_queue;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_end_write <= 1'b0;
      slot_end_index <= '0;
      slot_end_queue <= '0;
    end else begin
      slot_end_write <= take && packet_end;
      slot_end_index <= write_slot;
      slot_end_queue <= first_beat ? beat_queue : packet_queue;
    end
  end

  // free written slots in order
  logic [7:0] free_slot;
  logic       free;

  assign free_slot = free_tail[7:0];
  assign free = slot_written[free_slot];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_written <= '0;
      slot_last <= '0;
      free_tail <= '0;
      retire_count <= '0;
      retire_valid <= 1'b0;
      retire_queue <= '0;
      retire_cells <= '0;
    end else begin
      if (cell_written_valid) begin
        slot_written[cell_written_slot] <= 1'b1;
      end

      if (slot_end_write) begin
        slot_last[slot_end_index] <= 1'b1;
      end

      retire_valid <= free && slot_last[free_slot];
      if (free) begin
        slot_written[free_slot] <= 1'b0;
        slot_last[free_slot] <= 1'b0;
        free_tail <= free_tail + 9'd1;
        retire_count <= slot_last[free_slot] ? 6'd0 : retire_count + 6'd1;
        if (slot_last[free_slot]) begin
          retire_queue <= slot_queue[free_slot];
          retire_cells <= retire_count + 6'd1;
        end
      end
    end
  end

  // queue of each packet at its last slot
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < 256; i++) begin
        slot_queue[i] <= '0;
      end
    end else begin
      if (slot_end_write) begin
        slot_queue[slot_end_index] <= slot_end_queue;
      end
    end
  end

endmodule
