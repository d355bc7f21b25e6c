// Packet buffer controller testbench
module pbc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pbc_reference_pkg::*;

  // registers
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_QUEUE_LIMIT = 10'h003;
  localparam logic [9:0] ADDRESS_T_RCD = 10'h010;
  localparam logic [9:0] ADDRESS_T_REFI = 10'h01A;
  localparam logic [9:0] ADDRESS_T_INIT = 10'h01C;
  localparam logic [9:0] ADDRESS_TPHY_WRLAT = 10'h01D;
  localparam logic [9:0] ADDRESS_TRDDATA_EN = 10'h01E;
  localparam logic [9:0] ADDRESS_CREDIT_INIT = 10'h020;
  localparam logic [9:0] ADDRESS_DROP_FULL = 10'h030;
  localparam logic [9:0] ADDRESS_DROP_OVERSIZE = 10'h031;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED = 10'h032;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h033;
  localparam logic [9:0] ADDRESS_HEADER_FLUSH = 10'h034;
  localparam logic [9:0] ADDRESS_CREDIT = 10'h040;

  localparam logic [31:0] ID_VALUE = 32'h5042_4341;
  localparam int T_INIT_FAST = 200;

  // T_RCD to T_MRD in register order, at their reset values
  localparam int TIMINGS = 12;
  localparam int TIMING_T_RCD = 0;
  localparam int TIMING_T_RP = 1;
  localparam int TIMING_T_RAS = 2;
  localparam int TIMING_T_RC = 3;
  localparam int TIMING_T_RFC = 9;
  localparam int TIMING_T_REFI = 10;
  localparam int TIMING_RESET[TIMINGS] = '{4, 4, 10, 14, 2, 10, 4, 2, 2, 32, 1950, 2};

  // Inputs change shortly after the edge, so that flops on gated clocks never see them early.
  localparam realtime DRIVE_DELAY = 0.5ns;

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_NOP = 3'b111;
  localparam logic [2:0] COMMAND_ACTIVATE = 3'b011;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;
  localparam logic [2:0] COMMAND_MODE = 3'b000;

  // run settings
  string test_name;
  int unsigned seed;
  real core_period_ns;
  real reg_period_ns;
  longint watchdog_cycles;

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

  pbc_dram_model u_dram (
    .core_clk(core_clk),
    .enable_checks(dram_checks),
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
    .dfi_rddata_valid_w1(dfi_rddata_valid_w1)
  );

  // reference model and failures
  pbc_reference model;
  int error_count;
  int serial;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0d] ERROR: %s", cycle, message);
    end
  endfunction

  function automatic void collect_model_failures();
    while (model.failures.size() > 0) begin
      fail(model.failures.pop_front());
    end
  endfunction

  // settings before time zero
  initial begin
    test_name = "workload";
    seed = 1;
    core_period_ns = 8.0;
    reg_period_ns = 40.0;
    watchdog_cycles = 400000;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycle = 0;
    error_count = 0;
    serial = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (test_name == "resets" || test_name == "registers") begin
      reg_period_ns = 40.3;
    end
    model = new();
  end

  // clocks
  initial begin
    #0.1;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // reg_clk starts at an odd phase of core_clk
  initial begin
    #13.3;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // watchdog in cycles and in time
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("[%0d] watchdog: test %s did not finish within %0d cycles", cycle, test_name, watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #3ms;
    $display("[%0d] watchdog: test %s still running at 3 ms", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ingress source

  pbc_packet ingress_queue[$];
  pbc_packet ingress_packet;
  bit ingress_busy;
  int ingress_beat;
  int ingress_gap_percent;
  bit ingress_noise;
  bit ingress_enable;
  longint ingress_beats;
  longint ingress_stalls;
  longint ingress_packets;
  bit ingress_ready_checked;
  bit trace_enable;
  int ingress_ready_low;

  // measurement window
  bit measuring;
  longint window_cells_in;
  longint window_cells_out;
  longint window_packets_in;
  longint window_packets_out;

  initial begin
    ingress_packet = null;
    ingress_busy = 1'b0;
    ingress_beat = 0;
    ingress_gap_percent = 0;
    ingress_noise = 1'b0;
    ingress_enable = 1'b1;
    ingress_beats = 0;
    ingress_stalls = 0;
    ingress_packets = 0;
    ingress_ready_checked = 1'b0;
    trace_enable = $test$plusargs("trace");
    ingress_ready_low = 0;
    measuring = 1'b0;
    window_cells_in = 0;
    window_cells_out = 0;
    window_packets_in = 0;
    window_packets_out = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tid = '0;
    s_axis_tdest = '0;
  end

  function automatic pbc_packet make_packet(int source, int destination, int bytes);
    pbc_packet packet;
    serial++;
    packet = new(serial, source, destination, bytes);
    return packet;
  endfunction

  task automatic send_packet(int source, int destination, int bytes);
    pbc_packet packet;
    packet = make_packet(source, destination, bytes);
    ingress_queue.push_back(packet);
  endtask

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !ingress_busy;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // the source is reset with the block and abandons its packet
      s_axis_tvalid <= #(DRIVE_DELAY) 1'b0;
      s_axis_tlast <= #(DRIVE_DELAY) 1'b0;
      ingress_busy = 1'b0;
      ingress_beat = 0;
    end else begin

      // accepted beat
      if (s_axis_tvalid && s_axis_tready) begin
        ingress_beats++;
        if (ingress_beat == 0) begin
          void'(model.classify(ingress_packet, cycle));
        end
        if (ingress_beat == ingress_packet.beats() - 1) begin
          model.receive(ingress_packet, cycle);
          if (ingress_packet.verdict == VERDICT_ADMIT) begin
            ingress_packets++;
            if (measuring) begin
              window_cells_in += ingress_packet.cells();
              window_packets_in++;
            end
          end
          ingress_busy = 1'b0;
          ingress_beat = 0;
        end else begin
          ingress_beat++;
        end
      end else if (s_axis_tvalid) begin
        ingress_stalls++;
        if (ingress_ready_checked) begin
          ingress_ready_low++;
        end
      end

      // next packet
      if (!ingress_busy && ingress_queue.size() > 0 && ingress_enable) begin
        ingress_packet = ingress_queue.pop_front();
        ingress_busy = 1'b1;
        ingress_beat = 0;
      end

      // next beat, held while not taken
      if (s_axis_tvalid && !s_axis_tready) begin
      end else if (!ingress_busy || random_range(99, 0, STREAM_GAP) < ingress_gap_percent) begin
        s_axis_tvalid <= #(DRIVE_DELAY) 1'b0;
        if (ingress_noise) begin
          s_axis_tdata <= #(DRIVE_DELAY) {random_word(STREAM_GAP), random_word(STREAM_GAP), random_word(STREAM_GAP), random_word(STREAM_GAP)};
          s_axis_tlast <= #(DRIVE_DELAY) 1'(random_word(STREAM_GAP));
        end
      end else begin
        logic [127:0] word;
        logic [15:0] keep;
        bit last;
        last = ingress_beat == ingress_packet.beats() - 1;
        word = ingress_packet.beat_data(ingress_beat);
        keep = ingress_packet.beat_keep(ingress_beat);

        // bytes past the end, tkeep before the last beat and tid/tdest after the first are ignored
        if (last) begin
          for (int j = 0; j < 16; j++) begin
            if (!keep[j]) begin
              word[8*j +: 8] = 8'(random_word(STREAM_GAP));
            end
          end
        end
        if (ingress_noise && !last) begin
          keep = 16'(random_word(STREAM_GAP));
        end
        s_axis_tvalid <= #(DRIVE_DELAY) 1'b1;
        s_axis_tdata <= #(DRIVE_DELAY) word;
        s_axis_tkeep <= #(DRIVE_DELAY) keep;
        s_axis_tlast <= #(DRIVE_DELAY) last;
        if (ingress_beat == 0 || !ingress_noise) begin
          s_axis_tid <= #(DRIVE_DELAY) 3'(ingress_packet.source);
          s_axis_tdest <= #(DRIVE_DELAY) 3'(ingress_packet.destination);
        end else begin
          s_axis_tid <= #(DRIVE_DELAY) 3'(random_word(STREAM_GAP));
          s_axis_tdest <= #(DRIVE_DELAY) 3'(random_word(STREAM_GAP));
        end
      end
    end
  end

  // traffic generator

  typedef enum int {
    MIX_UNIFORM,
    MIX_SKEWED,
    MIX_LIST
  } mix_e;

  bit traffic_on;
  mix_e traffic_mix;
  int traffic_sources[$];
  int traffic_outputs[$];
  int traffic_lengths[$];
  int traffic_oversize_percent;
  int traffic_limit;
  int traffic_generated;

  initial begin
    traffic_on = 1'b0;
    traffic_mix = MIX_UNIFORM;
    traffic_oversize_percent = 0;
    traffic_limit = 0;
    traffic_generated = 0;
  end

  function automatic int uniform_length();
    int pick;
    pick = random_range(99, 0, STREAM_TRAFFIC);
    if (pick < 85) begin
      return random_range(1518, 64, STREAM_TRAFFIC);
    end else if (pick < 95) begin
      return random_range(63, 1, STREAM_TRAFFIC);
    end
    return random_range(MAX_PACKET_BYTES, 1519, STREAM_TRAFFIC);
  endfunction

  function automatic pbc_packet next_packet();
    int source;
    int destination;
    int bytes;
    int pick;
    if (traffic_sources.size() > 0) begin
      source = traffic_sources[random_range(traffic_sources.size() - 1, 0, STREAM_TRAFFIC)];
    end else begin
      source = random_range(7, 0, STREAM_TRAFFIC);
    end
    if (traffic_outputs.size() > 0) begin
      destination = traffic_outputs[random_range(traffic_outputs.size() - 1, 0, STREAM_TRAFFIC)];
    end else begin
      destination = random_range(7, 0, STREAM_TRAFFIC);
    end
    if (traffic_mix == MIX_SKEWED) begin
      pick = random_range(99, 0, STREAM_TRAFFIC);
      if (pick < 40) begin
        source = 5;
      end else if (pick < 55) begin
        source = 2;
      end
      pick = random_range(99, 0, STREAM_TRAFFIC);
      if (pick < 45) begin
        destination = 3;
      end else if (pick < 60) begin
        destination = 6;
      end
    end
    if (traffic_lengths.size() > 0) begin
      bytes = traffic_lengths[random_range(traffic_lengths.size() - 1, 0, STREAM_TRAFFIC)];
    end else begin
      bytes = uniform_length();
    end
    if (random_range(99, 0, STREAM_TRAFFIC) < traffic_oversize_percent) begin
      bytes = random_range(2600, MAX_PACKET_BYTES + 1, STREAM_TRAFFIC);
    end
    return make_packet(source, destination, bytes);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && traffic_on && ingress_queue.size() < 2
        && (traffic_limit == 0 || traffic_generated < traffic_limit)) begin
      ingress_queue.push_back(next_packet());
      traffic_generated++;
    end
  end

  task automatic traffic_defaults();
    traffic_mix = MIX_UNIFORM;
    traffic_sources.delete();
    traffic_outputs.delete();
    traffic_lengths.delete();
    traffic_oversize_percent = 0;
    traffic_limit = 0;
    traffic_generated = 0;
  endtask

  // egress sink and switching core credits

  int sink_ready_percent;
  pbc_egress_packet egress_packet;
  bit egress_held;
  logic [127:0] held_data;
  logic [15:0] held_keep;
  logic held_last;
  logic [2:0] held_id;
  logic [2:0] held_dest;
  logic held_user;
  longint egress_packets;
  longint egress_cells;
  longint egress_beats;
  pbc_packet delivered_log[$];
  bit delivered_logging;

  longint credit_due[8][$];
  bit credit_hold[8];
  int credit_release[8];
  int credit_delay_min;
  int credit_delay_max;
  longint credit_last_due[8];
  longint credit_pulses[8];
  longint credit_pulse_cycle[8];
  logic [7:0] next_credit;

  initial begin
    sink_ready_percent = 100;
    egress_packet = new();
    egress_held = 1'b0;
    egress_packets = 0;
    egress_cells = 0;
    egress_beats = 0;
    delivered_logging = 1'b0;
    credit_delay_min = 2;
    credit_delay_max = 20;
    m_axis_tready = 1'b0;
    credit = '0;
    for (int o = 0; o < 8; o++) begin
      credit_hold[o] = 1'b0;
      credit_release[o] = 0;
      credit_last_due[o] = 0;
      credit_pulses[o] = 0;
      credit_pulse_cycle[o] = -1;
    end
  end

  function automatic void egress_complete();
    pbc_packet matched;
    bit found;
    int o;
    longint due;
    bit ok;
    egress_packet.last_cycle = cycle;
    ok = model.check_egress(egress_packet, matched, found);
    collect_model_failures();
    egress_packets++;
    if (found) begin
      egress_cells += matched.cells();
      if (measuring) begin
        window_cells_out += matched.cells();
        window_packets_out++;
      end
      if (delivered_logging) begin
        delivered_log.push_back(matched);
      end
    end

    // the switching core frees the packet's cells after a delay
    o = int'(egress_packet.dest[0]);
    due = cycle + random_range(credit_delay_max, credit_delay_min, STREAM_SINK);
    if (due < credit_last_due[o]) begin
      due = credit_last_due[o];
    end
    credit_last_due[o] = due;
    for (int i = 0; i < packet_cells(16 * (egress_packet.beats() - 1) + $countones(egress_packet.keep[egress_packet.beats() - 1])); i++) begin
      credit_due[o].push_back(due);
    end
    egress_packet.clear();
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // the switching core's egress side is reset with the block
      egress_packet.clear();
      egress_held = 1'b0;
      credit <= #(DRIVE_DELAY) '0;
      for (int o = 0; o < 8; o++) begin
        credit_due[o].delete();
        credit_last_due[o] = 0;
        credit_release[o] = 0;
      end
      m_axis_tready <= #(DRIVE_DELAY) 1'b0;
    end else begin

      // a beat offered and not taken stays the same
      if (egress_held) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before the beat was taken");
        end else if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last
                     || m_axis_tid !== held_id || m_axis_tdest !== held_dest || m_axis_tuser !== held_user) begin
          fail("egress beat changed while m_axis_tready was 0");
        end
      end
      egress_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_data = m_axis_tdata;
      held_keep = m_axis_tkeep;
      held_last = m_axis_tlast;
      held_id = m_axis_tid;
      held_dest = m_axis_tdest;
      held_user = m_axis_tuser;

      // taken beat
      if (trace_enable && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        $display("[%0d] trace: egress beat id %0d dest %0d last %b", cycle, m_axis_tid, m_axis_tdest, m_axis_tlast);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if ($isunknown({m_axis_tdata[7:0], m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tdest})) begin
          fail("egress beat has unknown bits");
        end
        if (egress_packet.beats() == 0) begin
          egress_packet.first_cycle = cycle;
        end
        egress_packet.data.push_back(m_axis_tdata);
        egress_packet.keep.push_back(m_axis_tkeep);
        egress_packet.id.push_back(m_axis_tid);
        egress_packet.dest.push_back(m_axis_tdest);
        egress_packet.user.push_back(m_axis_tuser);
        egress_beats++;
        if (m_axis_tlast === 1'b1) begin
          egress_complete();
        end else if (egress_packet.beats() > 200) begin
          fail("egress packet longer than 200 beats");
          egress_packet.clear();
        end
      end
      m_axis_tready <= #(DRIVE_DELAY) random_range(99, 0, STREAM_SINK) < sink_ready_percent;

      // credit pulses, one per output a cycle
      next_credit = '0;
      for (int o = 0; o < 8; o++) begin
        bit pulse;
        pulse = 1'b0;
        if (credit_due[o].size() > 0 && credit_due[o][0] <= cycle
                     && (!credit_hold[o] || credit_release[o] > 0)) begin
          void'(credit_due[o].pop_front());
          if (credit_hold[o]) begin
            credit_release[o]--;
          end
          pulse = 1'b1;
        end
        next_credit[o] = pulse;
        if (pulse) begin
          model.credit_returned(o);
          credit_pulses[o]++;
          credit_pulse_cycle[o] = cycle + 1;
        end
      end
      credit <= #(DRIVE_DELAY) next_credit;
    end
  end

  function automatic int credits_held(int o);
    return credit_due[o].size();
  endfunction

  // DFI monitor

  bit enable_requested;
  bit dram_ready;
  int init_step;
  longint init_complete_cycle;
  longint cke_rise_cycle;
  int programmed_t_init;
  longint dfi_reads;
  longint dfi_writes;
  longint dfi_refreshes;
  longint last_read_cycle;
  int last_read_bank;
  int last_read_row;
  int last_read_column;
  bit row_open[8];
  int open_row[8];
  bit cke_seen_high;
  bit early_ready_seen;

  // refresh pacing: REFRESH n after initialization is due n * T_REFI clocks after its end
  localparam int REFRESH_DUE_SLACK = 4;
  int programmed_t_refi;
  longint init_end_cycle;
  int refreshes_since_init;
  longint refresh_due_margin;

  // commands seen by directed tests
  typedef struct {
    longint cycle;
    logic [2:0] command;
    int bank;
    int row;
    int column;
  } dfi_entry_t;

  bit dfi_logging;
  dfi_entry_t dfi_log[$];

  // initialization sequence: command, bank and address of each step
  logic [2:0] init_command[11];
  logic [2:0] init_bank[11];
  logic [13:0] init_address[11];

  initial begin
    init_command = '{COMMAND_PRECHARGE, COMMAND_MODE, COMMAND_MODE, COMMAND_MODE, COMMAND_MODE,
                     COMMAND_PRECHARGE, COMMAND_REFRESH, COMMAND_REFRESH, COMMAND_MODE, COMMAND_MODE,
                     COMMAND_MODE};
    init_bank = '{3'd0, 3'd2, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1};
    init_address = '{14'h0400, 14'h0000, 14'h0000, 14'h0004, 14'h0743, 14'h0400, 14'h0000, 14'h0000,
                     14'h0643, 14'h0384, 14'h0004};
    programmed_t_init = 50000;
    programmed_t_refi = 1950;
    dfi_logging = 1'b0;
    monitor_reset();
  end

  function automatic void monitor_reset();
    enable_requested = 1'b0;
    dram_ready = 1'b0;
    init_step = 0;
    init_complete_cycle = -1;
    cke_rise_cycle = -1;
    cke_seen_high = 1'b0;
    early_ready_seen = 1'b0;
    dfi_reads = 0;
    dfi_writes = 0;
    dfi_refreshes = 0;
    init_end_cycle = -1;
    refreshes_since_init = 0;
    refresh_due_margin = 1000000;
    last_read_cycle = -1;
    last_read_bank = -1;
    last_read_row = -1;
    last_read_column = -1;
    for (int b = 0; b < 8; b++) begin
      row_open[b] = 1'b0;
      open_row[b] = -1;
    end
  endfunction

  function automatic void dfi_command(int phase, logic cs_n, logic [2:0] command, logic [2:0] bank,
                                      logic [13:0] address);
    if (cs_n !== 1'b0 || command === COMMAND_NOP) begin
      return;
    end
    if ($isunknown({command, bank, address})) begin
      fail($sformatf("DFI phase %0d command with unknown bits", phase));
      return;
    end
    if (!enable_requested) begin
      fail($sformatf("DFI command %b on phase %0d before CONTROL.enable", command, phase));
    end
    if (trace_enable) begin
      $display("[%0d] trace: DFI phase %0d command %b bank %0d address %h", cycle, phase, command, bank, address);
    end

    // initialization sequence
    if (!dram_ready) begin
      if (command == COMMAND_READ || command == COMMAND_WRITE || command == COMMAND_ACTIVATE) begin
        fail($sformatf("DFI command %b before the end of DDR2 initialization (step %0d)", command, init_step));
      end else if (init_step < 11) begin
        bit address_match;
        address_match = command == COMMAND_PRECHARGE ? address[10] == init_address[init_step][10]
                      : command == COMMAND_REFRESH ? 1'b1
                      : address == init_address[init_step];
        if (command != init_command[init_step] || (command != COMMAND_PRECHARGE && command != COMMAND_REFRESH
            && bank != init_bank[init_step]) || !address_match) begin
          fail($sformatf("DDR2 initialization step %0d: command %b bank %0d address %h, expected %b bank %0d address %h",
                         init_step, command, bank, address, init_command[init_step], init_bank[init_step],
                         init_address[init_step]));
        end
        init_step++;
        if (init_step == 11) begin
          dram_ready = 1'b1;
          init_end_cycle = cycle;
          $display("[%0d] DDR2 initialization sequence complete", cycle);
        end
      end
    end

    // phases and bank state
    if ((command == COMMAND_WRITE) != (phase == 1)) begin
      fail($sformatf("DFI command %b on phase %0d", command, phase));
    end
    case (command)
      COMMAND_ACTIVATE: begin
        if (row_open[bank]) begin
          fail($sformatf("ACTIVATE of bank %0d with row %0d open", bank, open_row[bank]));
        end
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
        for (int b = 0; b < 8; b++) begin
          if (row_open[b]) begin
            fail($sformatf("REFRESH with bank %0d open", b));
          end
        end
        dfi_refreshes++;

        // a REFRESH is issued once due, never ahead of its interval
        if (dram_ready) begin
          longint margin;
          refreshes_since_init++;
          margin = 2 * (cycle - init_end_cycle) - longint'(refreshes_since_init) * programmed_t_refi;
          if (margin < refresh_due_margin) begin
            refresh_due_margin = margin;
          end
          if (margin < -2 * REFRESH_DUE_SLACK) begin
            fail($sformatf("REFRESH %0d after initialization %0d DRAM clocks before it is due at T_REFI %0d",
                           refreshes_since_init, -margin, programmed_t_refi));
          end
        end
      end
      COMMAND_READ, COMMAND_WRITE: begin
        if (!row_open[bank]) begin
          fail($sformatf("%s of bank %0d without an open row", command == COMMAND_READ ? "READ" : "WRITE", bank));
        end
        if (address[10]) begin
          fail("column command with auto-precharge");
        end
        if (command == COMMAND_READ) begin
          dfi_reads++;
          last_read_cycle = cycle;
          last_read_bank = int'(bank);
          last_read_row = open_row[bank];
          last_read_column = int'(address[9:0]);
        end else begin
          dfi_writes++;
        end
      end
      default: begin
      end
    endcase
    if (dfi_logging) begin
      dfi_entry_t entry;
      entry.cycle = cycle;
      entry.command = command;
      entry.bank = int'(bank);
      entry.row = command == COMMAND_ACTIVATE ? int'(address) : open_row[bank];
      entry.column = command == COMMAND_PRECHARGE ? int'(address[10:0]) : int'(address[9:0]);
      dfi_log.push_back(entry);
    end
  endfunction

  // first logged command of a kind on one bank, row and column (-1 for any), or -1
  function automatic longint logged_cycle(logic [2:0] command, int bank, int row, int column);
    foreach (dfi_log[i]) begin
      if (dfi_log[i].command == command && (bank < 0 || dfi_log[i].bank == bank)
          && (row < 0 || dfi_log[i].row == row) && (column < 0 || dfi_log[i].column == column)) begin
        return dfi_log[i].cycle;
      end
    end
    return -1;
  endfunction

  task automatic start_dfi_log();
    dfi_log.delete();
    dfi_logging = 1'b1;
  endtask

  // Outputs are judged from the second edge in reset, because a start from a random state has no reset edge.
  int core_reset_edges;
  int reg_reset_edges;

  initial begin
    core_reset_edges = 0;
    reg_reset_edges = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      monitor_reset();
      core_reset_edges++;
      if (core_reset_edges >= 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail("s_axis_tready or m_axis_tvalid not 0 in reset");
      end
    end else begin
      core_reset_edges = 0;
      if (!enable_requested) begin
        if (dfi_cke_p0 !== 1'b0 || dfi_cke_p1 !== 1'b0 || dfi_cs_n_p0 !== 1'b1 || dfi_cs_n_p1 !== 1'b1
            || dfi_init_start !== 1'b0) begin
          fail("DFI not idle (cke 0, cs_n 1, init_start 0) before CONTROL.enable");
        end
      end
      if (!dram_ready && !early_ready_seen && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        early_ready_seen = 1'b1;
        fail($sformatf("s_axis_tready or m_axis_tvalid is 1 before the end of DDR2 initialization (step %0d of 11 seen)",
                       init_step));
      end
      if (dfi_init_complete === 1'b1 && init_complete_cycle < 0 && enable_requested) begin
        init_complete_cycle = cycle;
      end
      if (dfi_cke_p0 === 1'b1 && !cke_seen_high) begin
        cke_seen_high = 1'b1;
        cke_rise_cycle = cycle;
        if (init_complete_cycle < 0) begin
          fail("CKE rose before dfi_init_complete");
        end else if (2 * (cke_rise_cycle - init_complete_cycle) < programmed_t_init - 2) begin
          fail($sformatf("CKE rose %0d DRAM clocks after dfi_init_complete, T_INIT is %0d",
                         2 * (cke_rise_cycle - init_complete_cycle), programmed_t_init));
        end
      end
      dfi_command(0, dfi_cs_n_p0, {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0}, dfi_bank_p0, dfi_address_p0);
      dfi_command(1, dfi_cs_n_p1, {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1}, dfi_bank_p1, dfi_address_p1);
    end
  end

  // register port

  bit register_busy;
  bit register_abandon;
  longint register_accesses;
  realtime request_rise_time;
  realtime reset_release_time;
  logic previous_ack;
  logic previous_req;
  logic [31:0] previous_rdata;

  initial begin
    register_busy = 1'b0;
    register_abandon = 1'b0;
    register_accesses = 0;
    request_rise_time = 0;
    reset_release_time = 0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    previous_rdata = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // handshake rules
  always @(posedge reg_clk) begin
    if (!reg_rst_n || !core_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && reg_ack !== 1'b0) begin
        fail("reg_ack not 0 in reset");
      end
      if (reg_reset_edges >= 2 && !reg_rst_n && reg_rdata !== '0) begin
        fail("reg_rdata not 0 in register reset");
      end
    end else begin
      reg_reset_edges = 0;
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && previous_req !== 1'b1) begin
        fail("reg_ack rose without reg_req");
      end
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req === 1'b1) begin
        fail("reg_ack fell while reg_req was 1");
      end
      if (reg_ack === 1'b1 && previous_ack === 1'b1 && reg_rdata !== previous_rdata) begin
        fail("reg_rdata changed while reg_ack was 1");
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  // one four-phase transfer; a register reset abandons it
  task automatic register_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output bit ok);
    int count;
    ok = 1'b0;
    rdata = '0;
    while (register_busy) begin
      @(posedge reg_clk);
    end
    register_busy = 1'b1;
    @(posedge reg_clk);
    count = 0;
    while (reg_ack !== 1'b0 && count < 400 && !register_abandon) begin
      @(posedge reg_clk);
      count++;
    end
    if (register_abandon) begin
      register_busy = 1'b0;
      return;
    end
    reg_write <= #(DRIVE_DELAY) write;
    reg_addr <= #(DRIVE_DELAY) address;
    reg_wdata <= #(DRIVE_DELAY) data;
    reg_req <= #(DRIVE_DELAY) 1'b1;
    request_rise_time = $realtime + DRIVE_DELAY;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < 400 && !register_abandon);
    if (register_abandon) begin
      register_busy = 1'b0;
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of address %h: no reg_ack after %0d reg_clk cycles",
                     write ? "write" : "read", address, count));
      reg_req <= #(DRIVE_DELAY) 1'b0;
      register_busy = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req <= #(DRIVE_DELAY) 1'b0;
    count = 0;
    do begin
      @(posedge reg_clk);
      count++;
    end while (reg_ack !== 1'b0 && count < 400 && !register_abandon);
    if (reg_ack !== 1'b0 && !register_abandon) begin
      fail($sformatf("register access of address %h: reg_ack still 1 after reg_req fell", address));
    end
    register_accesses++;
    ok = !register_abandon;
    register_busy = 1'b0;
  endtask

  task automatic register_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit ok;
    register_access(1'b1, address, data, ignored, ok);
  endtask

  task automatic register_read(logic [9:0] address, output logic [31:0] data);
    bit ok;
    register_access(1'b0, address, '0, data, ok);
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic clear_refused();
    register_write(ADDRESS_STATUS, 32'h2);
  endtask

  // a write that must be refused: value kept, STATUS.refused set
  task automatic expect_refused(logic [9:0] address, logic [31:0] data, string what);
    logic [31:0] previous_value;
    logic [31:0] status;
    register_read(address, previous_value);
    clear_refused();
    register_write(address, data);
    expect_register(address, previous_value, $sformatf("refused write (%s)", what));
    register_read(ADDRESS_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("refused write (%s): STATUS.refused not set (STATUS %h)", what, status));
    end
    clear_refused();
    register_read(ADDRESS_STATUS, status);
    if (status[1] !== 1'b0) begin
      fail("STATUS.refused not cleared by a write of STATUS");
    end
  endtask

  task automatic expect_taken(logic [9:0] address, logic [31:0] data, string what);
    logic [31:0] status;
    clear_refused();
    register_write(address, data);
    expect_register(address, data, $sformatf("write (%s)", what));
    register_read(ADDRESS_STATUS, status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("write (%s) of %h to %h set STATUS.refused", what, data, address));
    end
  endtask

  // common steps

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic progress(string phase);
    $display("[%0d] %s: %s (in %0d packets, out %0d packets, pending %0d, errors %0d)", cycle, test_name, phase,
             ingress_packets, egress_packets, model.pending_total(), error_count);
  endtask

  // timing registers that the next bring-up programs
  int timing_setting[TIMINGS];

  initial begin
    timing_setting = TIMING_RESET;
  end

  // reset values of a core reset, in the model and the monitors
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    dram_checks = 1'b0;
    ingress_queue.delete();
    traffic_on = 1'b0;
    model.core_reset();
    programmed_t_init = 50000;
    programmed_t_refi = TIMING_RESET[TIMING_T_REFI];
    timing_setting = TIMING_RESET;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_begin();
    #(cycles * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_rst_n = 1'b0;
    register_abandon = 1'b1;
    reg_req = 1'b0;
    #(cycles * reg_period_ns);
    register_abandon = 1'b0;
    reg_rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // A write on the idle bus, with reg_req low, is never an access.
  task automatic idle_bus_write(logic [9:0] address, logic [31:0] data);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
  endtask

  // read that must start in the first reg_clk cycle after a reset ends
  task automatic first_read_after_reset(logic [9:0] address, output logic [31:0] data, input string what);
    register_read(address, data);
    if (request_rise_time < reset_release_time || request_rise_time - reset_release_time > reg_period_ns) begin
      fail($sformatf("bench: %s: the read started %0.1f ns after the reset ended", what,
                     request_rise_time - reset_release_time));
    end
  endtask

  task automatic power_on_reset();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    dram_checks = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(20 * core_period_ns);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    wait_cycles(10);
  endtask

  task automatic configure_dram();
    u_dram.set_read_latency(2, 8);
    u_dram.set_seed(int'(seed));
  endtask

  // program T_INIT and the settings, enable and wait for STATUS.init_done
  task automatic bring_up(int t_init);
    logic [31:0] status;
    int count;
    if (t_init != 50000) begin
      register_write(ADDRESS_T_INIT, 32'(t_init));
    end
    programmed_t_init = t_init;
    for (int o = 0; o < 8; o++) begin
      if (model.credit_init[o] != CREDIT_INIT_RESET) begin
        register_write(ADDRESS_CREDIT_INIT + 10'(o), 32'(model.credit_init[o]));
      end
    end
    if (model.queue_limit != QUEUE_LIMIT_RESET) begin
      register_write(ADDRESS_QUEUE_LIMIT, 32'(model.queue_limit));
    end
    for (int i = 0; i < TIMINGS; i++) begin
      if (timing_setting[i] != TIMING_RESET[i]) begin
        register_write(ADDRESS_T_RCD + 10'(i), 32'(timing_setting[i]));
      end
    end
    programmed_t_refi = timing_setting[TIMING_T_REFI];
    u_dram.set_timing(timing_setting[0], timing_setting[1], timing_setting[2], timing_setting[3], timing_setting[4],
                      timing_setting[5], timing_setting[6], timing_setting[7], timing_setting[8], timing_setting[9],
                      timing_setting[10], timing_setting[11], t_init, 3, 4);
    dram_checks = 1'b1;
    enable_requested = 1'b1;
    register_write(ADDRESS_CONTROL, 32'h1);
    count = 0;
    status = '0;
    while (status[0] !== 1'b1 && count < 2000) begin
      register_read(ADDRESS_STATUS, status);
      count++;
    end
    if (status[0] !== 1'b1) begin
      fail("STATUS.init_done not set");
    end
    if (!dram_ready) begin
      fail("STATUS.init_done set before the DDR2 initialization sequence was seen");
    end
    if (ingress_idle() && model.admitted == 0) begin
      for (int o = 0; o < 8; o++) begin
        expect_register(ADDRESS_CREDIT + 10'(o), 32'(model.credit_init[o]), "credits after enable");
      end
    end
    progress("block enabled");
  endtask

  // wait until every expected packet has left and every credit is back
  task automatic wait_drain(int limit, string what);
    longint start;
    bit credits_back;
    start = cycle;
    forever begin
      credits_back = 1'b1;
      for (int o = 0; o < 8; o++) begin
        if (credit_due[o].size() != 0 && !credit_hold[o]) begin
          credits_back = 1'b0;
        end
      end
      if (ingress_idle() && !s_axis_tvalid && model.pending_total() == 0 && credits_back
          && egress_packet.beats() == 0) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d packets not delivered within %0d cycles (first waiting: %s)",
                       what, model.pending_total(), limit, first_pending()));
        break;
      end
      @(posedge core_clk);
    end
    wait_cycles(40);
    if (m_axis_tvalid === 1'b1) begin
      fail($sformatf("%s: egress offers a packet after the expected ones have left", what));
    end
    progress($sformatf("%s drained", what));
  endtask

  function automatic string first_pending();
    for (int q = 0; q < QUEUES; q++) begin
      if (model.expected[q].size() > 0) begin
        return model.expected[q][0].name();
      end
    end
    return "none";
  endfunction

  // idle checks: credits, counters and DFI command counts against the model
  task automatic check_idle(string what);
    logic [31:0] value;
    for (int o = 0; o < 8; o++) begin
      if (!credit_hold[o]) begin
        expect_register(ADDRESS_CREDIT + 10'(o), 32'(model.credit_init[o]), $sformatf("%s: idle credits", what));
      end
    end
    expect_register(ADDRESS_DROP_OVERSIZE, 32'(model.drop_oversize), $sformatf("%s: DROP_OVERSIZE", what));
    expect_register(ADDRESS_DROP_FULL, 32'(model.drop_full), $sformatf("%s: DROP_FULL", what));
    if (dfi_writes != model.admitted_cells) begin
      fail($sformatf("%s: %0d WRITE commands for %0d admitted cells", what, dfi_writes, model.admitted_cells));
    end
    if (dfi_reads != model.delivered_cells + model.flush_events) begin
      fail($sformatf("%s: %0d READ commands for %0d delivered cells and %0d discarded headers", what, dfi_reads,
                     model.delivered_cells, model.flush_events));
    end
    $display("[%0d] %s: %0d packets admitted (%0d cells), %0d delivered, %0d dropped full, %0d oversize, %0d REFRESH",
             cycle, what, model.admitted, model.admitted_cells, model.delivered, model.drop_full,
             model.drop_oversize, dfi_refreshes);
  endtask

  task automatic set_credit_hold(int o, bit hold);
    credit_hold[o] = hold;
  endtask

  // tests

  // exhaust the credits of output o with one-cell packets and hold their return
  task automatic exhaust_credits(int o, int source);
    longint start;
    int q;
    q = queue_of(source, o);
    set_credit_hold(o, 1'b1);
    for (int i = 0; i < model.credit_init[o]; i++) begin
      send_packet(source, o, random_range(48, 1));
    end
    start = cycle;
    while ((model.pending(q) > 0 || !ingress_idle()) && cycle - start < 20000) begin
      @(posedge core_clk);
    end
    wait_cycles(100);
    if (model.pending(q) > 0) begin
      fail($sformatf("output %0d: %0d one-cell packets not delivered with %0d credits", o, model.pending(q),
                     model.credit_init[o]));
    end
    expect_register(ADDRESS_CREDIT + 10'(o), 32'd0, $sformatf("output %0d credits exhausted", o));
  endtask

  task automatic release_credits(int o);
    set_credit_hold(o, 1'b0);
  endtask

  task automatic release_one_credit(int o);
    credit_release[o]++;
  endtask

  task automatic wait_received(int limit);
    longint start;
    start = cycle;
    while (!ingress_idle() && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (!ingress_idle()) begin
      fail("ingress did not take the packets");
    end
  endtask

  task automatic wait_output_idle(int o, int limit, string what);
    longint start;
    start = cycle;
    while (model.pending_output(o) > 0 && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (model.pending_output(o) > 0) begin
      fail($sformatf("%s: output %0d still has %0d packets after %0d cycles", what, o, model.pending_output(o),
                     limit));
    end
  endtask

  function automatic real ratio(longint cycles, longint count);
    if (count == 0) begin
      return 1.0e9;
    end
    return real'(cycles) / real'(count);
  endfunction

  task automatic measure_window(int cycles, output longint window);
    longint start;
    window_cells_in = 0;
    window_cells_out = 0;
    window_packets_in = 0;
    window_packets_out = 0;
    start = cycle;
    measuring = 1'b1;
    while (cycle - start < cycles) begin
      wait_cycles(2000);
      progress($sformatf("measuring, %0d cells in, %0d cells out", window_cells_in, window_cells_out));
    end
    measuring = 1'b0;
    window = cycle - start;
  endtask

  task automatic print_rates(longint window, string what);
    real write_rate;
    real read_rate;
    real packets_per_kilocycle;
    write_rate = ratio(window, window_cells_in);
    read_rate = ratio(window, window_cells_out);
    packets_per_kilocycle = 1000.0 * real'(window_packets_out) / real'(window);
    $display("%s window: %0d cycles, %0d cells (%0d packets) in, %0d cells (%0d packets) out", what, window,
             window_cells_in, window_packets_in, window_cells_out, window_packets_out);
    $display("FIGURE write_cycles_per_cell %0.3f", write_rate);
    $display("FIGURE read_cycles_per_cell %0.3f", read_rate);
    $display("FIGURE workload_packets_per_1000_cycles %0.2f", packets_per_kilocycle);
    $display("FIGURE workload_packet_rate_mpps %0.3f", packets_per_kilocycle / core_period_ns);
    if (write_rate > 8.0) begin
      fail($sformatf("%s: %0.3f cycles per cell written, more than 8.0", what, write_rate));
    end
    if (read_rate > 8.0) begin
      fail($sformatf("%s: %0.3f cycles per cell read, more than 8.0", what, read_rate));
    end
  endtask

  // sustained uniform traffic over all 64 VOQs
  task automatic test_workload();
    longint window;
    watchdog_cycles = 120000;
    bring_up(T_INIT_FAST);
    traffic_defaults();
    sink_ready_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 16;
    ingress_gap_percent = 0;
    model.fairness_margin = 6000;
    traffic_on = 1'b1;
    wait_cycles(3000);
    progress("warm-up done");
    measure_window(16000, window);
    traffic_on = 1'b0;
    wait_drain(60000, "workload");
    check_idle("workload");
    print_rates(window, "workload");
    if (dfi_refreshes * 975 < cycle - 2000 - 975 * 8) begin
      fail($sformatf("%0d REFRESH commands in %0d cycles", dfi_refreshes, cycle));
    end
  endtask

  // 64-byte frames only
  task automatic test_small_frames();
    longint window;
    watchdog_cycles = 100000;
    bring_up(T_INIT_FAST);
    traffic_defaults();
    traffic_lengths.push_back(64);
    sink_ready_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 16;
    ingress_gap_percent = 0;
    model.fairness_margin = 6000;
    traffic_on = 1'b1;
    wait_cycles(2000);
    progress("warm-up done");
    measure_window(8000, window);
    traffic_on = 1'b0;
    wait_drain(60000, "small frames");
    check_idle("small frames");
    $display("small frames window: %0d cycles, %0d cells (%0d packets) in, %0d cells (%0d packets) out", window,
             window_cells_in, window_packets_in, window_cells_out, window_packets_out);
    $display("FIGURE small_frame_write_cycles_per_cell %0.3f", ratio(window, window_cells_in));
    $display("FIGURE small_frame_read_cycles_per_cell %0.3f", ratio(window, window_cells_out));
    $display("FIGURE packets_per_1000_cycles %0.2f", 1000.0 * real'(window_packets_out) / real'(window));
    $display("FIGURE packet_rate_mpps %0.3f", 1000.0 * real'(window_packets_out) / real'(window) / core_period_ns);
    if (window_packets_out == 0) begin
      fail("no 64-byte frame left in the window");
    end
  endtask

  // hot outputs and hot sources, stalls, ignored fields
  task automatic test_skewed();
    watchdog_cycles = 120000;
    model.credit_init[3] = 64;
    model.credit_init[6] = 48;
    bring_up(T_INIT_FAST);
    traffic_defaults();
    traffic_mix = MIX_SKEWED;
    traffic_oversize_percent = 2;
    sink_ready_percent = 60;
    credit_delay_min = 0;
    credit_delay_max = 150;
    ingress_gap_percent = 10;
    ingress_noise = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(5000);
    progress("skewed traffic");
    sink_ready_percent = 3;
    wait_cycles(1500);
    progress("egress stalled");
    sink_ready_percent = 85;
    ingress_gap_percent = 0;
    wait_cycles(4000);
    traffic_on = 1'b0;
    wait_drain(60000, "skewed");
    check_idle("skewed");
  endtask

  // register reset values, access rules and counters
  task automatic test_registers();
    logic [9:0] timing_address[15];
    logic [31:0] timing_reset[15];
    logic [31:0] timing_mask[15];
    logic [9:0] unmapped[$];
    logic [31:0] value;
    watchdog_cycles = 150000;
    timing_address = '{10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017, 10'h018, 10'h019,
                       10'h01A, 10'h01B, 10'h01C, 10'h01D, 10'h01E};
    timing_reset = '{4, 4, 10, 14, 2, 10, 4, 2, 2, 32, 1950, 2, 50000, 3, 4};
    timing_mask = '{32'h3F, 32'h3F, 32'h3F, 32'h3F, 32'h3F, 32'h3F, 32'h3F, 32'h3F, 32'h3F, 32'hFF, 32'hFFF,
                    32'h3F, 32'hFFFF, 32'hF, 32'hF};

    // reset values
    progress("reset values");
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL reset value");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS reset value");
    expect_register(ADDRESS_QUEUE_LIMIT, 32'd262144, "QUEUE_LIMIT reset value");
    for (int i = 0; i < 15; i++) begin
      expect_register(timing_address[i], timing_reset[i], "timing reset value");
    end
    for (int o = 0; o < 8; o++) begin
      expect_register(ADDRESS_CREDIT_INIT + 10'(o), 32'd32, "CREDIT_INIT reset value");
      expect_register(ADDRESS_CREDIT + 10'(o), 32'd32, "CREDIT reset value");
    end
    for (int i = 0; i < 5; i++) begin
      expect_register(ADDRESS_DROP_FULL + 10'(i), 32'd0, "counter reset value");
    end

    // read and write
    progress("read and write");
    for (int i = 0; i < 13; i++) begin
      value = random_word() & timing_mask[i];
      if (timing_address[i] == ADDRESS_T_REFI && value < 32'd100) begin
        value = value + 32'd100;
      end
      expect_taken(timing_address[i], value, "timing register");
      expect_taken(timing_address[i], timing_mask[i], "timing register, all ones");
      if (timing_address[i] == ADDRESS_T_REFI) begin
        expect_taken(timing_address[i], 32'd100, "T_REFI at its minimum");
        expect_refused(timing_address[i], 32'd99, "T_REFI below its minimum");
      end else begin
        expect_taken(timing_address[i], 32'd1, "timing register, 1");
      end
      expect_refused(timing_address[i], timing_mask[i] + 32'd1, "timing register, a bit above its field");
    end
    expect_taken(ADDRESS_TPHY_WRLAT, 32'd1, "TPHY_WRLAT 1");
    expect_taken(ADDRESS_TPHY_WRLAT, 32'd15, "TPHY_WRLAT 15");
    expect_taken(ADDRESS_TRDDATA_EN, 32'd2, "TRDDATA_EN 2");
    expect_taken(ADDRESS_TRDDATA_EN, 32'd14, "TRDDATA_EN 14");
    expect_taken(ADDRESS_QUEUE_LIMIT, 32'd320, "QUEUE_LIMIT 320");
    expect_taken(ADDRESS_QUEUE_LIMIT, 32'd262144, "QUEUE_LIMIT 262144");
    expect_taken(ADDRESS_QUEUE_LIMIT, 32'd100000, "QUEUE_LIMIT 100000");
    for (int o = 0; o < 8; o++) begin
      expect_taken(ADDRESS_CREDIT_INIT + 10'(o), 32'(32 + 97 * o), "CREDIT_INIT");
    end
    expect_taken(ADDRESS_CREDIT_INIT + 10'd7, 32'd1023, "CREDIT_INIT 1023");

    // refused while disabled
    progress("refused writes");
    expect_refused(ADDRESS_CREDIT_INIT + 10'd3, 32'd31, "CREDIT_INIT 31");
    expect_refused(ADDRESS_CREDIT_INIT + 10'd0, 32'd0, "CREDIT_INIT 0");
    expect_refused(ADDRESS_TPHY_WRLAT, 32'd2, "TPHY_WRLAT 2");
    expect_refused(ADDRESS_TPHY_WRLAT, 32'd0, "TPHY_WRLAT 0");
    expect_refused(ADDRESS_TRDDATA_EN, 32'd3, "TRDDATA_EN 3");
    expect_refused(ADDRESS_TRDDATA_EN, 32'd0, "TRDDATA_EN 0");
    expect_refused(ADDRESS_TRDDATA_EN, 32'd1, "TRDDATA_EN 1");
    expect_refused(ADDRESS_QUEUE_LIMIT, 32'd319, "QUEUE_LIMIT 319");
    expect_refused(ADDRESS_QUEUE_LIMIT, 32'd262145, "QUEUE_LIMIT 262145");
    expect_refused(ADDRESS_QUEUE_LIMIT, 32'd0, "QUEUE_LIMIT 0");

    // read-only registers ignore writes
    register_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_read(ADDRESS_CREDIT + 10'd2, value);
    register_write(ADDRESS_CREDIT + 10'd2, 32'd5);
    expect_register(ADDRESS_CREDIT + 10'd2, value, "CREDIT after a write");
    register_write(ADDRESS_STATUS, 32'h1);
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a write of bit 0");

    // unmapped addresses read 0 and ignore writes
    progress("unmapped addresses");
    unmapped = '{10'h004, 10'h00F, 10'h01F, 10'h028, 10'h02F, 10'h035, 10'h03F, 10'h048, 10'h07F, 10'h100,
                 10'h200, 10'h201, 10'h203, 10'h21C, 10'h240, 10'h3FF};
    for (int i = 0; i < 6; i++) begin
      logic [9:0] address;
      address = 10'(random_range(1023, 'h49));
      unmapped.push_back(address);
    end
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'h1235);
      expect_register(unmapped[i], 32'd0, "unmapped address");
    end
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after unmapped writes");
    expect_register(ADDRESS_QUEUE_LIMIT, 32'd100000, "QUEUE_LIMIT after unmapped writes");
    expect_register(ADDRESS_T_INIT, 32'd1, "T_INIT after unmapped writes");
    expect_register(ADDRESS_CREDIT + 10'd0, 32'd32, "CREDIT after unmapped writes");

    // legal settings for traffic
    for (int i = 0; i < 15; i++) begin
      register_write(timing_address[i], timing_reset[i]);
    end
    register_write(ADDRESS_QUEUE_LIMIT, 32'd262144);
    for (int o = 0; o < 8; o++) begin
      model.credit_init[o] = 32 + 97 * o;
    end
    model.credit_init[7] = 1023;
    bring_up(T_INIT_FAST);

    // refused while enabled
    progress("refused while enabled");
    for (int i = 0; i < 15; i++) begin
      value = i == 12 ? T_INIT_FAST : timing_reset[i];
      expect_refused(timing_address[i], i == 13 ? 32'd5 : i == 14 ? 32'd6 : value + 1, "timing register while enabled");
    end
    expect_refused(ADDRESS_CREDIT_INIT + 10'd1, 32'd64, "CREDIT_INIT while enabled");
    expect_refused(ADDRESS_CONTROL, 32'd0, "CONTROL 0 while enabled");
    expect_register(ADDRESS_STATUS, 32'd1, "STATUS while enabled");
    register_write(ADDRESS_CONTROL, 32'd1);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL 1 while enabled");
    expect_taken(ADDRESS_QUEUE_LIMIT, 32'd200000, "QUEUE_LIMIT while enabled");
    expect_taken(ADDRESS_QUEUE_LIMIT, 32'd262144, "QUEUE_LIMIT while enabled");

    // counters count and clear on write
    progress("counters");
    traffic_defaults();
    sink_ready_percent = 90;
    ingress_gap_percent = 20;
    for (int i = 0; i < 12; i++) begin
      int source;
      int destination;
      int bytes;
      source = random_range(7);
      destination = random_range(7);
      bytes = i % 4 == 0 ? random_range(3000, 2033) : uniform_length();
      send_packet(source, destination, bytes);
    end
    send_packet(1, 1, 2033);
    send_packet(2, 2, 2048);
    send_packet(3, 3, 2032);

    // reads of CREDIT during traffic stay within the initial credits
    for (int i = 0; i < 10; i++) begin
      register_read(ADDRESS_CREDIT + 10'(i % 8), value);
      if (value > 32'(model.credit_init[i % 8])) begin
        fail($sformatf("CREDIT[%0d] reads %0d during traffic, above CREDIT_INIT %0d", i % 8, value,
                       model.credit_init[i % 8]));
      end
    end
    wait_drain(30000, "register traffic");
    check_idle("registers");
    register_read(ADDRESS_DROP_OVERSIZE, value);
    if (value != 5) begin
      fail($sformatf("DROP_OVERSIZE reads %0d after 5 oversize packets", value));
    end
    register_write(ADDRESS_DROP_OVERSIZE, 32'd0);
    model.drop_oversize = 0;
    expect_register(ADDRESS_DROP_OVERSIZE, 32'd0, "DROP_OVERSIZE after a write");
    send_packet(4, 4, 2100);
    send_packet(4, 4, 100);
    wait_drain(10000, "register traffic");
    expect_register(ADDRESS_DROP_OVERSIZE, 32'd1, "DROP_OVERSIZE counts again after a clear");
    register_write(ADDRESS_DROP_OVERSIZE, 32'hFFFF_FFFF);
    model.drop_oversize = 0;
    expect_register(ADDRESS_DROP_OVERSIZE, 32'd0, "DROP_OVERSIZE after a write of all ones");
    for (int i = 0; i < 5; i++) begin
      register_write(ADDRESS_DROP_FULL + 10'(i), 32'd0);
      expect_register(ADDRESS_DROP_FULL + 10'(i), 32'd0, "counter after a write");
    end
    check_idle("registers");

    // register access with the reset synchronizers bypassed
    progress("test mode reset bypass");
    test_mode = 1'b1;
    wait_cycles(4);
    expect_taken(ADDRESS_QUEUE_LIMIT, 32'd200000, "QUEUE_LIMIT with test_mode set");
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL with test_mode set");
    test_mode = 1'b0;
    wait_cycles(4);
    expect_register(ADDRESS_QUEUE_LIMIT, 32'd200000, "QUEUE_LIMIT after test_mode");
  endtask

  // resets of each domain, alone and together
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] early_value;
    logic [31:0] late_value;
    realtime start_time;
    int transfer_cycles;
    pbc_packet target;
    pbc_packet ahead;
    watchdog_cycles = 250000;

    // core reset alone in mid-traffic, with a beat and a request in the first cycle after it
    progress("core reset in mid-traffic");
    bring_up(T_INIT_FAST);
    traffic_defaults();
    sink_ready_percent = 80;
    ingress_gap_percent = 20;
    credit_delay_max = 200;
    traffic_on = 1'b1;
    wait_cycles(2000 + random_range(300));
    #(core_period_ns * 0.37);
    core_reset_begin();
    #(core_period_ns * (16 + random_range(8)));
    target = make_packet(2, 6, 200);
    ingress_queue.push_back(target);
    core_rst_n = 1'b1;
    register_read(ADDRESS_T_INIT, value);
    if (value !== 32'd50000) begin
      fail($sformatf("first read after a core reset: T_INIT %0d, expected the reset value 50000", value));
    end
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after a core reset");
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after a core reset");
    for (int o = 0; o < 8; o++) begin
      expect_register(ADDRESS_CREDIT + 10'(o), 32'd32, "CREDIT after a core reset");
    end
    if (s_axis_tvalid !== 1'b1 || target.first_beat_cycle >= 0) begin
      fail("the beat offered in the first cycle after the core reset was not held until initialization");
    end
    bring_up(T_INIT_FAST);
    traffic_on = 1'b1;
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_drain(40000, "after a core reset");
    check_idle("after a core reset");

    // register reset alone in mid-traffic, abandoning a read and then a write
    progress("register reset in mid-traffic");
    traffic_on = 1'b1;
    wait_cycles(1000);
    fork
      register_read(ADDRESS_T_INIT, early_value);
    join_none
    repeat (random_range(6, 1)) begin
      @(posedge reg_clk);
    end
    #(reg_period_ns * 0.21);
    reg_reset_pulse(4 + random_range(3));
    register_read(ADDRESS_T_INIT, value);
    if (value !== 32'(T_INIT_FAST)) begin
      fail($sformatf("first read after a register reset: T_INIT %0d, expected %0d", value, T_INIT_FAST));
    end
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after a register reset");
    expect_register(ADDRESS_STATUS, 32'd1, "STATUS after a register reset");
    wait_cycles(500);
    fork
      register_write(ADDRESS_QUEUE_LIMIT, 32'd200000);
    join_none
    repeat (random_range(6, 1)) begin
      @(posedge reg_clk);
    end
    #(reg_period_ns * 0.63);
    reg_reset_pulse(4);
    register_read(ADDRESS_QUEUE_LIMIT, value);
    if (value !== 32'd200000 && value !== 32'd262144) begin
      fail($sformatf("QUEUE_LIMIT %0d after an abandoned write of 200000", value));
    end
    register_write(ADDRESS_QUEUE_LIMIT, 32'd262144);
    wait_cycles(1000);
    traffic_on = 1'b0;
    wait_drain(40000, "after a register reset");
    check_idle("after a register reset");

    // length of one transfer in reg_clk cycles
    start_time = $realtime;
    register_read(ADDRESS_ID, value);
    transfer_cycles = int'(($realtime - start_time) / reg_period_ns) + 1;
    $display("[%0d] register transfer takes %0d reg_clk cycles", cycle, transfer_cycles);

    // register reset at its minimum length in each reg_clk cycle of a transfer
    progress("minimum register reset in each cycle of a transfer");
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      fork
        register_read(ADDRESS_T_INIT, early_value);
      join_none
      repeat (k + 1) begin
        @(posedge reg_clk);
      end
      #(reg_period_ns * 0.3);
      reg_reset_pulse(4);
      register_read(ADDRESS_T_INIT, value);
      if (value !== 32'(T_INIT_FAST)) begin
        fail($sformatf("register reset at cycle %0d of a transfer: T_INIT reads %0d", k, value));
      end
    end
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after register resets");

    // minimum register reset in each cycle of a read of ID, a write of QUEUE_LIMIT on the idle bus
    // while in reset, and a read of QUEUE_LIMIT in the first cycle after the reset
    progress("minimum register reset with an access in the first cycle after it");
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      fork
        register_read(ADDRESS_ID, early_value);
      join_none
      repeat (k + 1) begin
        @(posedge reg_clk);
      end
      #(reg_period_ns * 0.3);
      fork
        reg_reset_pulse(4);
        begin
          #1;
          idle_bus_write(ADDRESS_QUEUE_LIMIT, 32'd1000 + 32'(k));
        end
      join
      first_read_after_reset(ADDRESS_QUEUE_LIMIT, value, $sformatf("register reset at cycle %0d of a read", k));
      if (value !== 32'd262144) begin
        fail($sformatf("register reset at cycle %0d of a read of ID: the first read after it returned QUEUE_LIMIT %0d, expected 262144",
                       k, value));
      end
    end
    $display("[%0d] %0d register resets with a read in the first cycle after them", cycle, transfer_cycles + 2);

    // core reset at its minimum length in each core_clk cycle of a transfer
    progress("minimum core reset in each cycle of a transfer");
    for (int k = 0; k <= 5 * transfer_cycles + 2; k++) begin
      register_write(ADDRESS_T_INIT, 32'd300);
      fork
        register_read(ADDRESS_T_INIT, early_value);
      join_none
      @(posedge reg_clk);
      repeat (k) begin
        @(posedge core_clk);
      end
      #(core_period_ns * 0.4);
      core_reset_pulse(16);
      register_read(ADDRESS_T_INIT, value);
      if (early_value !== 32'd300 && early_value !== 32'd50000) begin
        fail($sformatf("core reset at cycle %0d of a read: the read returned %0d", k, early_value));
      end
      if (value !== 32'd50000) begin
        fail($sformatf("core reset at cycle %0d of a transfer: T_INIT reads %0d, expected 50000", k, value));
      end
    end

    // both resets at their minimum lengths, started together in each reg_clk cycle of a transfer
    progress("both minimum resets in each cycle of a transfer");
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      register_write(ADDRESS_T_INIT, 32'd300);
      fork
        register_read(ADDRESS_T_INIT, early_value);
      join_none
      repeat (k + 1) begin
        @(posedge reg_clk);
      end
      #(reg_period_ns * 0.55);
      fork
        core_reset_pulse(16);
        reg_reset_pulse(4);
        begin
          #1;
          idle_bus_write(ADDRESS_QUEUE_LIMIT, 32'd2000 + 32'(k));
        end
      join
      first_read_after_reset(ADDRESS_QUEUE_LIMIT, value, $sformatf("both resets at cycle %0d", k));
      if (value !== 32'd262144) begin
        fail($sformatf("both resets at cycle %0d of a transfer: QUEUE_LIMIT reads %0d, expected the reset value 262144",
                       k, value));
      end
      register_read(ADDRESS_T_INIT, value);
      if (value !== 32'd50000) begin
        fail($sformatf("both resets at cycle %0d of a transfer: T_INIT reads %0d, expected 50000", k, value));
      end
      expect_register(ADDRESS_ID, ID_VALUE, "ID after both resets");
    end

    // core reset at each beat position of a packet
    progress("core reset at each beat of a packet");
    for (int position = 0; position <= 9; position++) begin
      bring_up(T_INIT_FAST);
      sink_ready_percent = 100;
      ingress_gap_percent = 0;
      ahead = make_packet(3, 2, 60);
      target = make_packet(1, 2, 140);
      ingress_queue.push_back(ahead);
      ingress_queue.push_back(target);
      forever begin
        @(negedge core_clk);
        if (position < 9 && s_axis_tvalid && ingress_busy && ingress_packet.serial == target.serial
            && ingress_beat == position) begin
          break;
        end
        if (position == 9 && target.accepted_cycle >= 0) begin
          break;
        end
      end
      #(core_period_ns * 0.1);
      core_reset_pulse(16 + random_range(4));
      bring_up(T_INIT_FAST);
      send_packet(1, 2, 140);
      send_packet(1, 2, 20);
      send_packet(3, 2, 700);
      send_packet(1, 5, 33);
      wait_drain(20000, $sformatf("after a reset at beat %0d", position));
      check_idle($sformatf("after a reset at beat %0d", position));
      core_reset_pulse(16);
      wait_cycles(4);
    end
  endtask

  // first columns of the SEC-DED code: weight 3 values in ascending order
  function automatic logic [7:0] code_column(int bit_index);
    int count;
    count = 0;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 3) begin
        if (count == bit_index) begin
          return 8'(v);
        end
        count++;
      end
    end
    return 8'h00;
  endfunction

  // a weight-4 change that decodes as a clean beat with data bit b flipped
  function automatic logic [71:0] codeword_change(int bit_index);
    logic [71:0] mask;
    mask = '0;
    mask[bit_index] = 1'b1;
    mask[71:64] = code_column(bit_index);
    return mask;
  endfunction

  function automatic logic [71:0] bit_mask(int first, int second);
    logic [71:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (second >= 0) begin
      mask[second] = 1'b1;
    end
    return mask;
  endfunction

  // next slot of a VOQ with nothing in flight to it
  function automatic longint next_slot(int q);
    if (ingress_busy && ingress_packet.queue() == q) begin
      fail("bench: slot predicted with a packet in flight");
    end
    foreach (ingress_queue[i]) begin
      if (ingress_queue[i].queue() == q) begin
        fail("bench: slot predicted with a packet queued");
      end
    end
    return model.tail[q];
  endfunction

  task automatic inject_cell(int q, longint slot, int beat, logic [71:0] mask);
    u_dram.inject_next(slot_bank(slot), int'(slot_bank_address(q, slot)), beat, mask);
  endtask

  // poll HEADER_FLUSH until it reaches a count
  task automatic wait_header_flush(int expected, int limit, string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    do begin
      register_read(ADDRESS_HEADER_FLUSH, value);
    end while (value < 32'(expected) && cycle - start < limit);
    if (value !== 32'(expected)) begin
      fail($sformatf("%s: HEADER_FLUSH reads %0d, expected %0d", what, value, expected));
    end
  endtask

  // A flushed header waits in the reorder buffer behind a packet that the held egress keeps,
  // and the next packet of its VOQ must not be requested until that header has been released.
  task automatic lone_flushed_header(int source, int output_port, int other_source, inout int expected_flush,
                                     inout int expected_uncorrectable);
    int q;
    longint slot;
    longint start;
    longint reads;
    logic [31:0] value;
    string what;
    what = $sformatf("lone flushed header of VOQ %0d", queue_of(source, output_port));
    progress(what);
    q = queue_of(source, output_port);
    sink_ready_percent = 0;

    // a two-cell packet of another source waits whole in the reorder buffer
    send_packet(other_source, output_port, 100);
    wait_received(5000);
    start = cycle;
    while (m_axis_tvalid !== 1'b1 && cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("%s: the packet of source %0d is not offered", what, other_source));
    end

    // one-cell packet A with both header halves uncorrectable is flushed behind it
    slot = next_slot(q);
    inject_cell(q, slot, 0, bit_mask(3, 44));
    inject_cell(q, slot, 1, bit_mask(21, 70));
    send_packet(source, output_port, 48);
    wait_received(5000);
    expected_flush++;
    expected_uncorrectable += 2;
    wait_header_flush(expected_flush, 2000, $sformatf("%s, first header", what));
    model.flush_queue(q, cycle);

    // two-cell packet B, also with both halves uncorrectable, waits for A's release
    slot = next_slot(q);
    inject_cell(q, slot, 0, bit_mask(9, 33));
    inject_cell(q, slot, 1, bit_mask(0, 65));
    reads = dfi_reads;
    send_packet(source, output_port, 100);
    wait_received(5000);
    wait_cycles(800);
    if (dfi_reads != reads) begin
      fail($sformatf("%s: %0d READ commands while the flushed header still waited for its release", what,
                     dfi_reads - reads));
    end
    expect_register(ADDRESS_HEADER_FLUSH, 32'(expected_flush), $sformatf("%s, egress held", what));
    expect_register(ADDRESS_CREDIT + 10'(output_port), 32'(model.credit_init[output_port] - 3),
                    $sformatf("%s: credits with three cells in the reorder buffer", what));

    // the egress releases A's header, and B's header is flushed in turn
    sink_ready_percent = 100;
    expected_flush++;
    expected_uncorrectable += 2;
    wait_header_flush(expected_flush, 3000, $sformatf("%s, second header", what));
    model.flush_queue(q, cycle);

    // later packets of the VOQ are served whole and in order
    send_packet(source, output_port, 200);
    send_packet(source, output_port, 48);
    send_packet(source, output_port, 1000);
    send_packet(other_source, output_port, 64);
    wait_drain(20000, what);
    wait_cycles(100);
    expect_register(ADDRESS_HEADER_FLUSH, 32'(expected_flush), $sformatf("%s, after later packets", what));
    expect_register(ADDRESS_CREDIT + 10'(output_port), 32'(model.credit_init[output_port]),
                    $sformatf("%s: credits once the egress is idle", what));
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'(expected_uncorrectable), $sformatf("%s: ECC_UNCORRECTABLE", what));
  endtask

  // The flushed header of VOQ (source, o) waits on every output at once, each behind a packet of
  // another source that the held egress keeps. No output may request the VOQ's next packet before
  // that header's release, and afterwards every VOQ of every output is served.
  task automatic flushed_headers_every_output(int source, inout int expected_flush, inout int expected_uncorrectable);
    int q;
    longint slot;
    longint start;
    longint reads;
    string what;
    what = $sformatf("flushed headers of source %0d on every output", source);
    progress(what);
    sink_ready_percent = 0;

    // a two-cell packet of another source waits whole in each output's reorder buffer
    reads = dfi_reads;
    for (int o = 0; o < 8; o++) begin
      send_packet((source + 1 + o % 7) % 8, o, 100);
    end
    wait_received(5000);
    start = cycle;
    while (dfi_reads < reads + 16 && cycle - start < 3000) begin
      @(posedge core_clk);
    end
    if (dfi_reads < reads + 16) begin
      fail($sformatf("%s: %0d of 16 cells of the held packets read", what, dfi_reads - reads));
    end
    wait_cycles(100);

    // one-cell packet A of each VOQ with both header halves uncorrectable is flushed behind it
    for (int o = 0; o < 8; o++) begin
      q = queue_of(source, o);
      slot = next_slot(q);
      inject_cell(q, slot, 0, bit_mask(3, 44));
      inject_cell(q, slot, 1, bit_mask(21, 70));
      send_packet(source, o, 48);
    end
    wait_received(5000);
    expected_flush += 8;
    expected_uncorrectable += 16;
    wait_header_flush(expected_flush, 3000, $sformatf("%s, first headers", what));
    for (int o = 0; o < 8; o++) begin
      model.flush_queue(queue_of(source, o), cycle);
    end

    // two-cell packet B of each VOQ, also with both halves uncorrectable, waits for A's release
    for (int o = 0; o < 8; o++) begin
      q = queue_of(source, o);
      slot = next_slot(q);
      inject_cell(q, slot, 0, bit_mask(9, 33));
      inject_cell(q, slot, 1, bit_mask(0, 65));
    end
    reads = dfi_reads;
    for (int o = 0; o < 8; o++) begin
      send_packet(source, o, 100);
    end
    wait_received(5000);
    wait_cycles(800);
    if (dfi_reads != reads) begin
      fail($sformatf("%s: %0d READ commands while the flushed headers still waited for their release", what,
                     dfi_reads - reads));
    end
    expect_register(ADDRESS_HEADER_FLUSH, 32'(expected_flush), $sformatf("%s, egress held", what));
    for (int o = 0; o < 8; o++) begin
      expect_register(ADDRESS_CREDIT + 10'(o), 32'(model.credit_init[o] - 3),
                      $sformatf("%s: credits of output %0d with three cells in the reorder buffer", what, o));
    end

    // the egress releases the A headers, and the B headers are flushed in turn
    sink_ready_percent = 100;
    expected_flush += 8;
    expected_uncorrectable += 16;
    wait_header_flush(expected_flush, 5000, $sformatf("%s, second headers", what));
    for (int o = 0; o < 8; o++) begin
      model.flush_queue(queue_of(source, o), cycle);
    end

    // then every VOQ of every output is served whole and in order
    for (int o = 0; o < 8; o++) begin
      for (int s = 0; s < 8; s++) begin
        send_packet(s, o, random_range(300, 1));
      end
      send_packet(source, o, 48);
    end
    wait_drain(30000, what);
    wait_cycles(100);
    expect_register(ADDRESS_HEADER_FLUSH, 32'(expected_flush), $sformatf("%s, after later packets", what));
    for (int o = 0; o < 8; o++) begin
      expect_register(ADDRESS_CREDIT + 10'(o), 32'(model.credit_init[o]),
                      $sformatf("%s: credits of output %0d once the egress is idle", what, o));
    end
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'(expected_uncorrectable), $sformatf("%s: ECC_UNCORRECTABLE", what));
  endtask

  // SEC-DED corrections, uncorrectable data and headers, flushes
  task automatic test_ecc();
    logic [31:0] value;
    int q;
    longint slot;
    int expected_corrected;
    int expected_uncorrectable;
    int expected_flush;
    pbc_packet packet;
    watchdog_cycles = 150000;
    bring_up(T_INIT_FAST);
    traffic_defaults();
    sink_ready_percent = 90;
    ingress_gap_percent = 10;

    // random single-bit errors during traffic
    progress("random single-bit errors");
    u_dram.inject_random(0.03, 0.0, int'(seed));
    traffic_on = 1'b1;
    wait_cycles(3000);
    traffic_on = 1'b0;
    wait_drain(40000, "single-bit errors");
    u_dram.clear_injection();
    expected_corrected = u_dram.injected_single;
    expect_register(ADDRESS_ECC_CORRECTED, 32'(expected_corrected), "ECC_CORRECTED after random single-bit errors");
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE after single-bit errors");
    if (expected_corrected == 0) begin
      fail("no single-bit error was injected");
    end
    register_write(ADDRESS_ECC_CORRECTED, 32'd0);
    expect_register(ADDRESS_ECC_CORRECTED, 32'd0, "ECC_CORRECTED after a write");
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_flush = 0;

    // targeted errors in data and in one header half
    progress("targeted errors");
    q = queue_of(2, 4);

    slot = next_slot(q);
    packet = make_packet(2, 4, 300);
    inject_cell(q, slot + 1, 3, bit_mask(5, 40));
    packet.mark_uncorrectable(1, 3);
    expected_uncorrectable++;
    ingress_queue.push_back(packet);
    wait_received(5000);

    slot = next_slot(q);
    packet = make_packet(2, 4, 500);
    inject_cell(q, slot, 5, bit_mask(17, -1));
    expected_corrected++;
    ingress_queue.push_back(packet);
    wait_received(5000);

    slot = next_slot(q);
    packet = make_packet(2, 4, 100);
    inject_cell(q, slot, 0, bit_mask(2, 9));
    expected_uncorrectable++;
    ingress_queue.push_back(packet);
    wait_received(5000);

    slot = next_slot(q);
    packet = make_packet(2, 4, 100);
    inject_cell(q, slot, 1, bit_mask(0, 67));
    expected_uncorrectable++;
    ingress_queue.push_back(packet);
    wait_received(5000);

    slot = next_slot(q);
    packet = make_packet(2, 4, 2032);
    inject_cell(q, slot + 31, 7, bit_mask(63, 70));
    inject_cell(q, slot + 10, 2, bit_mask(66, -1));
    packet.mark_uncorrectable(31, 7);
    expected_uncorrectable++;
    expected_corrected++;
    ingress_queue.push_back(packet);
    wait_received(5000);

    slot = next_slot(q);
    packet = make_packet(2, 4, 60);
    inject_cell(q, slot, 0, bit_mask(4, -1));
    inject_cell(q, slot, 1, bit_mask(12, -1));
    expected_corrected += 2;
    ingress_queue.push_back(packet);
    wait_output_idle(4, 10000, "targeted errors");
    wait_drain(20000, "targeted errors");
    expect_register(ADDRESS_ECC_CORRECTED, 32'(expected_corrected), "ECC_CORRECTED after targeted errors");
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'(expected_uncorrectable), "ECC_UNCORRECTABLE after targeted errors");
    expect_register(ADDRESS_HEADER_FLUSH, 32'd0, "HEADER_FLUSH after one bad header half");
    if (model.uncorrectable_packets != 2) begin
      fail($sformatf("%0d packets left with an uncorrectable data beat, expected 2", model.uncorrectable_packets));
    end

    // a single-bit error at every bit of every decoder lane
    // Beats 4 to 7 of a cell hold data in every cell, and beat 4 + lane reaches decoder lane.
    progress("every correctable bit position");
    q = queue_of(1, 6);
    for (int p = 0; p < 9; p++) begin
      slot = next_slot(q);
      packet = make_packet(1, 6, 2032);
      for (int c = 0; c < 32; c++) begin
        inject_cell(q, slot + c, 4 + (32 * p + c) / 72, bit_mask((32 * p + c) % 72, -1));
        expected_corrected++;
      end
      ingress_queue.push_back(packet);
      wait_received(5000);
    end
    wait_output_idle(6, 20000, "every correctable bit position");
    wait_drain(20000, "every correctable bit position");
    expect_register(ADDRESS_ECC_CORRECTED, 32'(expected_corrected), "ECC_CORRECTED after every bit position");

    // both header halves uncorrectable: the VOQ's readable cells are discarded
    progress("both header halves uncorrectable");
    exhaust_credits(5, 0);
    q = queue_of(3, 5);
    slot = next_slot(q);
    inject_cell(q, slot, 0, bit_mask(1, 2));
    inject_cell(q, slot, 1, bit_mask(8, 30));
    expected_uncorrectable += 2;
    send_packet(3, 5, 150);
    send_packet(3, 5, 600);
    send_packet(3, 5, 20);
    wait_received(5000);
    wait_cycles(1500);
    expect_register(ADDRESS_CREDIT + 10'd5, 32'd0, "output 5 without credits");
    model.flush_queue(q, cycle);
    expected_flush++;
    release_credits(5);
    wait_drain(20000, "flush");
    wait_cycles(200);
    expect_register(ADDRESS_HEADER_FLUSH, 32'(expected_flush), "HEADER_FLUSH after a header lost in both halves");
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'(expected_uncorrectable), "ECC_UNCORRECTABLE after a lost header");
    expect_register(ADDRESS_CREDIT + 10'd5, 32'd32, "output 5 credits after the flush");
    send_packet(3, 5, 2032);
    send_packet(6, 5, 2032);
    wait_drain(20000, "largest packets after the flush");

    // halves that decode cleanly but disagree
    progress("header halves that disagree");
    slot = next_slot(q);
    inject_cell(q, slot, 0, codeword_change(3));
    send_packet(3, 5, 100);
    wait_received(5000);
    model.flush_queue(q, cycle);
    expected_flush++;
    wait_cycles(800);
    expect_register(ADDRESS_HEADER_FLUSH, 32'(expected_flush), "HEADER_FLUSH after disagreeing halves");

    // both halves claim more cells than the VOQ has readable
    progress("header longer than the readable cells");
    slot = next_slot(q);
    inject_cell(q, slot, 0, codeword_change(10));
    inject_cell(q, slot, 1, codeword_change(10));
    send_packet(3, 5, 100);
    wait_received(5000);
    model.flush_queue(q, cycle);
    expected_flush++;
    wait_cycles(800);
    expect_register(ADDRESS_HEADER_FLUSH, 32'(expected_flush), "HEADER_FLUSH after a header longer than its VOQ");
    send_packet(3, 5, 100);
    send_packet(3, 5, 1000);
    wait_drain(20000, "packets after the flushes");

    // the message model's lone flushed header, on three outputs
    lone_flushed_header(1, 2, 0, expected_flush, expected_uncorrectable);
    lone_flushed_header(6, 0, 2, expected_flush, expected_uncorrectable);
    lone_flushed_header(5, 6, 3, expected_flush, expected_uncorrectable);

    // the same on every output at once, for every source
    for (int source = 0; source < 8; source++) begin
      flushed_headers_every_output(source, expected_flush, expected_uncorrectable);
    end
    sink_ready_percent = 90;

    // oversize packets
    progress("oversize packets");
    send_packet(0, 0, 2033);
    send_packet(0, 0, 40);
    send_packet(7, 1, 2500);
    wait_drain(20000, "oversize packets");
    expect_register(ADDRESS_ECC_CORRECTED, 32'(expected_corrected), "ECC_CORRECTED at the end");
    expect_register(ADDRESS_ECC_UNCORRECTABLE, 32'(expected_uncorrectable), "ECC_UNCORRECTABLE at the end");
    check_idle("ecc");
    for (int i = 0; i < 3; i++) begin
      register_write(ADDRESS_ECC_UNCORRECTABLE + 10'(i), 32'd0);
      expect_register(ADDRESS_ECC_UNCORRECTABLE + 10'(i), 32'd0, "ECC and flush counters after a write");
    end
    if (model.drop_oversize != 2) begin
      fail("bench: oversize packets not classified");
    end
  endtask

  // round robin between the VOQs of one output
  task automatic fairness_phase(int sources, int output_port, int lengths[$], int count, string what);
    traffic_defaults();
    for (int s = 0; s < 8; s++) begin
      if (sources == 2 ? (s == 1 || s == 6) : 1) begin
        traffic_sources.push_back(s);
      end
    end
    traffic_outputs.push_back(output_port);
    traffic_lengths = lengths;
    traffic_limit = count;
    traffic_on = 1'b1;
    while (traffic_generated < count) begin
      @(posedge core_clk);
    end
    traffic_on = 1'b0;
    wait_drain(60000, what);
    $display("[%0d] %s: round robin bound checked %0d times, most packets from one source while another waited: %0d",
             cycle, what, model.fairness_checked, model.fairness_worst);
  endtask

  task automatic test_fairness();
    int lengths[$];
    int checked;
    watchdog_cycles = 150000;
    bring_up(T_INIT_FAST);
    sink_ready_percent = 70;
    credit_delay_min = 2;
    credit_delay_max = 30;
    ingress_gap_percent = 0;
    model.fairness_margin = 1500;

    lengths = '{2032};
    fairness_phase(2, 4, lengths, 24, "two inputs, 32-cell packets");
    checked = model.fairness_checked;
    lengths = '{64};
    fairness_phase(8, 2, lengths, 320, "eight inputs, 64-byte packets");
    lengths = '{2032, 64};
    fairness_phase(8, 0, lengths, 70, "eight inputs, 32-cell and 64-byte packets");
    if (checked == 0 || model.fairness_checked == checked) begin
      fail("the round robin bound was never applied: no VOQ waited long enough");
    end
    check_idle("fairness");
  endtask

  // credit counts, held and released credits, a core reset with credits outstanding
  task automatic test_credits();
    logic [31:0] value;
    int delivered;
    watchdog_cycles = 150000;
    bring_up(T_INIT_FAST);

    // 32 credits with 32-cell packets
    progress("32 credits with 32-cell packets");
    traffic_defaults();
    traffic_lengths = '{2032, 2032, 2032, 1500, 64};
    traffic_outputs = '{1, 6, 6, 2};
    traffic_limit = 40;
    sink_ready_percent = 70;
    credit_delay_min = 20;
    credit_delay_max = 200;
    traffic_on = 1'b1;
    while (traffic_generated < traffic_limit) begin
      @(posedge core_clk);
    end
    traffic_on = 1'b0;
    wait_drain(60000, "32-cell packets");
    check_idle("32-cell packets");

    // held credits, then released one at a time
    progress("credits held back and released one at a time");
    sink_ready_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 10;
    set_credit_hold(2, 1'b1);
    delivered = model.delivered;
    for (int i = 0; i < 6; i++) begin
      send_packet(4, 2, 600);
    end
    wait_received(5000);
    wait_cycles(1500);
    if (model.delivered - delivered != 3) begin
      fail($sformatf("output 2 delivered %0d 10-cell packets with 32 credits, expected 3", model.delivered - delivered));
    end
    expect_register(ADDRESS_CREDIT + 10'd2, 32'd0, "output 2 credits while held");
    for (int i = 1; i <= 8; i++) begin
      release_one_credit(2);
      wait_cycles(300);
      if (i < 8 && model.delivered - delivered != 3) begin
        fail($sformatf("output 2 delivered its fourth packet after %0d of the 8 credits it lacks", i));
      end
      expect_register(ADDRESS_CREDIT + 10'd2, 32'd0, "output 2 credits after a release");
    end
    if (model.delivered - delivered != 4) begin
      fail($sformatf("output 2 has not delivered its fourth packet after 8 released credits (%0d delivered)",
                     model.delivered - delivered));
    end
    release_credits(2);
    wait_drain(20000, "released credits");
    check_idle("released credits");

    // core reset with credits outstanding
    progress("core reset with credits outstanding");
    traffic_defaults();
    credit_delay_min = 300;
    credit_delay_max = 600;
    sink_ready_percent = 90;
    traffic_on = 1'b1;
    wait_cycles(2500);
    value = 0;
    for (int o = 0; o < 8; o++) begin
      value += 32'(credits_held(o));
    end
    if (value == 0) begin
      fail("bench: no credit outstanding before the core reset");
    end
    #(core_period_ns * 0.6);
    core_reset_pulse(20);
    for (int o = 0; o < 8; o++) begin
      expect_register(ADDRESS_CREDIT + 10'(o), 32'd32, "CREDIT after a core reset with credits outstanding");
      expect_register(ADDRESS_CREDIT_INIT + 10'(o), 32'd32, "CREDIT_INIT after a core reset");
    end
    model.credit_init[3] = 40;
    model.credit_init[5] = 1000;
    bring_up(T_INIT_FAST);
    credit_delay_min = 0;
    credit_delay_max = 60;
    traffic_on = 1'b1;
    wait_cycles(3000);
    traffic_on = 1'b0;
    wait_drain(60000, "after the core reset");
    check_idle("after the core reset");
  endtask

  // read request to the DFI with the bank idle and its row open
  task automatic latency_sample(int o, int source, bit turnaround, int write_source, int write_output,
                                output int latency);
    int q;
    longint slot;
    int bank;
    int row;
    longint start;
    longint writes;
    latency = -1;
    q = queue_of(source, o);
    slot = next_slot(q);
    bank = slot_bank(slot);
    row = slot_row(q, slot);
    send_packet(source, o, 32);
    wait_received(2000);
    wait_cycles(80);
    if (!row_open[bank] || open_row[bank] != row) begin
      fail($sformatf("latency: bank %0d does not hold row %0d open after the packet's write", bank, row));
    end
    if (turnaround) begin
      writes = dfi_writes;
      send_packet(write_source, write_output, 20);
      start = cycle;
      while (dfi_writes == writes && cycle - start < 2000) begin
        @(posedge core_clk);
      end
    end
    release_one_credit(o);
    start = cycle;
    while (credit_pulse_cycle[o] < start && cycle - start < 100) begin
      @(posedge core_clk);
    end
    while ((last_read_cycle < credit_pulse_cycle[o] || last_read_bank != bank) && cycle - start < 200) begin
      @(posedge core_clk);
    end
    if (last_read_cycle < credit_pulse_cycle[o]) begin
      fail($sformatf("latency: no READ of bank %0d within 200 cycles of the credit", bank));
      return;
    end
    if (last_read_row != row || last_read_column != slot_column(q, slot)) begin
      fail($sformatf("latency: READ of row %0d column %0d, expected row %0d column %0d", last_read_row,
                     last_read_column, row, slot_column(q, slot)));
    end
    latency = int'(last_read_cycle - credit_pulse_cycle[o]);
    wait_output_idle(o, 2000, "latency");
  endtask

  task automatic wait_refresh(int limit);
    longint refreshes;
    longint start;
    refreshes = dfi_refreshes;
    start = cycle;
    while (dfi_refreshes == refreshes && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (dfi_refreshes == refreshes) begin
      fail($sformatf("no REFRESH seen in %0d cycles", limit));
    end
  endtask

  // wait for a logged command, returning its cycle or -1
  task automatic wait_logged(logic [2:0] command, int bank, int row, int column, int limit, output longint seen);
    longint start;
    start = cycle;
    seen = logged_cycle(command, bank, row, column);
    while (seen < 0 && cycle - start < limit) begin
      @(posedge core_clk);
      seen = logged_cycle(command, bank, row, column);
    end
  endtask

  // The write path of a one-cell packet and the read path of a credit are timed alone first, so
  // that the packet's write descriptor can be pushed in the same cycle as the read request.
  // A write push to another bank neither holds that read nor turns the read batch.
  task automatic latency_with_write_push(int o, output int latency);
    int write_sources[3] = '{6, 7, 4};
    int write_source;
    int read_queue;
    int write_queue;
    int write_output;
    longint read_slot[2];
    longint write_slot;
    longint pushed;
    longint released;
    longint seen;
    longint act_write;
    int write_cycles;
    int read_cycles;
    pbc_packet write_packet;
    latency = -1;
    read_queue = queue_of(5, o);
    write_output = (o + 1) % 8;
    write_source = -1;
    exhaust_credits(o, 5);
    wait_refresh(3000);
    wait_cycles(40);
    start_dfi_log();

    // first packet: write path from the ingress to its ACTIVATE
    read_slot[0] = next_slot(read_queue);
    @(negedge core_clk);
    pushed = cycle;
    send_packet(5, o, 32);
    wait_logged(COMMAND_ACTIVATE, slot_bank(read_slot[0]), slot_row(read_queue, read_slot[0]), -1, 300, seen);
    write_cycles = int'(seen - pushed);
    wait_logged(COMMAND_WRITE, slot_bank(read_slot[0]), -1, slot_column(read_queue, read_slot[0]), 300, seen);
    wait_cycles(30);

    // second packet, the one measured
    read_slot[1] = next_slot(read_queue);
    send_packet(5, o, 32);
    wait_logged(COMMAND_WRITE, slot_bank(read_slot[1]), -1, slot_column(read_queue, read_slot[1]), 300, seen);
    wait_cycles(30);

    // first packet's read: read path from a credit to its READ, leaving the batch direction at read
    @(negedge core_clk);
    released = cycle;
    release_one_credit(o);
    wait_logged(COMMAND_READ, slot_bank(read_slot[0]), -1, slot_column(read_queue, read_slot[0]), 300, seen);
    read_cycles = int'(seen - released);
    wait_cycles(40);

    // a write VOQ whose next slot lies in a third bank
    foreach (write_sources[i]) begin
      write_queue = queue_of(write_sources[i], write_output);
      write_slot = next_slot(write_queue);
      if (slot_bank(write_slot) != slot_bank(read_slot[0]) && slot_bank(write_slot) != slot_bank(read_slot[1])) begin
        write_source = write_sources[i];
        break;
      end
    end
    if (write_source < 0 || write_cycles <= 0 || read_cycles <= 0) begin
      fail($sformatf("bench: read and write push not arranged (banks %0d %0d %0d, paths %0d and %0d cycles)",
                     slot_bank(read_slot[0]), slot_bank(read_slot[1]), slot_bank(write_slot), write_cycles,
                     read_cycles));
      release_credits(o);
      wait_drain(5000, "read request with a write push");
      return;
    end

    // write push and read request in one cycle
    write_packet = make_packet(write_source, write_output, 32);
    @(negedge core_clk);
    if (write_cycles >= read_cycles) begin
      ingress_queue.push_back(write_packet);
      repeat (write_cycles - read_cycles) begin
        @(negedge core_clk);
      end
      release_one_credit(o);
    end else begin
      release_one_credit(o);
      repeat (read_cycles - write_cycles) begin
        @(negedge core_clk);
      end
      ingress_queue.push_back(write_packet);
    end
    wait_logged(COMMAND_READ, slot_bank(read_slot[1]), -1, slot_column(read_queue, read_slot[1]), 300, seen);
    wait_logged(COMMAND_ACTIVATE, slot_bank(write_slot), slot_row(write_queue, write_slot), -1, 300, act_write);
    if (seen < 0) begin
      fail($sformatf("output %0d: no READ within 300 cycles of the credit", o));
    end else begin
      latency = int'(seen - credit_pulse_cycle[o]);
      $display("[%0d] output %0d: READ %0d cycles after the credit, a write push to bank %0d in the same cycle (its ACTIVATE %0d cycles after the READ)",
               cycle, o, latency, slot_bank(write_slot), act_write - seen);
    end
    dfi_logging = 1'b0;
    release_credits(o);
    wait_drain(5000, $sformatf("read request with a write push on output %0d", o));
  endtask

  // The write walker pushes the two cells of a packet to banks b and b + 1 in consecutive cycles, and
  // each descriptor bypasses its bank's empty pending FIFO. With every bank closed by a REFRESH, the
  // ACTIVATE of bank b therefore comes first, and the path from the packet to it is the same in every bank.
  task automatic write_path_each_bank();
    int q;
    longint slot;
    longint pushed;
    longint first;
    longint second;
    int path[8];
    q = queue_of(3, 6);
    progress("write path through every bank");
    for (int bank = 0; bank < 8; bank++) begin
      pad_to_bank(q, bank);
      wait_received(3000);
      wait_drain(5000, "write path padding");
      wait_refresh(3000);
      wait_cycles(40);
      slot = next_slot(q);
      if (slot_bank(slot) != bank) begin
        fail($sformatf("bench: VOQ %0d slot %0d is in bank %0d, not %0d", q, slot, slot_bank(slot), bank));
      end
      start_dfi_log();
      @(negedge core_clk);
      pushed = cycle;
      send_packet(3, 6, 112);
      wait_logged(COMMAND_ACTIVATE, bank, slot_row(q, slot), -1, 300, first);
      wait_logged(COMMAND_ACTIVATE, (bank + 1) % 8, slot_row(q, slot + 1), -1, 300, second);
      dfi_logging = 1'b0;
      path[bank] = int'(first - pushed);
      $display("[%0d] write path: ACTIVATE of bank %0d %0d cycles after the packet, of bank %0d %0d cycles after it",
               cycle, bank, first - pushed, (bank + 1) % 8, second - pushed);
      if (first < 0 || second < 0) begin
        fail($sformatf("write path: ACTIVATE of bank %0d or %0d missing", bank, (bank + 1) % 8));
      end else if (second <= first) begin
        fail($sformatf("write path: ACTIVATE of bank %0d %0d cycles before bank %0d, whose descriptor was pushed a cycle earlier",
                       (bank + 1) % 8, first - second, bank));
      end else if (path[bank] != path[0]) begin
        fail($sformatf("write path: %0d cycles to the ACTIVATE of bank %0d, %0d to bank 0", path[bank], bank, path[0]));
      end
    end
    wait_drain(5000, "write path through every bank");
  endtask

  task automatic test_latency();
    int latency;
    int worst;
    longint refreshes;
    longint start;
    watchdog_cycles = 100000;
    bring_up(T_INIT_FAST);
    sink_ready_percent = 100;
    exhaust_credits(1, 3);
    exhaust_credits(2, 3);

    // bank idle, row open, no refresh near
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      refreshes = dfi_refreshes;
      start = cycle;
      while (dfi_refreshes == refreshes && cycle - start < 3000) begin
        @(posedge core_clk);
      end
      if (dfi_refreshes == refreshes) begin
        fail("latency: no REFRESH seen in 3000 cycles");
      end
      latency_sample(1, i, 1'b0, 0, 0, latency);
      $display("[%0d] read request: %0d cycles from the credit pulse to READ on the DFI", cycle, latency);
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("FIGURE read_request_cycles %0d", worst);
    if (worst > 10) begin
      fail($sformatf("read request took %0d cycles from the credit pulse to the DFI, more than 10", worst));
    end

    // a read right behind a write
    refreshes = dfi_refreshes;
    start = cycle;
    while (dfi_refreshes == refreshes && cycle - start < 3000) begin
      @(posedge core_clk);
    end
    latency_sample(2, 0, 1'b1, 5, 1, latency);
    $display("FIGURE read_request_turnaround_cycles %0d", latency);
    if (latency < 0 || latency > 16) begin
      fail($sformatf("read request behind a write took %0d cycles, more than 16", latency));
    end
    release_credits(1);
    release_credits(2);
    wait_drain(20000, "latency");

    // a write descriptor for another bank pushed with the read request, on every output
    for (int o = 0; o < 8; o++) begin
      send_packet(6, o, 100);
    end
    wait_drain(20000, "two-cell packets");
    worst = 0;
    for (int o = 0; o < 8; o++) begin
      latency_with_write_push(o, latency);
      if (latency > worst) begin
        worst = latency;
      end
      if (latency < 0 || latency > 10) begin
        fail($sformatf("output %0d: read request with a write push to another bank took %0d cycles, more than 10",
                       o, latency));
      end
    end
    $display("FIGURE read_request_write_push_cycles %0d", worst);
    wait_drain(20000, "read requests with write pushes");

    write_path_each_bank();
    check_idle("latency");
  endtask

  // QUEUE_LIMIT on VOQs whose output holds no credits
  task automatic test_queue_limit();
    string order;
    longint start;
    int full_queue;
    int second_queue;
    watchdog_cycles = 150000;
    model.queue_limit = 320;
    model.admission_settle = 400;
    bring_up(T_INIT_FAST);
    sink_ready_percent = 100;
    exhaust_credits(5, 7);
    full_queue = queue_of(2, 5);
    second_queue = queue_of(6, 5);

    // settled occupancy: 32 cells admitted, 64 admitted, then full
    progress("filling two VOQs of output 5");
    for (int i = 0; i < 4; i++) begin
      send_packet(2, 5, 2032);
      wait_received(5000);
      wait_cycles(450);
      send_packet(6, 5, 1000);
      wait_received(5000);
      wait_cycles(450);
    end
    if (model.occupancy[full_queue] != 64 || model.occupancy[second_queue] != 48) begin
      fail($sformatf("bench: VOQ occupancies %0d and %0d, expected 64 and 48", model.occupancy[full_queue],
                     model.occupancy[second_queue]));
    end
    expect_register(ADDRESS_DROP_FULL, 32'(model.drop_full), "DROP_FULL after filling");

    // a full VOQ never holds s_axis_tready low
    progress("packets to full VOQs");
    wait_cycles(600);
    ingress_ready_low = 0;
    ingress_ready_checked = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send_packet(2, 5, random_range(2032, 1));
      send_packet(6, 5, 2032);
      if (i % 3 == 0) begin
        send_packet(i % 5, 1, 64);
      end
    end
    wait_received(20000);
    ingress_ready_checked = 1'b0;
    if (ingress_ready_low != 0) begin
      fail($sformatf("s_axis_tready was 0 for %0d cycles while packets to full VOQs were dropped", ingress_ready_low));
    end

    // other outputs keep flowing
    progress("other outputs flow");
    traffic_defaults();
    traffic_outputs = '{0, 1, 2, 3, 4, 6, 7};
    ingress_gap_percent = 30;
    traffic_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(500);
      send_packet(2, 5, 300);
    end
    traffic_on = 1'b0;
    for (int o = 0; o < 8; o++) begin
      if (o != 5) begin
        wait_output_idle(o, 20000, "other outputs");
      end
    end
    expect_register(ADDRESS_DROP_FULL, 32'(model.drop_full), "DROP_FULL while full");
    $display("[%0d] queue limit: %0d packets dropped for a full VOQ", cycle, model.drop_full);
    if (model.drop_full < 30) begin
      fail("bench: too few drops for a full VOQ");
    end

    // released credits deliver the admitted packets in order, alternating between the two VOQs
    progress("credits released");
    delivered_log.delete();
    delivered_logging = 1'b1;
    release_credits(5);
    wait_drain(40000, "queue limit");
    delivered_logging = 1'b0;
    order = "";
    foreach (delivered_log[i]) begin
      if (delivered_log[i].destination == 5) begin
        order = {order, $sformatf(" %0d", delivered_log[i].source)};
      end
    end
    $display("[%0d] output 5 delivered the admitted packets from sources%s", cycle, order);
    if (order != " 2 6 2 6 6" && order != " 6 2 6 2 6") begin
      fail($sformatf("output 5 delivered sources%s, expected two packets of source 2 and three of source 6 in turn",
                     order));
    end

    // a counter write clears the counter
    register_write(ADDRESS_DROP_FULL, 32'd0);
    model.drop_full = 0;
    expect_register(ADDRESS_DROP_FULL, 32'd0, "DROP_FULL after a write");
    wait_cycles(450);
    send_packet(2, 5, 2032);
    send_packet(6, 5, 2032);
    wait_drain(20000, "after the VOQs emptied");
    check_idle("queue limit");

    every_queue_over_limit();
  endtask

  // Every VOQ but VOQ 0 holds 33 cells, one over the 32 that QUEUE_LIMIT 320 admits, and VOQ 0 was
  // the last to be updated, with 2 cells. A packet to each full VOQ must be dropped, while the
  // occupancy update of VOQ 0 is the one in the queue manager's write port. VOQ 0 still takes one.
  task automatic every_queue_over_limit();
    longint drops;
    progress("every VOQ one cell over its limit");
    for (int o = 0; o < 8; o++) begin
      exhaust_credits(o, 7);
    end

    // 32 cells and then 1 in every VOQ but VOQ 0, then 2 cells in VOQ 0
    for (int q = 1; q < QUEUES; q++) begin
      send_packet(q / 8, q % 8, 2032);
    end
    for (int q = 1; q < QUEUES; q++) begin
      send_packet(q / 8, q % 8, 48);
    end
    wait_received(40000);
    send_packet(0, 0, 64);
    wait_received(2000);
    wait_cycles(450);
    for (int q = 1; q < QUEUES; q++) begin
      if (model.occupancy[q] != 33) begin
        fail($sformatf("bench: VOQ %0d holds %0d cells, expected 33", q, model.occupancy[q]));
      end
    end

    // one packet to each full VOQ, then one to VOQ 0
    drops = model.drop_full;
    for (int q = 1; q < QUEUES; q++) begin
      send_packet(q / 8, q % 8, 48);
    end
    send_packet(0, 0, 48);
    wait_received(5000);
    if (model.drop_full - drops != QUEUES - 1) begin
      fail($sformatf("bench: %0d packets to full VOQs judged as drops, expected %0d", model.drop_full - drops, QUEUES - 1));
    end
    expect_register(ADDRESS_DROP_FULL, 32'(model.drop_full), "DROP_FULL with every VOQ over its limit");
    for (int o = 0; o < 8; o++) begin
      release_credits(o);
    end
    wait_drain(60000, "every VOQ over its limit");
    check_idle("every VOQ over its limit");
  endtask

  // A read batch that waits out tRCD after its ACTIVATE hands the bus to a write whose row is open.
  task automatic direction_to_ready_write(int trial, int read_queue, longint read_slot, int write_source,
                                          int write_output);
    int write_queue;
    longint write_slot;
    longint seen;
    longint read_command;
    longint write_command;
    write_queue = queue_of(write_source, write_output);
    wait_refresh(3000);
    wait_cycles(150);

    // open the write VOQ's row in every bank and read it back, ending on a read batch
    send_packet(write_source, write_output, 480);
    wait_received(2000);
    wait_output_idle(write_output, 3000, "direction change");
    wait_cycles(40);

    // the read needs PRECHARGE and ACTIVATE; the write arrives during its tRCD
    write_slot = next_slot(write_queue);
    if (slot_bank(write_slot) == slot_bank(read_slot)) begin
      fail("bench: read and write on one bank");
    end
    start_dfi_log();
    release_one_credit(read_queue % 8);
    wait_logged(COMMAND_ACTIVATE, slot_bank(read_slot), slot_row(read_queue, read_slot), -1, 300, seen);
    send_packet(write_source, write_output, 32);
    wait_logged(COMMAND_READ, slot_bank(read_slot), -1, slot_column(read_queue, read_slot), 400, read_command);
    wait_logged(COMMAND_WRITE, slot_bank(write_slot), slot_row(write_queue, write_slot),
                slot_column(write_queue, write_slot), 400, write_command);
    dfi_logging = 1'b0;
    $display("[%0d] trial %0d: ACTIVATE of bank %0d at %0d, WRITE of bank %0d at %0d, READ at %0d", cycle, trial,
             slot_bank(read_slot), seen, slot_bank(write_slot), write_command, read_command);
    if (seen < 0 || read_command < 0 || write_command < 0) begin
      fail($sformatf("trial %0d: ACTIVATE, READ or WRITE missing", trial));
    end else if (write_command > read_command) begin
      fail($sformatf("trial %0d: WRITE of bank %0d with its row open waited for the READ of bank %0d, which had no legal command for %0d cycles",
                     trial, slot_bank(write_slot), slot_bank(read_slot), read_command - seen));
    end
  endtask

  // a packet of one VOQ sized so that the VOQ's next slot lands in a given bank
  task automatic pad_to_bank(int q, int bank);
    int cells;
    cells = (bank - int'(model.tail[q] % 8) + 8) % 8;
    if (cells > 0) begin
      send_packet(q / 8, q % 8, 64 * cells - 16);
    end
  endtask

  // The writes are queued around a REFRESH, whose tRFC of 128 cycles keeps every bank closed
  // until all of them are in bank 7's write window: the hit's own packet, four writes of another
  // row and the second hit. Once the first hit has been written, the second sits fifth in the
  // window behind the four misses, and it must be written before the bank is precharged for them.
  // The second hit's packet has a second cell, a row hit in bank 0 that the round robin takes
  // first, so that the window offers the second hit again from its stored entries.
  task automatic open_row_write_first(int trial, int hit_queue, int miss_queue);
    pbc_packet first_hit;
    pbc_packet second_hit;
    longint next_refresh;
    longint first_write;
    longint second_write;
    longint precharge;
    pad_to_bank(hit_queue, 7);
    pad_to_bank(miss_queue, 7);
    wait_received(3000);
    wait_drain(5000, "open row first");
    wait_refresh(3000);
    next_refresh = cycle + programmed_t_refi / 2 - 20;
    while (cycle < next_refresh) begin
      @(posedge core_clk);
    end
    start_dfi_log();

    // first hit, padding to bank 7 again, four misses, second hit with a cell in bank 0
    first_hit = make_packet(hit_queue / 8, hit_queue % 8, 32);
    ingress_queue.push_back(first_hit);
    send_packet(hit_queue / 8, hit_queue % 8, 64 * 7 - 16);
    send_packet(miss_queue / 8, miss_queue % 8, 64 * 25 - 16);
    second_hit = make_packet(hit_queue / 8, hit_queue % 8, 64 * 2 - 16);
    ingress_queue.push_back(second_hit);
    wait_received(3000);
    wait_drain(5000, "open row first");
    dfi_logging = 1'b0;
    if (slot_bank(first_hit.first_slot) != 7 || slot_bank(second_hit.first_slot) != 7
        || slot_row(hit_queue, first_hit.first_slot) != slot_row(hit_queue, second_hit.first_slot)
        || (slot_row(hit_queue, first_hit.first_slot) & 4) == 0) begin
      fail("bench: the row hits are not in one row of bank 7 with bit 2 set");
      return;
    end
    first_write = logged_cycle(COMMAND_WRITE, 7, -1, slot_column(hit_queue, first_hit.first_slot));
    second_write = logged_cycle(COMMAND_WRITE, 7, -1, slot_column(hit_queue, second_hit.first_slot));
    precharge = -1;
    foreach (dfi_log[i]) begin
      if (precharge < 0 && dfi_log[i].cycle > first_write && dfi_log[i].command == COMMAND_PRECHARGE
          && dfi_log[i].bank == 7 && dfi_log[i].column < 1024) begin
        precharge = dfi_log[i].cycle;
      end
    end
    $display("[%0d] open row first, trial %0d: second hit received %0d cycles before the first hit's WRITE, written %0d cycles after it, bank 7 precharged %0d cycles after it",
             cycle, trial, first_write - second_hit.accepted_cycle, second_write - first_write, precharge - first_write);
    if (first_write < 0 || second_write < 0) begin
      fail($sformatf("open row first, trial %0d: WRITE of a row hit missing", trial));
    end else if (first_write - second_hit.accepted_cycle < 20) begin
      fail($sformatf("bench: open row first, trial %0d: the second hit came too late", trial));
    end else if (precharge >= 0 && precharge < second_write) begin
      fail($sformatf("open row first, trial %0d: bank 7 precharged for older writes %0d cycles before the WRITE to its open row",
                     trial, second_write - precharge));
    end
  endtask

  // batch direction change, a VOQ beyond slot 4,096, refresh owed across a due interval
  task automatic test_scheduler();
    int read_queue;
    longint read_slot[8];
    int stream_queue;
    watchdog_cycles = 200000;

    // long tRCD: a read waits 32 cycles after its ACTIVATE; long tRFC: 128 cycles without ACTIVATE
    progress("direction change to a ready write");
    timing_setting[TIMING_T_RCD] = 63;
    timing_setting[TIMING_T_RFC] = 255;
    bring_up(T_INIT_FAST);
    sink_ready_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 10;
    send_packet(2, 3, 32);
    read_queue = queue_of(0, 6);
    exhaust_credits(6, 0);
    for (int i = 0; i < 8; i++) begin
      read_slot[i] = next_slot(read_queue);
      send_packet(0, 6, 32);
      wait_received(2000);
    end
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      direction_to_ready_write(i, read_queue, read_slot[i], 2, 3);
    end
    release_credits(6);
    wait_drain(20000, "direction change");
    check_idle("direction change");

    // every row of a bank holds 1,024 slots of a VOQ, so slot 4,096 on is the next row with bit 2 set
    progress("one VOQ past slot 4,096");
    stream_queue = queue_of(7, 1);
    traffic_defaults();
    traffic_sources = '{7};
    traffic_outputs = '{1};
    traffic_lengths = '{2032};
    traffic_limit = 130;
    ingress_gap_percent = 0;
    model.fairness_margin = 100000;
    traffic_on = 1'b1;
    while (traffic_generated < traffic_limit) begin
      wait_cycles(2000);
      progress($sformatf("VOQ %0d at slot %0d", stream_queue, model.tail[stream_queue]));
    end
    traffic_on = 1'b0;
    wait_drain(40000, "one VOQ past slot 4,096");
    if (model.tail[stream_queue] < 4104) begin
      fail($sformatf("bench: VOQ %0d reached slot %0d only", stream_queue, model.tail[stream_queue]));
    end
    check_idle("one VOQ past slot 4,096");

    // the fifth entry of a write window hits a row with bit 2 set
    progress("row hit as the fifth write of a window");
    for (int trial = 0; trial < 2; trial++) begin
      open_row_write_first(trial, stream_queue, queue_of(5, 2));
    end
    wait_drain(20000, "row hit as the fifth write");
    check_idle("row hit as the fifth write");

    refresh_owed();
  endtask

  // With T_REFI of 130 clocks, an ACTIVATE in the one cycle after refresh falls due holds the
  // PRECHARGE ALL for tRAS and the REFRESH for tRP after it, so the REFRESH lands exactly in the
  // cycle in which the next refresh falls due. The next REFRESH then still follows.
  task automatic refresh_owed();
    localparam int PERIOD = 65;
    longint previous;
    longint phase;
    longint due;
    longint target;
    longint seen;
    longint pushed;
    longint act_cycle;
    int write_cycles;
    int offset;
    int hits;
    int trials;
    int q;
    longint slot;
    progress("refresh owed across a due interval");
    core_reset_pulse(16);
    wait_cycles(4);
    timing_setting[TIMING_T_REFI] = 2 * PERIOD;
    timing_setting[TIMING_T_RAS] = 63;
    timing_setting[TIMING_T_RP] = 63;
    timing_setting[TIMING_T_RC] = 63;
    bring_up(T_INIT_FAST);
    sink_ready_percent = 100;
    credit_delay_min = 2;
    credit_delay_max = 10;
    q = queue_of(4, 4);

    // the phase of the due refreshes, from two idle REFRESH commands
    wait_refresh(400);
    start_dfi_log();
    wait_refresh(400);
    previous = logged_cycle(COMMAND_REFRESH, -1, -1, -1);
    wait_refresh(400);
    phase = dfi_log[dfi_log.size() - 1].cycle;
    if (phase - previous != PERIOD) begin
      fail($sformatf("idle REFRESH commands %0d cycles apart at T_REFI %0d", phase - previous, 2 * PERIOD));
    end

    // write path of a one-cell packet to its ACTIVATE, timed between two refreshes
    wait_cycles(25);
    slot = next_slot(q);
    start_dfi_log();
    @(negedge core_clk);
    pushed = cycle;
    send_packet(4, 4, 32);
    wait_logged(COMMAND_ACTIVATE, slot_bank(slot), slot_row(q, slot), -1, 200, act_cycle);
    write_cycles = int'(act_cycle - pushed);
    wait_output_idle(4, 2000, "refresh owed");
    $display("[%0d] refresh owed: idle REFRESH at %0d, write path %0d cycles", cycle, phase, write_cycles);

    // find the ACTIVATE that lands in the one free cycle after refresh falls due, then repeat it
    hits = 0;
    trials = 0;
    offset = -2;
    while (trials < 20 && hits < 12) begin
      due = phase + PERIOD * ((cycle - phase) / PERIOD + 3);
      target = due - 2 + offset;
      slot = next_slot(q);
      @(negedge core_clk);
      while (cycle < target - write_cycles) begin
        @(negedge core_clk);
      end
      start_dfi_log();
      send_packet(4, 4, 32);
      wait_logged(COMMAND_ACTIVATE, slot_bank(slot), slot_row(q, slot), -1, 200, act_cycle);
      while (cycle < due + 2 * PERIOD) begin
        @(posedge core_clk);
      end
      seen = -1;
      foreach (dfi_log[i]) begin
        if (dfi_log[i].command == COMMAND_REFRESH && dfi_log[i].cycle == due + PERIOD - 3) begin
          seen = dfi_log[i].cycle;
        end
      end
      trials++;
      if (seen >= 0) begin
        hits++;
      end else if (hits == 0) begin
        offset++;
      end
      $display("[%0d] refresh owed trial %0d: ACTIVATE %0d cycles before the idle REFRESH place, REFRESH %s in the due cycle",
               cycle, trials, due - act_cycle, seen >= 0 ? "landed" : "not");
      wait_output_idle(4, 2000, "refresh owed");
    end
    dfi_logging = 1'b0;
    if (hits < 12) begin
      fail($sformatf("bench: a REFRESH landed in its due cycle in %0d of %0d trials, 12 needed", hits, trials));
    end
    wait_drain(20000, "refresh owed");
    check_idle("refresh owed");
    $display("[%0d] refresh owed: %0d REFRESH since initialization, smallest margin to its due time %0d DRAM clocks",
             cycle, refreshes_since_init, refresh_due_margin);
  endtask

  // reset values of every timing register, including T_INIT
  task automatic test_init();
    logic [31:0] status;
    longint enable_cycle;
    watchdog_cycles = 100000;
    traffic_defaults();
    sink_ready_percent = 100;
    send_packet(4, 3, 90);
    wait_cycles(50);
    if (ingress_beats != 0) begin
      fail("a beat was taken before CONTROL.enable");
    end
    expect_register(ADDRESS_T_INIT, 32'd50000, "T_INIT reset value");
    u_dram.set_timing(4, 4, 10, 14, 2, 10, 4, 2, 2, 32, 1950, 2, 50000, 3, 4);
    dram_checks = 1'b1;
    enable_requested = 1'b1;
    programmed_t_init = 50000;
    register_write(ADDRESS_CONTROL, 32'h1);
    enable_cycle = cycle;
    status = '0;
    while (status[0] !== 1'b1 && cycle - enable_cycle < 40000) begin
      wait_cycles(1000);
      register_read(ADDRESS_STATUS, status);
      if (status[0] !== 1'b1 && ingress_beats != 0) begin
        fail("a beat was taken before STATUS.init_done");
      end
      if (cycle - enable_cycle < 25000 && status[0] === 1'b1) begin
        fail($sformatf("STATUS.init_done %0d cycles after enable, T_INIT alone takes 25000", cycle - enable_cycle));
      end
    end
    if (status[0] !== 1'b1) begin
      fail("STATUS.init_done not set within 40000 cycles with the reset value of T_INIT");
    end
    progress($sformatf("initialized %0d cycles after enable", cycle - enable_cycle));
    for (int i = 0; i < 30; i++) begin
      int source;
      int destination;
      int bytes;
      source = random_range(7);
      destination = random_range(7);
      bytes = uniform_length();
      send_packet(source, destination, bytes);
    end
    wait_drain(40000, "init");
    check_idle("init");
  endtask

  initial begin
    #1;
    $display("pbc_tb: test %s, seed %0d, core_clk %0.2f ns, reg_clk %0.2f ns", test_name, seed, core_period_ns,
             reg_period_ns);
    void'($urandom(seed));
    random_seed($urandom());
    power_on_reset();
    configure_dram();
    case (test_name)
      "workload": test_workload();
      "skewed": test_skewed();
      "registers": test_registers();
      "resets": test_resets();
      "ecc": test_ecc();
      "fairness": test_fairness();
      "small_frames": test_small_frames();
      "credits": test_credits();
      "latency": test_latency();
      "queue_limit": test_queue_limit();
      "init": test_init();
      "scheduler": test_scheduler();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    collect_model_failures();
    u_dram.report();
    if (refreshes_since_init > 0) begin
      $display("[%0d] %0d REFRESH since the last initialization, the earliest %0d DRAM clocks after its due time",
               cycle, refreshes_since_init, refresh_due_margin);
    end
    $display("[%0d] %s: %0d packets in, %0d packets out, %0d ingress beats (%0d stalled), %0d egress beats, %0d register accesses, %0d errors",
             cycle, test_name, ingress_packets, egress_packets, ingress_beats, ingress_stalls, egress_beats,
             register_accesses, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
