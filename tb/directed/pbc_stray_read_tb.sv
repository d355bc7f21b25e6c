// Stray read data testbench
module pbc_stray_read_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string BENCH = "pbc_stray_read_tb";
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED = 10'h032;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h033;
  localparam logic [9:0] ADDRESS_HEADER_FLUSH = 10'h034;
  localparam logic [9:0] ADDRESS_CREDIT = 10'h040;
  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam longint WATCHDOG_CYCLES = 100000;

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_ACTIVATE = 3'b011;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;

  // scenario
  localparam int CREDIT_INIT = 32;
  localparam int SOURCE = 2;
  localparam int READ_LATENCY_LIMIT = 10;
  localparam int PHY_READ_LATENCY = 3;
  localparam int QUIET_CYCLES = 60;
  localparam int DELIVERY_LIMIT = 600;

  // Offsets of the stray word from the READ's cycle. A word from 7 cycles before to the READ's own cycle must be
  // ignored. The last three (2, 1 and 0 cycles before) come after the read has been issued inside the block, so they
  // are the ones that can be taken for its data.
  localparam int EARLIEST_OFFSET = -7;
  localparam int OFFSETS = 1 - EARLIEST_OFFSET;
  localparam int ROUNDS = 2;
  localparam int ATTEMPTS = 3;
  localparam int NO_OFFSET = 1000;

  // clocks and resets
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  longint cycle;

  // register port
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // scan
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // DFI
  logic [13:0]  dfi_address_p0;
  logic [13:0]  dfi_address_p1;
  logic [2:0]   dfi_bank_p0;
  logic [2:0]   dfi_bank_p1;
  logic         dfi_cs_n_p0;
  logic         dfi_cs_n_p1;
  logic         dfi_ras_n_p0;
  logic         dfi_ras_n_p1;
  logic         dfi_cas_n_p0;
  logic         dfi_cas_n_p1;
  logic         dfi_we_n_p0;
  logic         dfi_we_n_p1;
  logic         dfi_cke_p0;
  logic         dfi_cke_p1;
  logic         dfi_odt_p0;
  logic         dfi_odt_p1;
  logic         dfi_init_start;
  logic         dfi_init_complete;
  logic         dfi_wrdata_en_p0;
  logic         dfi_wrdata_en_p1;
  logic [143:0] dfi_wrdata_p0;
  logic [143:0] dfi_wrdata_p1;
  logic         dfi_rddata_en_p0;
  logic         dfi_rddata_en_p1;
  logic [143:0] dfi_rddata_w0;
  logic [143:0] dfi_rddata_w1;
  logic         dfi_rddata_valid_w0;
  logic         dfi_rddata_valid_w1;
  logic         dram_checks;

  // read data of the DRAM model, and the stray word laid over it
  logic [143:0] model_rddata_w0;
  logic [143:0] model_rddata_w1;
  logic         model_rddata_valid_w0;
  logic         model_rddata_valid_w1;
  logic         stray_valid;
  logic [287:0] stray_data;

  // streams and credits
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [2:0]   s_axis_tid;
  logic [2:0]   s_axis_tdest;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [2:0]   m_axis_tid;
  logic [2:0]   m_axis_tdest;
  logic         m_axis_tuser;
  logic [7:0]   credit;

  pbc dut (.*);

  pbc_dram_model u_dram (
    .*,
    .enable_checks(dram_checks),
    .dfi_rddata_w0(model_rddata_w0),
    .dfi_rddata_w1(model_rddata_w1),
    .dfi_rddata_valid_w0(model_rddata_valid_w0),
    .dfi_rddata_valid_w1(model_rddata_valid_w1)
  );

  assign dfi_rddata_valid_w0 = model_rddata_valid_w0 | stray_valid;
  assign dfi_rddata_valid_w1 = model_rddata_valid_w1 | stray_valid;
  assign dfi_rddata_w0 = stray_valid ? stray_data[143:0] : model_rddata_w0;
  assign dfi_rddata_w1 = stray_valid ? stray_data[287:144] : model_rddata_w1;

  initial begin
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tid = '0;
    s_axis_tdest = '0;
    m_axis_tready = 1'b1;
    credit = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    dram_checks = 1'b0;
    stray_valid = 1'b0;
    stray_data = '0;
  end

  // failures
  int error_count;
  string first_error;

  function automatic void fail(string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    $display("[%0d] error: %s", cycle, message);
  endfunction

  task automatic finish();
    if (u_dram.error_count != 0) begin
      fail($sformatf("the DRAM model counted %0d violations", u_dram.error_count));
    end
    if (error_count == 0) begin
      $display("PASS %s", BENCH);
      $finish;
    end else begin
      $display("FAIL %s: %s (%0d errors)", BENCH, first_error, error_count);
      $fatal(1, "%s failed", BENCH);
    end
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    #0.1;
    forever begin
      #4.0;
      core_clk = ~core_clk;
    end
  end

  // reg_clk starts at an odd phase of core_clk
  initial begin
    reg_clk = 1'b0;
    #13.3;
    forever begin
      #20.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    cycle = 0;
    error_count = 0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: not finished within %0d cycles", WATCHDOG_CYCLES));
      finish();
    end
  end

  // packets of one source for output 0
  class packet_c;
    int number;
    int length;
    byte unsigned data[];
    int bank;
    int row;
    int column;
    bit delivered;

    function new(int number, int length);
      this.number = number;
      this.length = length;
      data = new[length];
      foreach (data[i]) begin
        data[i] = 8'($urandom);
      end
      bank = -1;
      row = -1;
      column = -1;
      delivered = 1'b0;
    endfunction

    function int beats();
      return (length + 15) / 16;
    endfunction
  endclass

  int packets_made;
  packet_c expected[$];

  initial begin
    packets_made = 0;
  end

  // one-cell packets, 1 to 48 bytes
  function automatic packet_c new_packet();
    packet_c packet;
    packets_made++;
    packet = new(packets_made, 1 + int'($urandom % 48));
    return packet;
  endfunction

  // ingress stream
  task automatic send_packet(packet_c packet);
    @(posedge core_clk);
    expected.push_back(packet);
    for (int beat = 0; beat < packet.beats(); beat++) begin
      logic [127:0] word;
      logic [15:0] keep;
      word = '0;
      keep = '0;
      for (int j = 0; j < 16; j++) begin
        if (16 * beat + j < packet.length) begin
          word[8 * j +: 8] = packet.data[16 * beat + j];
          keep[j] = 1'b1;
        end
      end
      s_axis_tvalid <= #(DRIVE_DELAY) 1'b1;
      s_axis_tdata <= #(DRIVE_DELAY) word;
      s_axis_tkeep <= #(DRIVE_DELAY) keep;
      s_axis_tlast <= #(DRIVE_DELAY) beat == packet.beats() - 1;
      s_axis_tid <= #(DRIVE_DELAY) 3'(SOURCE);
      s_axis_tdest <= #(DRIVE_DELAY) 3'd0;
      do begin
        @(posedge core_clk);
      end while (s_axis_tready !== 1'b1);
    end
    s_axis_tvalid <= #(DRIVE_DELAY) 1'b0;
    s_axis_tlast <= #(DRIVE_DELAY) 1'b0;
  endtask

  // egress stream: bytes, length, order, source and output of every packet
  int delivered;
  logic [127:0] egress_data[$];
  logic [15:0] egress_keep[$];
  bit egress_port_error;

  initial begin
    delivered = 0;
    egress_port_error = 1'b0;
  end

  function automatic void check_egress(bit user);
    packet_c packet;
    int beats;
    int length;
    logic [15:0] last_keep;
    beats = egress_data.size();
    last_keep = egress_keep[beats - 1];
    if (expected.size() == 0) begin
      fail($sformatf("egress: packet of %0d beats with none expected", beats));
      egress_data.delete();
      egress_keep.delete();
      return;
    end
    packet = expected.pop_front();
    for (int beat = 0; beat < beats - 1; beat++) begin
      if (egress_keep[beat] !== 16'hffff) begin
        fail($sformatf("egress: packet %0d beat %0d tkeep %h", packet.number, beat, egress_keep[beat]));
      end
    end
    if ($isunknown(last_keep) || last_keep == 16'd0 || (last_keep & (last_keep + 16'd1)) != 16'd0) begin
      fail($sformatf("egress: packet %0d last tkeep %h not contiguous from byte 0", packet.number, last_keep));
    end
    length = 16 * (beats - 1) + $countones(last_keep);
    if (length != packet.length) begin
      fail($sformatf("egress: packet %0d left with %0d bytes, expected %0d", packet.number, length, packet.length));
    end
    for (int i = 0; i < length && i < packet.length; i++) begin
      if (egress_data[i / 16][8 * (i % 16) +: 8] !== packet.data[i]) begin
        fail($sformatf("egress: packet %0d byte %0d is %h, expected %h", packet.number, i,
                       egress_data[i / 16][8 * (i % 16) +: 8], packet.data[i]));
        break;
      end
    end
    if (egress_port_error) begin
      fail($sformatf("egress: packet %0d left with tid or tdest other than %0d and 0", packet.number, SOURCE));
    end
    if (user !== 1'b0) begin
      fail($sformatf("egress: packet %0d left with m_axis_tuser set", packet.number));
    end
    packet.delivered = 1'b1;
    delivered++;
    egress_data.delete();
    egress_keep.delete();
    egress_port_error = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_data.push_back(m_axis_tdata);
      egress_keep.push_back(m_axis_tkeep);
      if (m_axis_tid !== 3'(SOURCE) || m_axis_tdest !== 3'd0) begin
        egress_port_error = 1'b1;
      end
      if (m_axis_tlast === 1'b1) begin
        check_egress(m_axis_tuser);
      end
    end
  end

  // DFI monitor: bank state, commands and read words
  bit row_open[8];
  int open_row[8];
  longint refreshes;
  longint reads;
  longint writes;
  longint model_words;
  longint last_read_cycle;
  int last_read_bank;
  int last_read_row;
  int last_read_column;
  longint last_write_cycle;
  int last_write_bank;
  int last_write_row;
  int last_write_column;

  initial begin
    for (int b = 0; b < 8; b++) begin
      row_open[b] = 1'b0;
      open_row[b] = -1;
    end
    refreshes = 0;
    reads = 0;
    writes = 0;
    model_words = 0;
    last_read_cycle = -1;
    last_write_cycle = -1;
  end

  function automatic void dfi_command(int phase, logic cs_n, logic [2:0] command, logic [2:0] bank,
                                      logic [13:0] address);
    if (cs_n !== 1'b0) begin
      return;
    end
    case (command)
      COMMAND_ACTIVATE: begin
        row_open[bank] = 1'b1;
        open_row[bank] = int'(address);
      end
      COMMAND_PRECHARGE: begin
        if (address[10]) begin
          for (int b = 0; b < 8; b++) begin
            row_open[b] = 1'b0;
          end
        end else begin
          row_open[bank] = 1'b0;
        end
      end
      COMMAND_REFRESH: begin
        refreshes++;
      end
      COMMAND_READ: begin
        if (phase != 0) begin
          fail("READ on phase 1");
        end
        reads++;
        last_read_cycle = cycle;
        last_read_bank = int'(bank);
        last_read_row = row_open[bank] ? open_row[bank] : -1;
        last_read_column = int'(address[9:0]);
      end
      COMMAND_WRITE: begin
        writes++;
        last_write_cycle = cycle;
        last_write_bank = int'(bank);
        last_write_row = row_open[bank] ? open_row[bank] : -1;
        last_write_column = int'(address[9:0]);
      end
      default: begin
      end
    endcase
  endfunction

  // stray word: planned cycle, cycle seen at the ports, and the credit pulse it belongs to
  bit stray_armed;
  longint stray_cycle;
  longint stray_seen_cycle;
  longint stray_credit_cycle;
  logic [287:0] stray_word;

  initial begin
    stray_armed = 1'b0;
    stray_cycle = -1;
    stray_seen_cycle = -1;
    stray_credit_cycle = -1;
    stray_word = '0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      dfi_command(0, dfi_cs_n_p0, {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0}, dfi_bank_p0, dfi_address_p0);
      dfi_command(1, dfi_cs_n_p1, {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1}, dfi_bank_p1, dfi_address_p1);
      if (model_rddata_valid_w0 === 1'b1) begin
        model_words++;
      end
      if (stray_valid === 1'b1) begin
        stray_seen_cycle = cycle;
        if (model_rddata_valid_w0 === 1'b1 || model_rddata_valid_w1 === 1'b1) begin
          fail("bench: the stray word met a word of the DRAM model");
        end
      end
    end

    // Drive the stray word for the next cycle only while its READ has not been seen, so that it always lands in
    // or before the READ's cycle.
    if (stray_armed && cycle + 1 == stray_cycle && last_read_cycle < stray_credit_cycle) begin
      stray_valid <= #(DRIVE_DELAY) 1'b1;
      stray_data <= #(DRIVE_DELAY) stray_word;
    end else begin
      stray_valid <= #(DRIVE_DELAY) 1'b0;
      stray_data <= #(DRIVE_DELAY) '0;
    end
  end

  // register port
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int count;
    rdata = '0;
    @(posedge reg_clk);
    count = 0;
    while (reg_ack !== 1'b0 && count < 400) begin
      @(posedge reg_clk);
      count++;
    end
    reg_write <= #(DRIVE_DELAY) write;
    reg_addr <= #(DRIVE_DELAY) address;
    reg_wdata <= #(DRIVE_DELAY) data;
    reg_req <= #(DRIVE_DELAY) 1'b1;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < 400);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of address %h: no reg_ack after %0d reg_clk cycles", write ? "write" : "read",
                     address, count));
      reg_req <= #(DRIVE_DELAY) 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req <= #(DRIVE_DELAY) 1'b0;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b0 && count < 400);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("register access of address %h: reg_ack still 1 after reg_req fell", address));
    end
  endtask

  task automatic register_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(logic [9:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] expected_value, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected_value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected_value));
    end
  endtask

  // common steps
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_refresh();
    longint start;
    longint seen;
    start = cycle;
    seen = refreshes;
    while (refreshes == seen && cycle - start < 3000) begin
      @(posedge core_clk);
    end
    if (refreshes == seen) begin
      fail("no REFRESH within 3000 cycles");
    end
  endtask

  // send a packet and take its bank, row and column from its WRITE
  task automatic place(packet_c packet);
    longint start;
    longint seen;
    seen = writes;
    send_packet(packet);
    start = cycle;
    while (writes == seen && cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (writes != seen + 1) begin
      fail($sformatf("packet %0d: %0d WRITE commands, expected 1", packet.number, writes - seen));
      return;
    end
    packet.bank = last_write_bank;
    packet.row = last_write_row;
    packet.column = last_write_column;
  endtask

  // One credit pulse on output 0, and a stray word planned the given number of cycles after it. Returns the cycle
  // in which pbc samples the pulse.
  task automatic pulse_credit(input bit inject, input int distance, output longint pulse_cycle);
    @(posedge core_clk);
    credit <= #(DRIVE_DELAY) 8'h01;
    pulse_cycle = cycle + 1;
    if (inject) begin
      stray_credit_cycle = pulse_cycle;
      stray_cycle = pulse_cycle + distance;
      stray_armed = 1'b1;
    end
    @(posedge core_clk);
    credit <= #(DRIVE_DELAY) 8'h00;
  endtask

  // the READ of a packet's header after a credit pulse
  task automatic wait_read(longint pulse_cycle, packet_c packet, output longint read_cycle);
    longint seen;
    seen = reads;
    read_cycle = -1;
    while (last_read_cycle < pulse_cycle && cycle - pulse_cycle < 200) begin
      @(posedge core_clk);
    end
    if (last_read_cycle < pulse_cycle) begin
      fail($sformatf("packet %0d: no READ within 200 cycles of the credit pulse", packet.number));
      return;
    end
    read_cycle = last_read_cycle;
    if (last_read_bank != packet.bank || last_read_row != packet.row || last_read_column != packet.column) begin
      fail($sformatf("packet %0d: READ of bank %0d row %0d column %0d, expected bank %0d row %0d column %0d",
                     packet.number, last_read_bank, last_read_row, last_read_column, packet.bank, packet.row,
                     packet.column));
    end
    if (read_cycle - pulse_cycle > READ_LATENCY_LIMIT) begin
      fail($sformatf("packet %0d: READ %0d cycles after the credit pulse, more than %0d", packet.number,
                     read_cycle - pulse_cycle, READ_LATENCY_LIMIT));
    end
  endtask

  task automatic wait_delivered(packet_c packet, longint read_cycle);
    while (!packet.delivered && cycle - read_cycle < DELIVERY_LIMIT) begin
      @(posedge core_clk);
    end
    if (!packet.delivered) begin
      fail($sformatf("output 0 stopped: packet %0d (%0d bytes) not on m_axis within %0d cycles of its READ",
                     packet.number, packet.length, DELIVERY_LIMIT));
    end
  endtask

  // Bank idle with the header's row open, and every word of the earlier reads returned.
  task automatic check_ready(packet_c packet);
    if (!row_open[packet.bank] || open_row[packet.bank] != packet.row) begin
      fail($sformatf("packet %0d: bank %0d does not hold row %0d open before the credit", packet.number,
                     packet.bank, packet.row));
    end
    if (model_words != 2 * reads) begin
      fail($sformatf("%0d read words returned for %0d READ commands before the credit", model_words, reads));
    end
  endtask

  // no column command for a while, so that no turnaround is pending
  task automatic wait_quiet();
    while (cycle - last_write_cycle < QUIET_CYCLES || cycle - last_read_cycle < QUIET_CYCLES) begin
      @(posedge core_clk);
    end
  endtask

  // Two one-cell packets of output 0 are written after a REFRESH, so that both rows stay open. The first credit
  // releases the first header, with the stray word planned at the given offset from its READ. The second credit
  // shows that output 0 keeps going.
  task automatic episode(string label, bit inject, int offset, logic [287:0] word, int planned_latency,
                         output int seen_offset, output int latency);
    packet_c first;
    packet_c second;
    longint pulse_cycle;
    longint read_cycle;
    seen_offset = NO_OFFSET;
    latency = -1;

    // place both packets just after a REFRESH
    wait_refresh();
    first = new_packet();
    second = new_packet();
    place(first);
    place(second);
    wait_quiet();
    check_ready(first);

    // credit for the first header, with the stray word
    stray_word = word;
    pulse_credit(inject, planned_latency + offset, pulse_cycle);
    wait_read(pulse_cycle, first, read_cycle);
    if (read_cycle < 0) begin
      return;
    end
    latency = int'(read_cycle - pulse_cycle);
    wait_delivered(first, read_cycle);
    stray_armed = 1'b0;

    // where the stray word landed
    if (inject) begin
      if (stray_seen_cycle < pulse_cycle) begin
        $display("[%0d] %s: READ in cycle %0d, before the stray word was due in cycle %0d; not injected", cycle,
                 label, read_cycle, stray_cycle);
      end else if (stray_seen_cycle > read_cycle) begin
        fail($sformatf("%s: stray word in cycle %0d, after the READ in cycle %0d", label, stray_seen_cycle,
                       read_cycle));
      end else begin
        seen_offset = int'(stray_seen_cycle - read_cycle);
      end
    end

    if (inject && seen_offset != NO_OFFSET) begin
      $display("[%0d] %s: READ of bank %0d %0d cycles after the credit, stray word in cycle %s", cycle, label,
               first.bank, latency, cycle_name(seen_offset));
    end else begin
      $display("[%0d] %s: READ of bank %0d %0d cycles after the credit", cycle, label, first.bank, latency);
    end
    if (error_count != 0) begin
      return;
    end

    // the next packet of output 0
    check_ready(second);
    pulse_credit(1'b0, 0, pulse_cycle);
    wait_read(pulse_cycle, second, read_cycle);
    if (read_cycle < 0) begin
      return;
    end
    wait_delivered(second, read_cycle);
    if (error_count == 0) begin
      $display("[%0d] %s: packets %0d and %0d delivered", cycle, label, first.number, second.number);
    end
  endtask

  function automatic string cycle_name(int offset);
    return offset == 0 ? "t" : $sformatf("t%0d", offset);
  endfunction

  // stray words: random bits, then a well-formed header of another length with correct check bits
  function automatic logic [287:0] stray_pattern(int round);
    logic [287:0] word;
    logic [63:0] header;
    for (int i = 0; i < 9; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    if (round == 1) begin
      header = {32'd0, 8'ha5, 7'd0, 3'd0, 3'(SOURCE), 11'd40};
      word[71:0] = u_dram.encode_beat(header);
      word[143:72] = u_dram.encode_beat(header);
      word[215:144] = u_dram.encode_beat(word[207:144]);
      word[287:216] = u_dram.encode_beat(word[279:216]);
    end
    return word;
  endfunction

  int covered[OFFSETS];

  initial begin
    logic [31:0] value;
    longint start;
    int count;
    int read_latency;
    int seen_offset;
    int latency;
    int episodes;

    // resets
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #160;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    wait_cycles(10);
    $display("[%0d] resets released", cycle);

    // bring-up with the reset timing values and a PHY read latency of 3 cycles
    u_dram.set_read_latency(PHY_READ_LATENCY, PHY_READ_LATENCY);
    dram_checks = 1'b1;
    register_write(ADDRESS_CONTROL, 32'h1);
    count = 0;
    value = '0;
    while (value[0] !== 1'b1 && count < 2000) begin
      register_read(ADDRESS_STATUS, value);
      count++;
    end
    if (value[0] !== 1'b1) begin
      fail("STATUS.init_done not set");
      finish();
    end
    $display("[%0d] DDR2 initialized", cycle);

    // use up the credits of output 0; the switching core returns none
    for (int i = 0; i < CREDIT_INIT; i++) begin
      send_packet(new_packet());
    end
    start = cycle;
    while (delivered < CREDIT_INIT && cycle - start < 20000) begin
      @(posedge core_clk);
    end
    if (delivered != CREDIT_INIT) begin
      fail($sformatf("%0d of %0d packets delivered with the initial credits", delivered, CREDIT_INIT));
      finish();
    end
    expect_register(ADDRESS_CREDIT, 32'd0, "credits of output 0 used up");
    $display("[%0d] %0d packets delivered, output 0 holds no credit", cycle, delivered);

    // READ latency of the scenario, without a stray word
    episode("calibration", 1'b0, 0, '0, 0, seen_offset, read_latency);
    if (error_count != 0) begin
      finish();
    end
    if (read_latency + EARLIEST_OFFSET < 1) begin
      fail($sformatf("bench: a READ %0d cycles after the credit leaves no room for the stray word", read_latency));
      finish();
    end

    // stray words from 7 cycles before the READ to its own cycle
    episodes = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int offset = EARLIEST_OFFSET; offset <= 0; offset++) begin
        for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
          episodes++;
          episode($sformatf("episode %0d (round %0d, offset %0d)", episodes, round, offset), 1'b1, offset,
                  stray_pattern(round), read_latency, seen_offset, latency);
          if (error_count != 0) begin
            finish();
          end
          if (seen_offset != NO_OFFSET) begin
            covered[seen_offset - EARLIEST_OFFSET]++;
          end
          if (seen_offset == offset) begin
            break;
          end
        end
      end
    end

    // offsets that were exercised
    for (int offset = EARLIEST_OFFSET; offset <= 0; offset++) begin
      $display("stray word in cycle %s: %0d episodes", cycle_name(offset), covered[offset - EARLIEST_OFFSET]);
      if (covered[offset - EARLIEST_OFFSET] == 0) begin
        fail($sformatf("no episode had its stray word in cycle %s", cycle_name(offset)));
      end
    end

    // no word was taken, corrected or counted
    if (expected.size() != 0) begin
      fail($sformatf("%0d packets not delivered", expected.size()));
    end
    expect_register(ADDRESS_HEADER_FLUSH, 32'd0, "HEADER_FLUSH");
    expect_register(ADDRESS_ECC_CORRECTED, 32'd0, "ECC_CORRECTED");
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE");
    expect_register(ADDRESS_CREDIT, 32'd0, "credits of output 0 at the end");
    $display("[%0d] %0d packets delivered, %0d READ, %0d REFRESH", cycle, delivered, reads, refreshes);
    finish();
  end

endmodule
