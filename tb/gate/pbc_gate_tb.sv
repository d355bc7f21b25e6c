// Four-state netlist testbench
`timescale 1ns/1ps

module pbc_gate_tb;

  // clocks and minimum reset lengths
  localparam realtime CORE_PERIOD = 8.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // limits
  localparam int MAX_CYCLES = 2000;
  localparam int ACK_CYCLES = 50;
  localparam int REPORTED_UNKNOWNS = 10;

  // PHY behaviour
  localparam int INIT_COMPLETE_CYCLES = 4;
  localparam int READ_LATENCY_CYCLES = 4;

  // registers
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_T_INIT = 10'h01C;
  localparam logic [31:0] BLOCK_ID = 32'h5042_4341;

  // the packet: 48 bytes fill exactly one cell, so no byte of it is undefined
  localparam int PACKET_BEATS = 3;
  localparam logic [2:0] PACKET_SOURCE = 3'd1;
  localparam logic [2:0] PACKET_DESTINATION = 3'd2;

  logic          core_clk;
  logic          core_rst_n;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_write;
  logic [9:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic          test_mode;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;
  logic [13:0]   dfi_address_p0;
  logic [13:0]   dfi_address_p1;
  logic [2:0]    dfi_bank_p0;
  logic [2:0]    dfi_bank_p1;
  logic          dfi_cs_n_p0;
  logic          dfi_cs_n_p1;
  logic          dfi_ras_n_p0;
  logic          dfi_ras_n_p1;
  logic          dfi_cas_n_p0;
  logic          dfi_cas_n_p1;
  logic          dfi_we_n_p0;
  logic          dfi_we_n_p1;
  logic          dfi_cke_p0;
  logic          dfi_cke_p1;
  logic          dfi_odt_p0;
  logic          dfi_odt_p1;
  logic          dfi_init_start;
  logic          dfi_init_complete;
  logic          dfi_wrdata_en_p0;
  logic          dfi_wrdata_en_p1;
  logic [143:0]  dfi_wrdata_p0;
  logic [143:0]  dfi_wrdata_p1;
  logic          dfi_rddata_en_p0;
  logic          dfi_rddata_en_p1;
  logic [143:0]  dfi_rddata_w0;
  logic [143:0]  dfi_rddata_w1;
  logic          dfi_rddata_valid_w0;
  logic          dfi_rddata_valid_w1;
  logic [127:0]  s_axis_tdata;
  logic [15:0]   s_axis_tkeep;
  logic          s_axis_tlast;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic [2:0]    s_axis_tid;
  logic [2:0]    s_axis_tdest;
  logic [127:0]  m_axis_tdata;
  logic [15:0]   m_axis_tkeep;
  logic          m_axis_tlast;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic [2:0]    m_axis_tid;
  logic [2:0]    m_axis_tdest;
  logic          m_axis_tuser;
  logic [7:0]    credit;

  pbc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_bank_p0(dfi_bank_p0),
    .dfi_bank_p1(dfi_bank_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_ras_n_p0(dfi_ras_n_p0),
    .dfi_ras_n_p1(dfi_ras_n_p1),
    .dfi_cas_n_p0(dfi_cas_n_p0),
    .dfi_cas_n_p1(dfi_cas_n_p1),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_we_n_p1(dfi_we_n_p1),
    .dfi_cke_p0(dfi_cke_p0),
    .dfi_cke_p1(dfi_cke_p1),
    .dfi_odt_p0(dfi_odt_p0),
    .dfi_odt_p1(dfi_odt_p1),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_w0(dfi_rddata_w0),
    .dfi_rddata_w1(dfi_rddata_w1),
    .dfi_rddata_valid_w0(dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1(dfi_rddata_valid_w1),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tid(s_axis_tid),
    .s_axis_tdest(s_axis_tdest),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser),
    .credit(credit)
  );

  // clocks
  // reg_clk starts at an odd phase, since the two clocks are asynchronous.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(3.3);
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // cycle count from the release of both resets
  int cycle;
  bit released;
  bit checking;

  always @(posedge core_clk) begin
    if (released) begin
      cycle <= cycle + 1;
    end
  end

  function automatic string now();
    return released ? $sformatf("cycle %0d", cycle) : "before release";
  endfunction

  // failures
  int unknown_count;
  int error_count;

  task automatic fail(string message);
    error_count++;
    $display("gate: %s: %s", now(), message);
  endtask

  task automatic expect_known(string name, logic [143:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORTED_UNKNOWNS) begin
        $display("gate: %s: %s is unknown (%0h)", now(), name, value);
      end
    end
  endtask

  // control outputs, and payload while its valid is 1
  // Commands and data change after the rising edge, so they are sampled in the middle of the cycle. scan_out carries the
  // last flop of each chain, which is payload outside scan shift, so it is not judged here.
  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("reg_ack", reg_ack);
      expect_known("dfi_cs_n_p0", dfi_cs_n_p0);
      expect_known("dfi_cs_n_p1", dfi_cs_n_p1);
      expect_known("dfi_ras_n_p0", dfi_ras_n_p0);
      expect_known("dfi_ras_n_p1", dfi_ras_n_p1);
      expect_known("dfi_cas_n_p0", dfi_cas_n_p0);
      expect_known("dfi_cas_n_p1", dfi_cas_n_p1);
      expect_known("dfi_we_n_p0", dfi_we_n_p0);
      expect_known("dfi_we_n_p1", dfi_we_n_p1);
      expect_known("dfi_cke_p0", dfi_cke_p0);
      expect_known("dfi_cke_p1", dfi_cke_p1);
      expect_known("dfi_odt_p0", dfi_odt_p0);
      expect_known("dfi_odt_p1", dfi_odt_p1);
      expect_known("dfi_init_start", dfi_init_start);
      expect_known("dfi_wrdata_en_p0", dfi_wrdata_en_p0);
      expect_known("dfi_wrdata_en_p1", dfi_wrdata_en_p1);
      expect_known("dfi_rddata_en_p0", dfi_rddata_en_p0);
      expect_known("dfi_rddata_en_p1", dfi_rddata_en_p1);
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);

      if (dfi_cs_n_p0 === 1'b0 && {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} !== 3'b111) begin
        expect_known("dfi_address_p0", dfi_address_p0);
        expect_known("dfi_bank_p0", dfi_bank_p0);
      end
      if (dfi_cs_n_p1 === 1'b0 && {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} !== 3'b111) begin
        expect_known("dfi_address_p1", dfi_address_p1);
        expect_known("dfi_bank_p1", dfi_bank_p1);
      end
      if (dfi_wrdata_en_p0 === 1'b1) begin
        expect_known("dfi_wrdata_p0", dfi_wrdata_p0);
      end
      if (dfi_wrdata_en_p1 === 1'b1) begin
        expect_known("dfi_wrdata_p1", dfi_wrdata_p1);
      end
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tdata", m_axis_tdata);
        expect_known("m_axis_tkeep", m_axis_tkeep);
        expect_known("m_axis_tlast", m_axis_tlast);
        expect_known("m_axis_tid", m_axis_tid);
        expect_known("m_axis_tdest", m_axis_tdest);
        expect_known("m_axis_tuser", m_axis_tuser);
      end
      if (reg_ack === 1'b1) begin
        expect_known("reg_rdata", reg_rdata);
      end
    end
  end

  // PHY: initialization
  int init_start_cycles;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_start_cycles <= 0;
      dfi_init_complete <= 1'b0;
    end else begin
      if (dfi_init_start === 1'b1) begin
        init_start_cycles <= init_start_cycles + 1;
      end
      if (init_start_cycles >= INIT_COMPLETE_CYCLES) begin
        dfi_init_complete <= 1'b1;
      end
    end
  end

  // PHY: one cell of storage, written by every write burst and returned by every read
  logic [287:0] stored_word [2];
  int stored_index;
  int read_index;
  int core_cycle;
  int return_due [$];
  int return_index [$];

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (dfi_wrdata_en_p0 === 1'b1) begin
      stored_word[stored_index] = {dfi_wrdata_p1, dfi_wrdata_p0};
      stored_index = 1 - stored_index;
    end
    if (dfi_rddata_en_p0 === 1'b1) begin
      return_due.push_back(core_cycle + READ_LATENCY_CYCLES);
      return_index.push_back(read_index);
      read_index = 1 - read_index;
    end
  end

  always @(negedge core_clk) begin
    if (return_due.size() > 0 && return_due[0] <= core_cycle) begin
      {dfi_rddata_w1, dfi_rddata_w0} = stored_word[return_index[0]];
      dfi_rddata_valid_w0 = 1'b1;
      dfi_rddata_valid_w1 = 1'b1;
      void'(return_due.pop_front());
      void'(return_index.pop_front());
    end else begin
      dfi_rddata_valid_w0 = 1'b0;
      dfi_rddata_valid_w1 = 1'b0;
    end
  end

  // register port
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int count;

    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < ACK_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h", address));
    end
    read_data = reg_rdata;

    @(negedge reg_clk);
    reg_req = 1'b0;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b0 && count < ACK_CYCLES);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays 1 for address %h", address));
    end
  endtask

  // egress: the packet must come back whole
  int received_beats;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (m_axis_tdata !== packet_beat(received_beats)) begin
        fail($sformatf("egress beat %0d data %h", received_beats, m_axis_tdata));
      end
      if (m_axis_tkeep !== 16'hffff || m_axis_tlast !== (received_beats == PACKET_BEATS - 1)) begin
        fail($sformatf("egress beat %0d tkeep %h tlast %b", received_beats, m_axis_tkeep, m_axis_tlast));
      end
      if (m_axis_tid !== PACKET_SOURCE || m_axis_tdest !== PACKET_DESTINATION || m_axis_tuser !== 1'b0) begin
        fail($sformatf("egress beat %0d tid %h tdest %h tuser %b", received_beats, m_axis_tid, m_axis_tdest,
                       m_axis_tuser));
      end
      received_beats++;
    end
  end

  function automatic logic [127:0] packet_beat(int beat);
    logic [127:0] value;
    for (int i = 0; i < 16; i++) begin
      value[8 * i +: 8] = 8'(16 * beat + i + 8'h31);
    end
    return value;
  endfunction

  // test
  logic [31:0] read_value;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("gate: four-state run from an unknown start, scan_en = 0 and test_mode = 0");

    // idle inputs
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    dfi_rddata_w0 = '0;
    dfi_rddata_w1 = '0;
    dfi_rddata_valid_w0 = 1'b0;
    dfi_rddata_valid_w1 = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tid = '0;
    s_axis_tdest = '0;
    m_axis_tready = 1'b1;
    credit = '0;

    // run unreset, then assert both resets between clock edges
    #(3 * CORE_PERIOD + 1.3);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    checking = 1'b1;
    $display("gate: resets asserted at %0t, outputs checked from here on", $realtime);

    // release each after its minimum length
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
      #(REG_RESET_CYCLES * REG_PERIOD) reg_rst_n = 1'b1;
    join
    released = 1'b1;
    $display("gate: core_rst_n low for %0d core_clk and reg_rst_n for %0d reg_clk periods, both released at %0t",
             CORE_RESET_CYCLES, REG_RESET_CYCLES, $realtime);

    // registers
    register_access(1'b0, ADDRESS_ID, 32'd0, read_value);
    $display("gate: cycle %0d: ID reads %h", cycle, read_value);
    if (read_value !== BLOCK_ID) begin
      fail($sformatf("ID reads %h, not %h", read_value, BLOCK_ID));
    end
    register_access(1'b1, ADDRESS_T_INIT, 32'd4, read_value);
    register_access(1'b1, ADDRESS_CONTROL, 32'd1, read_value);
    $display("gate: cycle %0d: DDR2 initialization started", cycle);

    // initialization
    for (int poll = 0; poll < 20; poll++) begin
      register_access(1'b0, ADDRESS_STATUS, 32'd0, read_value);
      if (read_value[0] === 1'b1) begin
        break;
      end
    end
    if (read_value[0] !== 1'b1) begin
      fail("STATUS.init_done never rose");
    end else begin
      $display("gate: cycle %0d: STATUS.init_done is 1", cycle);
    end

    // one packet in
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      int count;

      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = packet_beat(beat);
      s_axis_tkeep = 16'hffff;
      s_axis_tlast = beat == PACKET_BEATS - 1;
      s_axis_tid = PACKET_SOURCE;
      s_axis_tdest = PACKET_DESTINATION;
      count = 0;
      do begin
        @(posedge core_clk);
        count++;
      end while (s_axis_tready !== 1'b1 && count < ACK_CYCLES);
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("ingress beat %0d not taken", beat));
      end
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    $display("gate: cycle %0d: packet of %0d beats sent", cycle, PACKET_BEATS);

    // the same packet out
    while (received_beats < PACKET_BEATS && cycle < MAX_CYCLES) begin
      @(posedge core_clk);
    end
    if (received_beats < PACKET_BEATS) begin
      fail($sformatf("%0d of %0d egress beats after %0d cycles", received_beats, PACKET_BEATS, cycle));
    end else begin
      $display("gate: cycle %0d: packet received on the egress stream", cycle);
    end

    // a few idle cycles
    repeat (50) @(posedge core_clk);

    // verdict
    $display("gate: %0d cycles after reset, %0d unknown control output samples, %0d other errors",
             cycle, unknown_count, error_count);
    if (unknown_count == 0 && error_count == 0) begin
      $display("GATE SIM PASS");
    end else begin
      $error("GATE SIM FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(MAX_CYCLES * CORE_PERIOD + 400 * CORE_PERIOD);
    $error("GATE SIM FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
