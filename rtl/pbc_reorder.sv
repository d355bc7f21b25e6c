// Reorder buffer
module pbc_reorder (
  input  logic          clock,
  input  logic          reset_n,

  // port A from the read path
  input  logic          reorder_write,
  input  logic [8:0]    reorder_write_address,
  input  logic [255:0]  reorder_write_data,

  // cell and header events
  input  logic          cell_arrived_valid,
  input  logic [7:0]    cell_arrived_slot,
  input  logic          cell_arrived_error,
  input  logic          header_valid,
  // The verdict names the same slot one cycle later, and the summary is written there.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    header_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]   header_bytes,
  input  logic [5:0]    header_cells,
  input  logic [2:0]    header_source,
  input  logic          header_verdict_valid,
  input  logic [7:0]    header_verdict_slot,
  input  logic          header_verdict_flush,
  input  logic [2:0]    header_verdict_source,

  // slot release to the queue manager
  output logic          release_valid,
  output logic [5:0]    release_queue,
  output logic          release_discard,

  // egress stream
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [2:0]    m_axis_tid,
  output logic [2:0]    m_axis_tdest,
  output logic          m_axis_tuser
);

  localparam int OUTPUTS = 8;
  localparam int SLOTS = 256;

  // header summary, one cycle ahead of its verdict
  logic [10:0] summary_bytes;
  logic [5:0]  summary_cells;
  logic [2:0]  summary_source;
  logic [31:0] summary_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      summary_bytes <= '0;
      summary_cells <= '0;
      summary_source <= '0;
    end else if (header_valid) begin
      summary_bytes <= header_bytes;
      summary_cells <= header_cells;
      summary_source <= header_source;
    end
  end

  // A flushed header may have no valid half, so its source is the one of the VOQ that the
  // queue manager requested.
  assign summary_word = {11'd0,
                         header_verdict_flush,
                         header_verdict_flush ? header_verdict_source : summary_source,
                         summary_cells,
                         summary_bytes};

  // SRAM 0 writes two cycles late
  // The read path writes a header cell's first word one cycle before header_valid, so the delay
  // puts that word in the verdict cycle, where the summary takes its place in SRAM 0. The
  // egress never reads the first quarter of a header cell.
  logic        delayed_write [2];
  logic [8:0]  delayed_address [2];
  logic [31:0] delayed_data [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 2; n++) begin
        delayed_write[n] <= 1'b0;
        delayed_address[n] <= '0;
        delayed_data[n] <= '0;
      end
    end else begin
      delayed_write[0] <= reorder_write;
      delayed_address[0] <= reorder_write_address;
      delayed_data[0] <= reorder_write_data[31:0];
      delayed_write[1] <= delayed_write[0];
      delayed_address[1] <= delayed_address[0];
      delayed_data[1] <= delayed_data[0];
    end
  end

  // arrivals follow the late SRAM 0 write
  logic       arrived_valid [2];
  logic [7:0] arrived_slot [2];
  logic       arrived_error [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 2; n++) begin
        arrived_valid[n] <= 1'b0;
        arrived_slot[n] <= '0;
        arrived_error[n] <= 1'b0;
      end
    end else begin
      arrived_valid[0] <= cell_arrived_valid;
      arrived_slot[0] <= cell_arrived_slot;
      arrived_error[0] <= cell_arrived_error;
      arrived_valid[1] <= arrived_valid[0];
      arrived_slot[1] <= arrived_slot[0];
      arrived_error[1] <= arrived_error[0];
    end
  end

  // SRAM port B requests
  logic         beat_read;
  logic         beat_high;
  logic [8:0]   beat_address;
  logic         fetch_read;
  logic [8:0]   fetch_address;
  logic [255:0] read_data;

  // reorder SRAMs
  for (genvar index = 0; index < 8; index++) begin : gen_sram
    logic        write;
    logic [8:0]  write_address;
    logic [31:0] write_data;
    logic        read;
    logic [8:0]  read_address;

    if (index == 0) begin : gen_summary
      assign write = delayed_write[1] || header_verdict_valid;
      assign write_address = header_verdict_valid ? {header_verdict_slot, 1'b0} : delayed_address[1];
      assign write_data = header_verdict_valid ? summary_word : delayed_data[1];
      assign read = (beat_read && !beat_high) || fetch_read;
      assign read_address = fetch_read ? fetch_address : beat_address;
    end else if (index < 4) begin : gen_low
      assign write = reorder_write;
      assign write_address = reorder_write_address;
      assign write_data = reorder_write_data[32*index +: 32];
      assign read = beat_read && !beat_high;
      assign read_address = beat_address;
    end else begin : gen_high
      assign write = reorder_write;
      assign write_address = reorder_write_address;
      assign write_data = reorder_write_data[32*index +: 32];
      assign read = beat_read && beat_high;
      assign read_address = beat_address;
    end

    pbc_sram_512x32 u_sram (
      .clock(clock),
      .reset_n(reset_n),
      .write(write),
      .write_address(write_address),
      .write_data(write_data),
      .read(read),
      .read_address(read_address),
      .read_data(read_data[32*index +: 32])
    );
  end

  // slot state
  logic [SLOTS-1:0] present;
  logic [SLOTS-1:0] error;
  logic [7:0]       release_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      present <= '0;
      error <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (arrived_valid[1] && arrived_slot[1] == 8'(slot)) begin
          present[slot] <= 1'b1;
          error[slot] <= arrived_error[1];
        end else if (release_valid && release_slot == 8'(slot)) begin
          present[slot] <= 1'b0;
        end
      end
    end
  end

  // per output pointers, with a wrap bit
  // The release pointer is the oldest slot not yet released, the head the next packet's
  // header, and the frontier the first slot from the head that is not present.
  logic [5:0] release_pointer [OUTPUTS];
  logic [5:0] head_pointer [OUTPUTS];
  logic [5:0] frontier [OUTPUTS];

  // head packet of each output, read back from SRAM 0
  logic        packet_loaded [OUTPUTS];
  logic        packet_fetching [OUTPUTS];
  logic        packet_flush [OUTPUTS];
  logic [2:0]  packet_source [OUTPUTS];
  logic [5:0]  packet_cells [OUTPUTS];
  logic [10:0] packet_bytes [OUTPUTS];

  // frontier advance
  // The frontier stops one lap ahead of the release pointer, because slots behind the head
  // stay present until their release.
  logic [OUTPUTS-1:0] frontier_advance;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      frontier_advance[o] = present[{3'(o), frontier[o][4:0]}]
                         && !(frontier[o][4:0] == release_pointer[o][4:0]
                              && frontier[o][5] != release_pointer[o][5]);
    end
  end

  // header fetch, one output a cycle, when the drain leaves SRAM 0 free
  logic [OUTPUTS-1:0] fetch_request;
  logic               fetch_any;
  logic [2:0]         fetch_output;

  always_comb begin
    fetch_any = 1'b0;
    fetch_output = '0;
    for (int o = OUTPUTS - 1; o >= 0; o--) begin
      fetch_request[o] = !packet_loaded[o] && !packet_fetching[o] && frontier[o] != head_pointer[o];
      if (fetch_request[o]) begin
        fetch_any = 1'b1;
        fetch_output = 3'(o);
      end
    end
  end

  assign fetch_read = fetch_any && !(beat_read && !beat_high);
  assign fetch_address = {fetch_output, head_pointer[fetch_output][4:0], 1'b0};

  logic       fetch_valid [2];
  logic [2:0] fetch_target [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 2; n++) begin
        fetch_valid[n] <= 1'b0;
        fetch_target[n] <= '0;
      end
    end else begin
      fetch_valid[0] <= fetch_read;
      fetch_target[0] <= fetch_output;
      fetch_valid[1] <= fetch_valid[0];
      fetch_target[1] <= fetch_target[0];
    end
  end

  // complete packets
  logic [OUTPUTS-1:0] drain_ready;
  logic [5:0]         present_run [OUTPUTS];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_ready <= '0;
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        drain_ready[o] <= packet_loaded[o] && !packet_flush[o] && present_run[o] >= packet_cells[o];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      present_run[o] = frontier[o] - head_pointer[o];
    end
  end

  // drain state
  logic       drain_active;
  logic [2:0] drain_output;
  logic [4:0] drain_slot;
  logic [6:0] drain_quarter;
  logic [6:0] drain_beats;
  logic [3:0] drain_bytes;
  logic [2:0] drain_source;
  logic       drain_error;

  // egress round robin over outputs with a complete packet
  // drain_ready is a cycle old, which the start register and the active drain cover.
  logic       start_valid;
  logic [2:0] start_output;
  logic [2:0] last_output;
  logic       grant_any;
  logic [2:0] grant_output;
  logic [2:0] candidate;

  always_comb begin
    grant_any = 1'b0;
    grant_output = last_output;
    for (int step = OUTPUTS; step >= 1; step--) begin
      candidate = last_output + 3'(step);
      if (drain_ready[candidate]) begin
        grant_any = 1'b1;
        grant_output = candidate;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
      start_output <= '0;
      last_output <= 3'(OUTPUTS - 1);
    end else begin
      start_valid <= grant_any && !drain_active && !start_valid;
      start_output <= grant_output;
      if (grant_any && !drain_active && !start_valid) begin
        last_output <= grant_output;
      end
    end
  end

  // beat reads
  logic       beat_space;
  logic       beat_last;
  logic       beat_cell_end;
  logic [7:0] beat_slot;
  logic       beat_error;
  logic       beat_release;

  assign beat_read = drain_active && beat_space;
  assign beat_high = drain_quarter[0];
  assign beat_slot = {drain_output, drain_slot};
  assign beat_address = {beat_slot, drain_quarter[1]};
  assign beat_last = drain_quarter == drain_beats;
  assign beat_cell_end = beat_last || drain_quarter[1:0] == 2'b11;
  assign beat_error = drain_error || error[beat_slot];
  assign beat_release = beat_read && beat_cell_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
      drain_output <= '0;
      drain_slot <= '0;
      drain_quarter <= '0;
      drain_beats <= '0;
      drain_bytes <= '0;
      drain_source <= '0;
      drain_error <= 1'b0;
    end else if (start_valid) begin
      drain_active <= 1'b1;
      drain_output <= start_output;
      drain_slot <= head_pointer[start_output][4:0];
      drain_quarter <= 7'd1;
      drain_beats <= packet_bytes[start_output][10:4] + 7'(packet_bytes[start_output][3:0] != 4'd0);
      drain_bytes <= packet_bytes[start_output][3:0];
      drain_source <= packet_source[start_output];
      drain_error <= 1'b0;
    end else if (beat_read) begin
      drain_active <= !beat_last;
      drain_quarter <= drain_quarter + 7'd1;
      drain_error <= beat_error;
      if (drain_quarter[1:0] == 2'b11) begin
        drain_slot <= drain_slot + 5'd1;
      end
    end
  end

  // beats follow their read to the SRAM capture flops
  logic       beat_valid [2];
  logic       beat_upper [2];
  logic       beat_final [2];
  logic [3:0] beat_bytes [2];
  logic       beat_user [2];
  logic [2:0] beat_source [2];
  logic [2:0] beat_output [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 0; n < 2; n++) begin
        beat_valid[n] <= 1'b0;
        beat_upper[n] <= 1'b0;
        beat_final[n] <= 1'b0;
        beat_bytes[n] <= '0;
        beat_user[n] <= 1'b0;
        beat_source[n] <= '0;
        beat_output[n] <= '0;
      end
    end else begin
      beat_valid[0] <= beat_read;
      beat_upper[0] <= beat_high;
      beat_final[0] <= beat_last;
      beat_bytes[0] <= drain_bytes;
      beat_user[0] <= beat_last && beat_error;
      beat_source[0] <= drain_source;
      beat_output[0] <= drain_output;
      beat_valid[1] <= beat_valid[0];
      beat_upper[1] <= beat_upper[0];
      beat_final[1] <= beat_final[0];
      beat_bytes[1] <= beat_bytes[0];
      beat_user[1] <= beat_user[0];
      beat_source[1] <= beat_source[0];
      beat_output[1] <= beat_output[0];
    end
  end

  pbc_egress_buffer u_buffer (
    .clock(clock),
    .reset_n(reset_n),
    .reserve(beat_read),
    .space(beat_space),
    .beat_valid(beat_valid[1]),
    .beat_data(beat_upper[1] ? read_data[255:128] : read_data[127:0]),
    .beat_last(beat_final[1]),
    .beat_bytes(beat_bytes[1]),
    .beat_user(beat_user[1]),
    .beat_source(beat_source[1]),
    .beat_output(beat_output[1]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser)
  );

  // flushed headers leave as discards when no drained cell takes the release
  // An output that is draining keeps its discard back, so that its releases stay in slot order.
  logic [OUTPUTS-1:0] discard_request;
  logic               discard_any;
  logic [2:0]         discard_output;
  logic               discard;

  always_comb begin
    discard_any = 1'b0;
    discard_output = '0;
    for (int o = OUTPUTS - 1; o >= 0; o--) begin
      discard_request[o] = packet_loaded[o] && packet_flush[o]
                        && !(drain_active && drain_output == 3'(o));
      if (discard_request[o]) begin
        discard_any = 1'b1;
        discard_output = 3'(o);
      end
    end
  end

  assign discard = discard_any && !beat_release;

  // release register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_queue <= '0;
      release_discard <= 1'b0;
      release_slot <= '0;
    end else begin
      release_valid <= beat_release || discard;
      release_discard <= discard;
      if (beat_release) begin
        release_queue <= {drain_source, drain_output};
        release_slot <= beat_slot;
      end else begin
        release_queue <= {packet_source[discard_output], discard_output};
        release_slot <= {discard_output, head_pointer[discard_output][4:0]};
      end
    end
  end

  // pointer and head packet updates
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        release_pointer[o] <= '0;
        head_pointer[o] <= '0;
        frontier[o] <= '0;
        packet_loaded[o] <= 1'b0;
        packet_fetching[o] <= 1'b0;
        packet_flush[o] <= 1'b0;
        packet_source[o] <= '0;
        packet_cells[o] <= '0;
        packet_bytes[o] <= '0;
      end
    end else begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (release_valid && release_slot[7:5] == 3'(o)) begin
          release_pointer[o] <= release_pointer[o] + 6'd1;
        end

        if (frontier_advance[o]) begin
          frontier[o] <= frontier[o] + 6'd1;
        end

        if (fetch_read && fetch_output == 3'(o)) begin
          packet_fetching[o] <= 1'b1;
        end

        if (fetch_valid[1] && fetch_target[1] == 3'(o)) begin
          packet_fetching[o] <= 1'b0;
          packet_loaded[o] <= 1'b1;
          packet_bytes[o] <= read_data[10:0];
          packet_cells[o] <= read_data[16:11];
          packet_source[o] <= read_data[19:17];
          packet_flush[o] <= read_data[20];
        end

        if (start_valid && start_output == 3'(o)) begin
          packet_loaded[o] <= 1'b0;
          head_pointer[o] <= head_pointer[o] + packet_cells[o];
        end

        if (discard && discard_output == 3'(o)) begin
          packet_loaded[o] <= 1'b0;
          head_pointer[o] <= head_pointer[o] + 6'd1;
        end
      end
    end
  end

endmodule
