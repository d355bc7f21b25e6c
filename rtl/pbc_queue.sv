// Queue manager
module pbc_queue
  import pbc_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         enable,
  input  logic [18:0]  queue_limit,
  input  logic [79:0]  credit_init,
  output logic [87:0]  credit_count,
  input  logic [7:0]   credit,

  // ingress
  input  logic         commit_valid,
  output logic         commit_ready,
  input  logic [5:0]   commit_queue,
  input  logic [7:0]   commit_slot,
  input  logic [5:0]   commit_cells,
  input  logic         retire_valid,
  input  logic [5:0]   retire_queue,
  input  logic [5:0]   retire_cells,
  output logic [63:0]  queue_room,

  // scheduler
  output logic         write_push_valid,
  output logic [2:0]   write_push_bank,
  output logic [31:0]  write_push_descriptor,
  output logic         read_push_valid,
  output logic [2:0]   read_push_bank,
  output logic [31:0]  read_push_descriptor,
  input  logic [7:0]   write_space,
  input  logic [7:0]   read_space,

  // DFI read path
  input  logic         header_valid,
  input  logic [7:0]   header_slot,
  input  logic         header_good,
  input  logic [5:0]   header_cells,
  output logic         header_verdict_valid,
  output logic [7:0]   header_verdict_slot,
  output logic         header_verdict_flush,
  output logic [2:0]   header_verdict_source,

  // reorder buffer
  input  logic         release_valid,
  input  logic [5:0]   release_queue,
  input  logic         release_discard,
  output logic         header_flush_event
);

  // VOQ state
  // Occupancy is kept as a count in place of a released pointer, so that the room flags need no subtractor per VOQ.
  logic [POINTER_BITS-1:0] tail [QUEUES];
  logic [POINTER_BITS-1:0] readable [QUEUES];
  logic [POINTER_BITS-1:0] occupancy [QUEUES];
  logic [POINTER_BITS-1:0] head [QUEUES];

  // inputs registered at the unit edge
  logic [7:0] credit_pulse;
  logic       retiring;
  logic [5:0] retiring_queue;
  logic [5:0] retiring_cells;
  logic       releasing;
  logic [5:0] releasing_queue;
  logic       releasing_discard;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credit_pulse <= 8'd0;
      retiring <= 1'b0;
      retiring_queue <= 6'd0;
      retiring_cells <= 6'd0;
      releasing <= 1'b0;
      releasing_queue <= 6'd0;
      releasing_discard <= 1'b0;
    end else begin
      credit_pulse <= credit;
      retiring <= retire_valid;
      retiring_queue <= retire_queue;
      retiring_cells <= retire_cells;
      releasing <= release_valid;
      releasing_queue <= release_queue;
      releasing_discard <= release_discard;
    end
  end

  // one VOQ port a cycle: a release, else the walker's load
  // The walker's load waits while a release holds the port, so a discard never meets a moving tail.
  logic       walker_load;
  logic       load_enable;
  logic [5:0] walker_queue;
  logic [5:0] walker_cells;
  logic [5:0] port_queue;

  assign load_enable = !releasing;
  assign port_queue = releasing ? releasing_queue : walker_queue;

  // port reads
  logic [POINTER_BITS-1:0] port_tail;
  logic [POINTER_BITS-1:0] port_occupancy;
  logic [POINTER_BITS-1:0] port_head;

  assign port_tail = tail[port_queue];
  assign port_occupancy = occupancy[port_queue];
  assign port_head = head[port_queue];

  // new occupancy
  // A flushed VOQ takes no grant until its discarded header is released, so its head still marks the flush frontier and the VOQ is released up to it.
  logic [POINTER_BITS-1:0] port_value;

  always_comb begin
    if (!releasing) begin
      port_value = port_occupancy + POINTER_BITS'(walker_cells);
    end else if (releasing_discard) begin
      port_value = port_tail - port_head;
    end else begin
      port_value = port_occupancy - 1'b1;
    end
  end

  // write walker
  logic       walker_push;
  logic [2:0] walker_bank;

  pbc_write_walker u_walker (
    .clock(clock),
    .reset_n(reset_n),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_queue(commit_queue),
    .commit_slot(commit_slot),
    .commit_cells(commit_cells),
    .tail(port_tail),
    .queue(walker_queue),
    .cells(walker_cells),
    .load(walker_load),
    .load_enable(load_enable),
    .write_space(write_space),
    .push(walker_push),
    .push_bank(walker_bank),
    .write_push_valid(write_push_valid),
    .write_push_bank(write_push_bank),
    .write_push_descriptor(write_push_descriptor)
  );

  // pointer arrays
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        tail[q] <= '0;
        readable[q] <= '0;
        occupancy[q] <= '0;
      end
    end else begin
      if (walker_load && load_enable) begin
        tail[port_queue] <= port_tail + POINTER_BITS'(walker_cells);
      end

      if (releasing || walker_load) begin
        occupancy[port_queue] <= port_value;
      end

      if (retiring) begin
        readable[retiring_queue] <= readable[retiring_queue] + POINTER_BITS'(retiring_cells);
      end
    end
  end

  // room for a largest packet and a full staging buffer
  logic [POINTER_BITS-1:0] limit_less;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      limit_less <= '0;
      queue_room <= 64'd0;
    end else begin
      limit_less <= queue_limit - POINTER_BITS'(SLOTS + MAX_PACKET_CELLS);
      for (int q = 0; q < QUEUES; q++) begin
        queue_room[q] <= occupancy[q] <= limit_less;
      end
    end
  end

  // read requesters, one per output
  logic [PORTS-1:0]        request;
  logic [PORTS-1:0][2:0]   request_bank;
  logic [PORTS-1:0][31:0]  request_descriptor;
  logic [PORTS-1:0]        request_taken;
  logic [PORTS-1:0]        header_match;
  logic [PORTS-1:0]        header_keep;
  logic [PORTS-1:0][2:0]   granted_source;

  for (genvar o = 0; o < PORTS; o++) begin : gen_requester
    logic [PORTS-1:0][POINTER_BITS-1:0] output_readable;
    logic [PORTS-1:0][POINTER_BITS-1:0] output_head;
    logic [PORTS-1:0]                   retire_hit;
    logic [PORTS-1:0]                   flush_done;
    logic                               credit_return;
    logic                               slot_release;

    for (genvar s = 0; s < PORTS; s++) begin : gen_source
      assign output_readable[s] = readable[8*s+o];
      assign head[8*s+o] = output_head[s];
      assign retire_hit[s] = retiring && retiring_queue == 6'(8*s+o);
      assign flush_done[s] = releasing && releasing_discard && releasing_queue == 6'(8*s+o);
    end

    assign credit_return = releasing && releasing_discard && releasing_queue[2:0] == 3'(o);
    assign slot_release = releasing && releasing_queue[2:0] == 3'(o);

    pbc_read_requester #(
      .OUTPUT(3'(o))
    ) u_requester (
      .clock(clock),
      .reset_n(reset_n),
      .enable(enable),
      .credit_init(credit_init[10*o +: 10]),
      .credit_pulse(credit_pulse[o]),
      .credit_return(credit_return),
      .slot_release(slot_release),
      .credits(credit_count[11*o +: 11]),
      .readable(output_readable),
      .head(output_head),
      .retire_hit(retire_hit),
      .flush_done(flush_done),
      .request(request[o]),
      .request_bank(request_bank[o]),
      .request_descriptor(request_descriptor[o]),
      .request_taken(request_taken[o]),
      .header_valid(header_valid),
      .header_slot(header_slot),
      .header_good(header_good),
      .header_cells(header_cells),
      .header_match(header_match[o]),
      .header_keep(header_keep[o]),
      .source(granted_source[o])
    );
  end

  // read push arbiter
  // A read yields to a write push for the same bank in the same cycle and tries again in the next.
  logic [PORTS-1:0] eligible;
  logic [2:0]       push_last;
  logic [2:0]       winner;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      eligible[o] = request[o] && read_space[request_bank[o]] && !(walker_push && request_bank[o] == walker_bank);
    end
  end

  always_comb begin
    winner = push_last;
    for (int step = 7; step >= 1; step--) begin
      if (eligible[3'(push_last + 3'(step))]) begin
        winner = 3'(push_last + 3'(step));
      end
    end
  end

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      request_taken[o] = eligible[o] && winner == 3'(o);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      push_last <= 3'd0;
      read_push_valid <= 1'b0;
      read_push_bank <= 3'd0;
      read_push_descriptor <= 32'd0;
    end else begin
      if (|eligible) begin
        push_last <= winner;
      end
      read_push_valid <= |eligible;
      read_push_bank <= request_bank[winner];
      read_push_descriptor <= request_descriptor[winner];
    end
  end

  // verdict one cycle after each header
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      header_verdict_valid <= 1'b0;
      header_verdict_slot <= 8'd0;
      header_verdict_flush <= 1'b0;
      header_verdict_source <= 3'd0;
      header_flush_event <= 1'b0;
    end else begin
      header_verdict_valid <= header_valid;
      header_verdict_slot <= header_slot;
      header_verdict_flush <= !(|(header_match & header_keep));
      header_verdict_source <= granted_source[header_slot[7:5]];
      header_flush_event <= |(header_match & ~header_keep);
    end
  end

endmodule
