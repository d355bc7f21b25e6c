// Refresh control
module pbc_scheduler_refresh (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        init_done,
  input  logic [11:0] t_refi,

  // bank state from the selector
  input  logic        any_open,
  input  logic        all_precharge_ready,
  input  logic        all_activate_ready,

  // selection stops while block is 1
  output logic        block,
  output logic        precharge_all,
  output logic        refresh
);

  // refresh interval in DRAM clocks, two a cycle
  // The register is static while enabled, so its derived values are registered
  // and the counter needs one comparison and one addition.
  logic [12:0] due_threshold;
  logic [12:0] wrap_step;
  logic [12:0] interval;
  logic        due;
  logic [3:0]  owed;

  assign due = interval >= due_threshold;

  // sequence states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_CLOSE = 2'd1;
  localparam logic [1:0] STATE_REFRESH = 2'd2;

  logic [1:0] state;
  logic [1:0] state_next;

  assign precharge_all = (state == STATE_CLOSE) & any_open & all_precharge_ready;
  assign refresh = (state == STATE_REFRESH) & all_activate_ready;

  // close the banks, then refresh
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (init_done & (owed != 4'd0)) begin
          state_next = STATE_CLOSE;
        end
      end
      STATE_CLOSE: begin
        if (~any_open | all_precharge_ready) begin
          state_next = STATE_REFRESH;
        end
      end
      default: begin
        if (all_activate_ready) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // block is a register of its own because it starts the selector's critical loop
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      due_threshold <= '0;
      wrap_step <= '0;
      interval <= '0;
      owed <= '0;
      state <= STATE_IDLE;
      block <= 1'b1;
    end else begin
      due_threshold <= {1'b0, t_refi} - 13'd2;
      wrap_step <= 13'd2 - {1'b0, t_refi};
      state <= state_next;
      block <= ~init_done | (state_next != STATE_IDLE);

      // count the interval from the end of initialization
      if (init_done) begin
        interval <= interval + (due ? wrap_step : 13'd2);
        if (due & ~refresh) begin
          owed <= owed + 4'd1;
        end else if (~due & refresh) begin
          owed <= owed - 4'd1;
        end
      end
    end
  end

endmodule
