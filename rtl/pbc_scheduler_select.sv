// Command selector
module pbc_scheduler_select (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         init_done,

  // timing registers in DRAM clocks
  input  logic [5:0]   t_rcd,
  input  logic [5:0]   t_rp,
  input  logic [5:0]   t_ras,
  input  logic [5:0]   t_rc,
  input  logic [5:0]   t_rrd,
  input  logic [5:0]   t_faw,
  input  logic [5:0]   t_wr,
  input  logic [5:0]   t_wtr,
  input  logic [5:0]   t_rtp,
  input  logic [7:0]   t_rfc,

  // write window candidates
  input  logic [7:0]   write_old,
  input  logic [7:0]   write_valid,
  input  logic [7:0]   write_valid_next,
  input  logic [7:0]   write_column_ready,
  input  logic [7:0]   write_activate,
  input  logic [7:0]   write_precharge,
  input  logic [111:0] write_row,
  input  logic [55:0]  write_column,
  input  logic [63:0]  write_slot,

  // read window candidates
  input  logic [7:0]   read_old,
  input  logic [7:0]   read_valid,
  input  logic [7:0]   read_valid_next,
  input  logic [7:0]   read_column_ready,
  input  logic [7:0]   read_activate,
  input  logic [7:0]   read_precharge,
  input  logic [111:0] read_row,
  input  logic [55:0]  read_column,
  input  logic [63:0]  read_slot,
  input  logic [7:0]   read_header,

  // removal of the selected column candidate
  output logic [7:0]   write_remove,
  output logic [7:0]   read_remove,

  // open rows
  output logic [7:0]   bank_open,
  output logic [111:0] bank_row,

  // refresh, block also covers initialization
  input  logic         refresh_block,
  input  logic         refresh_precharge_all,
  input  logic         refresh_refresh,
  output logic         any_open,
  output logic         all_precharge_ready,
  output logic         all_activate_ready,

  // selected command
  output logic         command_valid,
  output logic [2:0]   command_code,
  output logic [2:0]   command_bank,
  output logic [13:0]  command_address,
  output logic [7:0]   command_slot,
  output logic         command_header
);

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_ACTIVATE = 3'b011;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;

  // column commands in a batch before the other direction may take over
  localparam logic [4:0] BATCH_LIMIT = 5'd16;

  // cycles to wait less one, from a spacing in DRAM clocks counted from phase 0
  function automatic logic [7:0] hold_cycles(input logic [8:0] clocks);
    logic [8:0] less;
    less = (clocks == 9'd0) ? 9'd0 : clocks - 9'd1;
    return 8'(less >> 1);
  endfunction

  // spacings in cycles, registered because the registers are static
  // READ goes on phase 0 and WRITE on phase 1, so WRITE spacings count from
  // one clock later: a write burst ends WL + 4 = 7 clocks after its phase 0.
  logic [5:0] hold_rcd_read;
  logic [5:0] hold_rcd_write;
  logic [5:0] hold_rp;
  logic [5:0] hold_rp_all;
  logic [5:0] hold_ras;
  logic [5:0] hold_rc;
  logic [5:0] hold_rrd;
  logic [5:0] hold_faw;
  logic [5:0] hold_wr;
  logic [5:0] hold_wtr;
  logic [5:0] hold_rtp;
  logic [7:0] hold_rfc;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_rcd_read <= '0;
      hold_rcd_write <= '0;
      hold_rp <= '0;
      hold_rp_all <= '0;
      hold_ras <= '0;
      hold_rc <= '0;
      hold_rrd <= '0;
      hold_faw <= '0;
      hold_wr <= '0;
      hold_wtr <= '0;
      hold_rtp <= '0;
      hold_rfc <= '0;
    end else begin
      hold_rcd_read <= 6'(hold_cycles({3'd0, t_rcd}));
      hold_rcd_write <= 6'(hold_cycles((t_rcd == 6'd0) ? 9'd0 : {3'd0, t_rcd} - 9'd1));
      hold_rp <= 6'(hold_cycles({3'd0, t_rp}));
      hold_rp_all <= 6'(hold_cycles({3'd0, t_rp} + 9'd1));
      hold_ras <= 6'(hold_cycles({3'd0, t_ras}));
      hold_rc <= 6'(hold_cycles({3'd0, t_rc}));
      hold_rrd <= 6'(hold_cycles({3'd0, t_rrd}));
      hold_faw <= 6'(hold_cycles({3'd0, t_faw}));
      hold_wr <= 6'(hold_cycles({3'd0, t_wr} + 9'd8));
      hold_wtr <= 6'(hold_cycles({3'd0, t_wtr} + 9'd8));
      hold_rtp <= 6'(hold_cycles(((t_rtp > 6'd2) ? {3'd0, t_rtp} : 9'd2) + 9'd2));
      hold_rfc <= hold_cycles({1'b0, t_rfc});
    end
  end

  // bus spacings: READ to READ and WRITE to WRITE 4 clocks, READ to WRITE 7
  localparam logic [5:0] HOLD_COLUMN = 6'd1;
  localparam logic [5:0] HOLD_READ_TO_WRITE = 6'd2;

  // registered selection state
  logic       direction;
  logic [4:0] batch_count;
  logic [7:0] mask;
  logic [7:0] column_above;
  logic [7:0] row_above;
  logic [7:0] activate_ok;
  logic [7:0] precharge_ok;
  logic [7:0] read_ok;
  logic [7:0] write_ok;
  logic       read_bus_ok;
  logic       write_bus_ok;
  logic       rrd_ok;
  logic       faw_ok;

  // candidates of the current direction and of the other one
  logic [7:0]  column_request;
  logic [7:0]  row_request;
  logic [7:0]  current_column_held;
  logic [7:0]  current_row_request;
  logic [7:0]  other_column_request;
  logic [7:0]  row_activate;
  logic [13:0] row_address [8];
  logic [6:0]  column_field [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic current_valid;
      logic current_activate;
      logic current_precharge;
      logic other_activate;
      logic other_precharge;
      logic from_current;
      logic from_other;
      logic column_ready;
      logic column_held;
      logic other_column_ready;
      logic bank_ready;
      logic row_timing_ok;
      logic [13:0] current_row;
      logic [13:0] other_row;

      current_valid = direction ? read_valid[bank] : write_valid[bank];
      current_activate = direction ? read_activate[bank] : write_activate[bank];
      current_precharge = direction ? read_precharge[bank] : write_precharge[bank];
      other_activate = direction ? write_activate[bank] : read_activate[bank];
      other_precharge = direction ? write_precharge[bank] : read_precharge[bank];
      column_held = direction ? (read_column_ready[bank] & read_ok[bank])
                              : (write_column_ready[bank] & write_ok[bank]);
      column_ready = column_held & (direction ? read_bus_ok : write_bus_ok);
      other_column_ready = direction ? (write_column_ready[bank] & write_ok[bank] & write_bus_ok)
                                     : (read_column_ready[bank] & read_ok[bank] & read_bus_ok);
      bank_ready = ~mask[bank] & ~refresh_block;

      column_request[bank] = bank_ready & column_ready;
      current_column_held[bank] = bank_ready & column_held;
      other_column_request[bank] = bank_ready & other_column_ready;

      // a bank left idle by the current direction prepares the other one
      from_current = current_activate | current_precharge;
      from_other = (other_activate | other_precharge) & ~current_valid;
      row_activate[bank] = from_current ? current_activate : other_activate;
      row_timing_ok = row_activate[bank] ? (activate_ok[bank] & rrd_ok & faw_ok) : precharge_ok[bank];
      row_request[bank] = bank_ready & (from_current | from_other) & row_timing_ok;
      current_row_request[bank] = bank_ready & from_current & row_timing_ok;

      current_row = direction ? read_row[14*bank +: 14] : write_row[14*bank +: 14];
      other_row = direction ? write_row[14*bank +: 14] : read_row[14*bank +: 14];
      row_address[bank] = from_current ? current_row : other_row;
      column_field[bank] = direction ? read_column[7*bank +: 7] : write_column[7*bank +: 7];
    end
  end

  // round robin over the banks
  function automatic logic [7:0] at_or_above(input logic [7:0] request);
    logic [7:0] prefix;
    prefix = request;
    prefix = prefix | (prefix << 1);
    prefix = prefix | (prefix << 2);
    prefix = prefix | (prefix << 4);
    return prefix;
  endfunction

  function automatic logic [7:0] first_one(input logic [7:0] request);
    return request & ~(at_or_above(request) << 1);
  endfunction

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] above);
    logic [7:0] upper;
    upper = request & above;
    return (upper != 8'd0) ? first_one(upper) : first_one(request);
  endfunction

  function automatic logic [7:0] banks_above(input logic [7:0] grant);
    return at_or_above(grant) << 1;
  endfunction

  // grants, column commands first
  logic [7:0] column_grant;
  logic [7:0] row_grant;
  logic       any_column;
  logic       any_row;
  logic [7:0] activate_grant;
  logic [7:0] precharge_grant;
  logic [7:0] read_grant;
  logic [7:0] write_grant;
  logic       any_activate;
  logic       any_read;
  logic       any_write;

  assign any_column = column_request != 8'd0;
  assign any_row = ~any_column & (row_request != 8'd0);
  assign column_grant = round_robin(column_request, column_above);
  assign row_grant = any_column ? 8'd0 : round_robin(row_request, row_above);
  assign activate_grant = row_grant & row_activate;
  assign precharge_grant = row_grant & ~row_activate;
  assign read_grant = direction ? column_grant : 8'd0;
  assign write_grant = direction ? 8'd0 : column_grant;
  assign any_activate = activate_grant != 8'd0;
  assign any_read = any_column & direction;
  assign any_write = any_column & ~direction;

  assign read_remove = read_grant;
  assign write_remove = write_grant;

  // bank timers
  for (genvar bank = 0; bank < 8; bank++) begin : gen_timer
    pbc_scheduler_timer #(
      .EVENTS(4),
      .WIDTH(8)
    ) u_activate (
      .clock(clock),
      .reset_n(reset_n),
      .event_valid({refresh_refresh, refresh_precharge_all, precharge_grant[bank], activate_grant[bank]}),
      .hold({hold_rfc, 2'd0, hold_rp_all, 2'd0, hold_rp, 2'd0, hold_rc}),
      .ready(activate_ok[bank])
    );

    pbc_scheduler_timer #(
      .EVENTS(3),
      .WIDTH(6)
    ) u_precharge (
      .clock(clock),
      .reset_n(reset_n),
      .event_valid({write_grant[bank], read_grant[bank], activate_grant[bank]}),
      .hold({hold_wr, hold_rtp, hold_ras}),
      .ready(precharge_ok[bank])
    );

    pbc_scheduler_timer #(
      .EVENTS(1),
      .WIDTH(6)
    ) u_read (
      .clock(clock),
      .reset_n(reset_n),
      .event_valid(activate_grant[bank]),
      .hold(hold_rcd_read),
      .ready(read_ok[bank])
    );

    pbc_scheduler_timer #(
      .EVENTS(1),
      .WIDTH(6)
    ) u_write (
      .clock(clock),
      .reset_n(reset_n),
      .event_valid(activate_grant[bank]),
      .hold(hold_rcd_write),
      .ready(write_ok[bank])
    );
  end

  // data bus timers
  pbc_scheduler_timer #(
    .EVENTS(2),
    .WIDTH(6)
  ) u_read_bus (
    .clock(clock),
    .reset_n(reset_n),
    .event_valid({any_write, any_read}),
    .hold({hold_wtr, HOLD_COLUMN}),
    .ready(read_bus_ok)
  );

  pbc_scheduler_timer #(
    .EVENTS(2),
    .WIDTH(6)
  ) u_write_bus (
    .clock(clock),
    .reset_n(reset_n),
    .event_valid({any_write, any_read}),
    .hold({HOLD_COLUMN, HOLD_READ_TO_WRITE}),
    .ready(write_bus_ok)
  );

  // activate to activate
  pbc_scheduler_timer #(
    .EVENTS(1),
    .WIDTH(6)
  ) u_rrd (
    .clock(clock),
    .reset_n(reset_n),
    .event_valid(any_activate),
    .hold(hold_rrd),
    .ready(rrd_ok)
  );

  // four activates in a window, one timer per activate in turn
  // A timer is loaded one cycle after its ACTIVATE, one less, to keep the
  // load off the selection loop. It is read again only three ACTIVATEs later.
  logic [5:0] faw_remaining [4];
  logic [5:0] hold_faw_late;
  logic [1:0] faw_pointer;
  logic [1:0] faw_pointer_next;
  logic       faw_load;
  logic       faw_free_now;
  logic       faw_free_after;

  assign hold_faw_late = (hold_faw == 6'd0) ? 6'd0 : hold_faw - 6'd1;
  assign faw_pointer_next = faw_pointer + 2'd1;
  assign faw_free_now = faw_remaining[faw_pointer] <= 6'd1;
  assign faw_free_after = faw_remaining[faw_pointer_next] <= 6'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      faw_pointer <= '0;
      faw_load <= 1'b0;
      faw_ok <= 1'b1;
      for (int index = 0; index < 4; index++) begin
        faw_remaining[index] <= '0;
      end
    end else begin
      faw_load <= any_activate;
      for (int index = 0; index < 4; index++) begin
        if (faw_load & (faw_pointer == 2'(index + 1))) begin
          faw_remaining[index] <= hold_faw_late;
        end else if (faw_remaining[index] != 6'd0) begin
          faw_remaining[index] <= faw_remaining[index] - 6'd1;
        end
      end
      if (any_activate) begin
        faw_pointer <= faw_pointer_next;
      end
      faw_ok <= any_activate ? faw_free_after : faw_free_now;
    end
  end

  // open rows
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_open <= '0;
      bank_row <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (refresh_precharge_all | precharge_grant[bank]) begin
          bank_open[bank] <= 1'b0;
        end else if (activate_grant[bank]) begin
          bank_open[bank] <= 1'b1;
        end
        if (activate_grant[bank]) begin
          bank_row[14*bank +: 14] <= row_address[bank];
        end
      end
    end
  end

  // refresh conditions from registered state
  assign any_open = bank_open != 8'd0;
  assign all_precharge_ready = (~bank_open | precharge_ok) == 8'hff;
  assign all_activate_ready = activate_ok == 8'hff;

  // batch direction
  // Waiting comes from the candidates being registered, so that a lone request
  // turns the direction in time for its candidate. Legal and old come from the
  // registered candidates and timers. The current direction's own data bus
  // spacing does not make it idle, or every turnaround would turn it back.
  logic write_waiting;
  logic read_waiting;
  logic current_waiting;
  logic other_waiting;
  logic current_legal;
  logic other_legal;
  logic current_old;
  logic other_old;
  logic batch_full;
  logic turn;

  assign write_waiting = write_valid_next != 8'd0;
  assign read_waiting = read_valid_next != 8'd0;
  assign current_waiting = direction ? read_waiting : write_waiting;
  assign other_waiting = direction ? write_waiting : read_waiting;
  assign current_legal = (current_column_held | current_row_request) != 8'd0;
  assign other_legal = other_column_request != 8'd0;
  assign current_old = (direction ? read_old : write_old) != 8'd0;
  assign other_old = (direction ? write_old : read_old) != 8'd0;
  assign batch_full = batch_count == BATCH_LIMIT;
  assign turn = (other_waiting & (~current_waiting | batch_full | (other_old & ~current_old)))
              | (other_legal & ~current_legal & ~current_old);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      direction <= 1'b0;
      batch_count <= '0;
      mask <= '0;
      column_above <= '0;
      row_above <= '0;
    end else begin
      if (turn) begin
        direction <= ~direction;
        batch_count <= '0;
      end else if (any_column & ~batch_full) begin
        batch_count <= batch_count + 5'd1;
      end
      mask <= column_grant | row_grant;
      if (any_column) begin
        column_above <= banks_above(column_grant);
      end
      if (any_row) begin
        row_above <= banks_above(row_grant);
      end
    end
  end

  // selected command fields
  // Each bank offers one address ahead of the grant, so that the grant only
  // has to pick it: the column if any column command wins, else the row of an
  // ACTIVATE, and zero for a PRECHARGE, whose bit 10 must stay 0.
  logic [7:0]  granted;
  logic [13:0] offered_address [8];
  logic [2:0]  granted_bank;
  logic [13:0] granted_address;
  logic [7:0]  granted_slot;
  logic        granted_header;

  assign granted = column_grant | row_grant;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (any_column) begin
        offered_address[bank] = {4'd0, column_field[bank], 3'd0};
      end else if (row_activate[bank]) begin
        offered_address[bank] = row_address[bank];
      end else begin
        offered_address[bank] = '0;
      end
    end
  end

  always_comb begin
    granted_bank = '0;
    granted_address = '0;
    granted_slot = '0;
    granted_header = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      granted_bank = granted_bank | ({3{granted[bank]}} & 3'(bank));
      granted_address = granted_address | ({14{granted[bank]}} & offered_address[bank]);
      granted_slot = granted_slot | ({8{column_grant[bank]}}
                   & (direction ? read_slot[8*bank +: 8] : write_slot[8*bank +: 8]));
      granted_header = granted_header | (read_grant[bank] & read_header[bank]);
    end
  end

  // command register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_code <= '0;
      command_bank <= '0;
      command_address <= '0;
      command_slot <= '0;
      command_header <= 1'b0;
    end else begin
      command_valid <= init_done & (any_column | any_row | refresh_precharge_all | refresh_refresh);
      command_bank <= granted_bank;
      command_slot <= granted_slot;
      command_header <= granted_header;
      command_address <= granted_address | (refresh_precharge_all ? 14'h0400 : 14'h0000);
      if (any_column) begin
        command_code <= direction ? COMMAND_READ : COMMAND_WRITE;
      end else if (any_row) begin
        command_code <= any_activate ? COMMAND_ACTIVATE : COMMAND_PRECHARGE;
      end else if (refresh_precharge_all) begin
        command_code <= COMMAND_PRECHARGE;
      end else begin
        command_code <= COMMAND_REFRESH;
      end
    end
  end

endmodule
