// Scheduler window
module pbc_window #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 30
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_enable,

  // refill from the pending table
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic [2:0]            fill_top,

  // bank state from the selector
  input  logic                  bank_open,
  input  logic [13:0]           bank_row,

  // selection of the candidate
  input  logic                  remove,

  // registered candidate
  output logic                  candidate_old,
  output logic                  candidate_valid,
  output logic                  candidate_valid_next,
  output logic                  candidate_column_ready,
  output logic                  candidate_activate,
  output logic                  candidate_precharge,
  output logic [13:0]           candidate_row,
  output logic [6:0]            candidate_column,
  output logic [WIDTH-22:0]     candidate_tag
);

  // descriptor fields
  localparam int ROW_LOW = 7;
  localparam int TAG_LOW = 21;

  // the oldest entry is old after 256 cycles as the oldest
  localparam int AGE_BITS = 8;

  // entries, oldest at index 0
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] used;

  // removal of the entry selected in the previous cycle
  // The shift pattern is registered whole, so that each entry's collapse mux is
  // driven by a flop of its own and not by one removal flag fanned out to all.
  logic             remove_pending;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] candidate_from;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remove_pending <= 1'b0;
      shift <= '0;
    end else begin
      remove_pending <= remove;
      shift <= remove ? candidate_from : '0;
    end
  end

  // row hits of the stored entries
  logic [DEPTH-1:0] hit;
  logic             push_hit;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      hit[index] = entry[index][ROW_LOW +: 14] == bank_row;
    end
  end

  assign push_hit = push_data[ROW_LOW +: 14] == bank_row;

  // collapse over the removed entry
  logic [WIDTH-1:0] kept [DEPTH];
  logic [DEPTH-1:0] kept_used;
  logic [DEPTH-1:0] kept_hit;

  always_comb begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      kept[index] = shift[index] ? entry[index + 1] : entry[index];
      kept_used[index] = shift[index] ? used[index + 1] : used[index];
      kept_hit[index] = shift[index] ? hit[index + 1] : hit[index];
    end
    kept[DEPTH - 1] = entry[DEPTH - 1];
    kept_used[DEPTH - 1] = used[DEPTH - 1] & ~shift[DEPTH - 1];
    kept_hit[DEPTH - 1] = hit[DEPTH - 1];
  end

  // append at the first free entry
  logic [DEPTH-1:0] append;
  logic [WIDTH-1:0] next_entry [DEPTH];
  logic [DEPTH-1:0] next_used;

  always_comb begin
    append[0] = push & ~kept_used[0];
    for (int index = 1; index < DEPTH; index++) begin
      append[index] = push & kept_used[index - 1] & ~kept_used[index];
    end
    for (int index = 0; index < DEPTH; index++) begin
      next_entry[index] = append[index] ? push_data : kept[index];
    end
    next_used = kept_used | append;
  end

  // gated entry registers
  logic write_enable;
  logic gated_clock;

  assign write_enable = push | remove_pending;

  pbc_clock_gate u_gate (
    .clock(clock),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      used <= '0;
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= '0;
      end
    end else begin
      used <= next_used;
      for (int index = 0; index < DEPTH; index++) begin
        entry[index] <= next_entry[index];
      end
    end
  end

  assign fill_top = {used[DEPTH-3], used[DEPTH-2], used[DEPTH-1]};

  // cycles that the oldest entry has been the oldest, saturating
  logic [AGE_BITS-1:0] head_wait;
  logic                head_old;

  assign head_old = &head_wait;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_wait <= '0;
    end else if (~used[0] | shift[0]) begin
      head_wait <= '0;
    end else if (~head_old) begin
      head_wait <= head_wait + 1'b1;
    end
  end

  // an old entry that stays the oldest is served before any row hit
  logic force_oldest;

  assign force_oldest = head_old & ~shift[0];
  assign candidate_old = head_old;

  // oldest row hit among the kept entries, parallel prefix
  // The appended descriptor is the youngest, so it only counts when no kept
  // entry hits; this keeps the push decision out of the priority search.
  logic [DEPTH-1:0] kept_open_hit;
  logic [DEPTH-1:0] hit_at_or_above;
  logic [DEPTH-1:0] first_hit;
  logic             kept_any_hit;
  logic             push_open_hit;
  logic             any_hit;

  assign kept_open_hit = kept_hit & kept_used & {DEPTH{bank_open}} & {{(DEPTH-1){~force_oldest}}, 1'b1};

  always_comb begin
    hit_at_or_above = kept_open_hit;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      hit_at_or_above = hit_at_or_above | (hit_at_or_above << span);
    end
  end

  assign first_hit = kept_open_hit & ~(hit_at_or_above << 1);
  assign kept_any_hit = hit_at_or_above[DEPTH - 1];
  assign push_open_hit = push & push_hit & bank_open & ~force_oldest;
  assign any_hit = kept_any_hit | push_open_hit;

  // fields of the hit entry
  logic [6:0]        hit_column;
  logic [WIDTH-22:0] hit_tag;

  always_comb begin
    hit_column = '0;
    hit_tag = '0;
    for (int index = 0; index < DEPTH; index++) begin
      hit_column = hit_column | ({7{first_hit[index]}} & kept[index][6:0]);
      hit_tag = hit_tag | ({(WIDTH-21){first_hit[index]}} & kept[index][WIDTH-1:TAG_LOW]);
    end
    if (!kept_any_hit) begin
      hit_column = push_data[6:0];
      hit_tag = push_data[WIDTH-1:TAG_LOW];
    end
  end

  // candidate register
  // Without a hit the candidate is the oldest entry, which the selector removes
  // only after a column command, so its index is needed for hits alone.
  logic [DEPTH-1:0] hit_from;

  assign hit_from = kept_any_hit ? hit_at_or_above : ~kept_used;
  assign candidate_valid_next = next_used[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_column_ready <= 1'b0;
      candidate_activate <= 1'b0;
      candidate_precharge <= 1'b0;
      candidate_row <= '0;
      candidate_column <= '0;
      candidate_tag <= '0;
      candidate_from <= '0;
    end else begin
      candidate_valid <= next_used[0];
      candidate_column_ready <= any_hit;
      candidate_activate <= next_used[0] & ~bank_open;
      candidate_precharge <= next_used[0] & bank_open & ~any_hit;
      candidate_row <= kept_used[0] ? kept[0][ROW_LOW +: 14] : push_data[ROW_LOW +: 14];
      candidate_column <= hit_column;
      candidate_tag <= hit_tag;
      candidate_from <= hit_from;
    end
  end

endmodule
