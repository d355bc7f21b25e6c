// Pending table control
module pbc_pending_control (
  input  logic        clock,
  input  logic        reset_n,

  // descriptors from the input registers
  input  logic        write_push,
  input  logic [28:0] write_descriptor,
  input  logic        read_push,
  input  logic [29:0] read_descriptor,

  // pushes one cycle ahead, for the space flags
  input  logic        write_incoming,
  input  logic        read_incoming,
  output logic        write_space,
  output logic        read_space,

  // SRAM ports
  output logic        sram_write,
  output logic [7:0]  sram_write_address,
  output logic [31:0] sram_write_data,
  output logic        sram_read,
  output logic [7:0]  sram_read_address,
  input  logic [31:0] sram_read_data,

  // window refill
  input  logic [2:0]  write_fill_top,
  input  logic [2:0]  read_fill_top,
  output logic        write_window_push,
  output logic [28:0] write_window_data,
  output logic        read_window_push,
  output logic [29:0] read_window_data
);

  // FIFO state, write FIFO in words 0 to 127 and read FIFO in 128 to 255
  logic [6:0] write_head;
  logic [6:0] write_tail;
  logic [7:0] write_count;
  logic [6:0] read_head;
  logic [6:0] read_tail;
  logic [7:0] read_count;

  // refill reads in flight, one and two cycles old
  logic write_fetch_first;
  logic write_fetch_second;
  logic read_fetch_first;
  logic read_fetch_second;
  logic fetch_turn;

  // bypass an empty FIFO with nothing in flight
  logic write_bypass;
  logic read_bypass;
  logic write_store;
  logic read_store;

  assign write_bypass = write_push & (write_count == 8'd0) & ~write_fetch_first & ~write_fetch_second & ~write_fill_top[0];
  assign read_bypass = read_push & (read_count == 8'd0) & ~read_fetch_first & ~read_fetch_second & ~read_fill_top[0];
  assign write_store = write_push & ~write_bypass;
  assign read_store = read_push & ~read_bypass;

  // push into the SRAM
  assign sram_write = write_store | read_store;
  assign sram_write_address = read_store ? {1'b1, read_tail} : {1'b0, write_tail};
  assign sram_write_data = read_store ? {2'b00, read_descriptor} : {3'b000, write_descriptor};

  // room in a window for the reads in flight and one more
  logic write_room;
  logic read_room;

  always_comb begin
    case ({write_fetch_first, write_fetch_second})
      2'b00:   write_room = ~write_fill_top[0];
      2'b11:   write_room = ~write_fill_top[2];
      default: write_room = ~write_fill_top[1];
    endcase
    case ({read_fetch_first, read_fetch_second})
      2'b00:   read_room = ~read_fill_top[0];
      2'b11:   read_room = ~read_fill_top[2];
      default: read_room = ~read_fill_top[1];
    endcase
  end

  // refill read, alternating when both windows need one
  logic write_want;
  logic read_want;
  logic write_fetch;
  logic read_fetch;

  assign write_want = (write_count != 8'd0) & write_room;
  assign read_want = (read_count != 8'd0) & read_room;
  assign read_fetch = read_want & (~write_want | fetch_turn);
  assign write_fetch = write_want & ~read_fetch;

  assign sram_read = write_fetch | read_fetch;
  assign sram_read_address = read_fetch ? {1'b1, read_head} : {1'b0, write_head};

  // occupancy after this cycle
  logic [7:0] write_count_next;
  logic [7:0] read_count_next;

  always_comb begin
    write_count_next = write_count;
    if (write_store & ~write_fetch) begin
      write_count_next = write_count + 8'd1;
    end else if (~write_store & write_fetch) begin
      write_count_next = write_count - 8'd1;
    end
    read_count_next = read_count;
    if (read_store & ~read_fetch) begin
      read_count_next = read_count + 8'd1;
    end else if (~read_store & read_fetch) begin
      read_count_next = read_count - 8'd1;
    end
  end

  // FIFO registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      write_fetch_first <= 1'b0;
      write_fetch_second <= 1'b0;
      read_fetch_first <= 1'b0;
      read_fetch_second <= 1'b0;
      fetch_turn <= 1'b0;
      write_space <= 1'b0;
      read_space <= 1'b0;
    end else begin
      if (write_store) begin
        write_tail <= write_tail + 7'd1;
      end
      if (read_store) begin
        read_tail <= read_tail + 7'd1;
      end
      if (write_fetch) begin
        write_head <= write_head + 7'd1;
      end
      if (read_fetch) begin
        read_head <= read_head + 7'd1;
      end
      write_count <= write_count_next;
      read_count <= read_count_next;
      write_fetch_first <= write_fetch;
      write_fetch_second <= write_fetch_first;
      read_fetch_first <= read_fetch;
      read_fetch_second <= read_fetch_first;
      if (write_want & read_want) begin
        fetch_turn <= ~fetch_turn;
      end
      // keep two words free for the pushes already decided upstream
      write_space <= (write_count_next + {7'd0, write_incoming}) <= 8'd126;
      read_space <= (read_count_next + {7'd0, read_incoming}) <= 8'd126;
    end
  end

  // window pushes, SRAM data two cycles after the read
  assign write_window_push = write_fetch_second | write_bypass;
  assign write_window_data = write_fetch_second ? sram_read_data[28:0] : write_descriptor;
  assign read_window_push = read_fetch_second | read_bypass;
  assign read_window_data = read_fetch_second ? sram_read_data[29:0] : read_descriptor;

endmodule
