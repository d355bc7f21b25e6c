// Command spacing timer
module pbc_scheduler_timer #(
  parameter int EVENTS = 1,
  parameter int WIDTH = 6
) (
  input  logic                    clock,
  input  logic                    reset_n,

  // at most one event a cycle
  input  logic [EVENTS-1:0]       event_valid,

  // cycles to wait after each event, less one
  input  logic [EVENTS*WIDTH-1:0] hold,

  output logic                    ready
);

  logic [WIDTH-1:0] remaining;
  logic [WIDTH-1:0] decremented;
  logic             almost_ready;

  assign decremented = (remaining == '0) ? '0 : remaining - 1'b1;
  assign almost_ready = remaining <= WIDTH'(1);

  // next values for each event, ahead of the selection
  logic [WIDTH-1:0] longer [EVENTS];
  logic [EVENTS-1:0] ready_after;

  always_comb begin
    for (int index = 0; index < EVENTS; index++) begin
      longer[index] = (hold[index*WIDTH +: WIDTH] > decremented) ? hold[index*WIDTH +: WIDTH] : decremented;
      ready_after[index] = almost_ready & (hold[index*WIDTH +: WIDTH] == '0);
    end
  end

  // pick by the event
  logic [WIDTH-1:0] remaining_next;
  logic             ready_next;

  always_comb begin
    remaining_next = (event_valid == '0) ? decremented : '0;
    ready_next = (event_valid == '0) & almost_ready;
    for (int index = 0; index < EVENTS; index++) begin
      remaining_next = remaining_next | ({WIDTH{event_valid[index]}} & longer[index]);
      ready_next = ready_next | (event_valid[index] & ready_after[index]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remaining <= '0;
      ready <= 1'b1;
    end else begin
      remaining <= remaining_next;
      ready <= ready_next;
    end
  end

endmodule
