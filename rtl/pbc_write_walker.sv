// VOQ write walker
module pbc_write_walker (
  input  logic        clock,
  input  logic        reset_n,

  // committed packets
  input  logic        commit_valid,
  output logic        commit_ready,
  input  logic [5:0]  commit_queue,
  input  logic [7:0]  commit_slot,
  input  logic [5:0]  commit_cells,

  // tail of the walked VOQ
  input  logic [18:0] tail,
  output logic [5:0]  queue,
  output logic [5:0]  cells,
  output logic        load,
  input  logic        load_enable,

  // write descriptors
  input  logic [7:0]  write_space,
  output logic        push,
  output logic [2:0]  push_bank,
  output logic        write_push_valid,
  output logic [2:0]  write_push_bank,
  output logic [31:0] write_push_descriptor
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_PUSH
  } state_t;

  state_t      state;
  logic [7:0]  slot;
  logic [5:0]  remaining;
  logic [18:0] pointer;

  assign commit_ready = state == STATE_IDLE;
  assign load = state == STATE_LOAD;
  assign push_bank = pointer[2:0];
  assign push = state == STATE_PUSH && write_space[pointer[2:0]];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      queue <= 6'd0;
      cells <= 6'd0;
      slot <= 8'd0;
      remaining <= 6'd0;
      pointer <= 19'd0;
      write_push_valid <= 1'b0;
      write_push_bank <= 3'd0;
      write_push_descriptor <= 32'd0;
    end else begin
      // one packet at a time
      case (state)
        STATE_IDLE: begin
          if (commit_valid) begin
            state <= STATE_LOAD;
            queue <= commit_queue;
            cells <= commit_cells;
            slot <= commit_slot;
          end
        end
        STATE_LOAD: begin
          if (load_enable) begin
            state <= STATE_PUSH;
            pointer <= tail;
            remaining <= cells;
          end
        end
        STATE_PUSH: begin
          if (push) begin
            pointer <= pointer + 19'd1;
            slot <= slot + 8'd1;
            remaining <= remaining - 6'd1;
            if (remaining == 6'd1) begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // one cell a cycle, bank tail % 8
      write_push_valid <= push;
      write_push_bank <= pointer[2:0];
      write_push_descriptor <= {3'b000, slot, queue, pointer[17:3]};
    end
  end

endmodule
