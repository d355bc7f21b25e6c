// VOQ read requester
module pbc_read_requester #(
  parameter logic [2:0] OUTPUT = 3'd0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             enable,

  // credits and reorder slots of this output
  input  logic [9:0]       credit_init,
  input  logic             credit_pulse,
  input  logic             credit_return,
  input  logic             slot_release,
  output logic [10:0]      credits,

  // VOQ 8 * source + OUTPUT, indexed by source
  input  logic [7:0][18:0] readable,
  output logic [7:0][18:0] head,
  input  logic [7:0]       retire_hit,
  input  logic [7:0]       flush_done,

  // read push arbiter
  output logic             request,
  output logic [2:0]       request_bank,
  output logic [31:0]      request_descriptor,
  input  logic             request_taken,

  // returned headers
  input  logic             header_valid,
  input  logic [7:0]       header_slot,
  input  logic             header_good,
  input  logic [5:0]       header_cells,
  output logic             header_match,
  output logic             header_keep,
  output logic [2:0]       source
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_HEADER_WAIT,
    STATE_BODY
  } state_t;

  state_t      state;
  logic [18:0] pointer;
  logic [4:0]  next_slot;
  logic [4:0]  waited_slot;
  logic [4:0]  remaining;
  logic [5:0]  used;
  logic        room_large;
  logic [5:0]  room_cells;
  logic [7:0]  waiting;
  logic [7:0]  pending;

  // admission
  logic       credit_ok;
  logic       slot_ok;
  logic [7:0] eligible;
  logic       grant;

  assign credit_ok = |credits;
  assign slot_ok = !used[5];
  assign eligible = waiting & ~pending;
  assign grant = state == STATE_IDLE && credit_ok && slot_ok && |eligible;

  // round robin from the source after the last granted
  logic [2:0] choice;

  always_comb begin
    choice = source;
    for (int step = 7; step >= 1; step--) begin
      if (eligible[3'(source + 3'(step))]) begin
        choice = 3'(source + 3'(step));
      end
    end
  end

  // request of the cell at pointer
  assign request = (state == STATE_HEADER || state == STATE_BODY) && credit_ok && slot_ok;
  assign request_bank = pointer[2:0];
  assign request_descriptor = {2'b00, state == STATE_HEADER, OUTPUT, next_slot, source, OUTPUT, pointer[17:3]};

  // granted VOQ
  logic [18:0] readable_selected;
  logic [18:0] pointer_next;
  logic [18:0] difference;
  logic        drained;

  assign readable_selected = readable[source];
  assign pointer_next = pointer + 19'd1;
  assign difference = readable_selected - pointer;
  assign drained = difference == 19'd1;

  // header verdict
  // The room registers trail readable by one cycle. A header is requested only once its whole packet is readable, so a good header always fits.
  logic flush;

  assign header_match = header_valid && state == STATE_HEADER_WAIT && header_slot == {OUTPUT, waited_slot};
  assign header_keep = header_good && (room_large || header_cells <= room_cells);
  assign flush = header_match && !header_keep;

  // credit count with returns applied
  logic [10:0] credits_returned;

  assign credits_returned = credits + 11'(credit_pulse) + 11'(credit_return);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      source <= 3'd0;
      pointer <= 19'd0;
      next_slot <= 5'd0;
      waited_slot <= 5'd0;
      remaining <= 5'd0;
      used <= 6'd0;
      room_large <= 1'b0;
      room_cells <= 6'd0;
      credits <= 11'd32;  // CREDIT_INIT reset value
      waiting <= 8'd0;
      pending <= 8'd0;
      head <= '0;
    end else begin
      // cells readable past the header
      room_large <= |difference[18:5];
      room_cells <= {1'b0, difference[4:0]} + 6'd1;

      // sequence per packet
      case (state)
        STATE_IDLE: begin
          if (grant) begin
            state <= STATE_HEADER;
            source <= choice;
            pointer <= head[choice];
          end
        end
        STATE_HEADER: begin
          if (request_taken) begin
            state <= STATE_HEADER_WAIT;
            waited_slot <= next_slot;
            pointer <= pointer_next;
          end
        end
        STATE_HEADER_WAIT: begin
          if (header_match) begin
            if (header_keep) begin
              remaining <= 5'(header_cells - 6'd1);
              state <= header_cells == 6'd1 ? STATE_IDLE : STATE_BODY;
            end else begin
              pointer <= readable_selected;
              state <= STATE_IDLE;
            end
          end
        end
        STATE_BODY: begin
          if (request_taken) begin
            pointer <= pointer_next;
            remaining <= remaining - 5'd1;
            if (remaining == 5'd1) begin
              state <= STATE_IDLE;
            end
          end
        end
      endcase

      // reorder slots in circular order
      if (request_taken) begin
        next_slot <= next_slot + 5'd1;
      end
      used <= used + 6'(request_taken) - 6'(slot_release);

      // credits, loaded until traffic starts
      if (!enable) begin
        credits <= {1'b0, credit_init};
      end else if (request_taken) begin
        credits <= credits_returned - 11'd1;
      end else begin
        credits <= credits_returned;
      end

      // VOQ state of this output
      for (int s = 0; s < 8; s++) begin
        if (source == 3'(s) && request_taken) begin
          head[s] <= pointer_next;
        end else if (source == 3'(s) && flush) begin
          head[s] <= readable_selected;
        end

        if (retire_hit[s]) begin
          waiting[s] <= 1'b1;
        end else if (source == 3'(s) && (request_taken && drained || flush)) begin
          waiting[s] <= 1'b0;
        end

        if (source == 3'(s) && flush) begin
          pending[s] <= 1'b1;
        end else if (flush_done[s]) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

endmodule
