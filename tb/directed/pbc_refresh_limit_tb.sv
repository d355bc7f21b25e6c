// Refresh interval limit testbench
module pbc_refresh_limit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string BENCH = "pbc_refresh_limit_tb";
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_T_RCD = 10'h010;
  localparam logic [9:0] ADDRESS_T_INIT = 10'h01C;
  localparam realtime DRIVE_DELAY = 0.5ns;

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;

  // timing registers from T_RCD to T_MRD, in register order
  localparam int TIMINGS = 12;
  localparam int RCD = 0;
  localparam int RP = 1;
  localparam int RAS = 2;
  localparam int RC = 3;
  localparam int RRD = 4;
  localparam int FAW = 5;
  localparam int WR = 6;
  localparam int WTR = 7;
  localparam int RTP = 8;
  localparam int RFC = 9;
  localparam int REFI = 10;
  localparam int MRD = 11;
  localparam int TIMING_RESET[TIMINGS] = '{4, 4, 10, 14, 2, 10, 4, 2, 2, 32, 1950, 2};

  // scenario
  localparam int T_INIT = 400;
  localparam int LENGTH_MAX = 1024;
  localparam longint CYCLE_LIMIT = 400000;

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

  pbc dut (.*);

  pbc_dram_model u_dram (
    .*,
    .enable_checks(dram_checks)
  );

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

  // limit of T_REFI stated in the interface specification, in DRAM clocks
  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int refresh_limit(int t[TIMINGS]);
    int closing;
    int spacing;
    int activates;
    closing = max2(max2(max2(t[WR] + 8, t[RAS]), t[RTP] + 2) + t[RP] + 5, t[RC] + 3);
    spacing = max2(t[RRD] + 1, 2);
    activates = max2(7 * spacing, 3 * spacing + t[FAW] + 1);
    return max2(max2(max2(closing + t[RFC], t[FAW] + 1), t[RRD] + 1) + activates + t[RCD] + 16, t[WTR] + 9);
  endfunction

  // random timing values, often at the ends of their range
  function automatic int random_timing(int top);
    int pick;
    pick = int'($urandom % 10);
    if (pick < 3) begin
      return top;
    end else if (pick < 4) begin
      return 0;
    end
    return int'($urandom % (top + 1));
  endfunction

  // packets, checked in order for each source and output
  class packet_c;
    int number;
    int length;
    int source;
    int output_port;
    byte unsigned data[];

    function new(int number, int length, int source, int output_port);
      this.number = number;
      this.length = length;
      this.source = source;
      this.output_port = output_port;
      data = new[length];
      foreach (data[i]) begin
        data[i] = 8'($urandom);
      end
    endfunction

    function int beats();
      return (length + 15) / 16;
    endfunction
  endclass

  packet_c expected[64][$];
  int sent;
  int delivered;
  int credits_owed[8];
  longint credits_held_until;

  initial begin
    sent = 0;
    delivered = 0;
    credits_owed = '{default: 0};
    credits_held_until = 0;
  end

  // return the cells of each delivered packet as credits, one pulse a cycle for each output
  always @(posedge core_clk) begin
    logic [7:0] pulse;
    pulse = '0;
    for (int o = 0; o < 8; o++) begin
      if (credits_owed[o] > 0 && cycle >= credits_held_until) begin
        pulse[o] = 1'b1;
        credits_owed[o]--;
      end
    end
    credit <= #(DRIVE_DELAY) pulse;
  end

  task automatic send_packet(packet_c packet);
    @(posedge core_clk);
    expected[8 * packet.source + packet.output_port].push_back(packet);
    sent++;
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
      s_axis_tid <= #(DRIVE_DELAY) 3'(packet.source);
      s_axis_tdest <= #(DRIVE_DELAY) 3'(packet.output_port);
      do begin
        @(posedge core_clk);
      end while (s_axis_tready !== 1'b1 && cycle < CYCLE_LIMIT);
    end
    s_axis_tvalid <= #(DRIVE_DELAY) 1'b0;
    s_axis_tlast <= #(DRIVE_DELAY) 1'b0;
  endtask

  // egress: bytes and length of each packet, in order for its source and output
  logic [127:0] egress_data[$];
  logic [15:0] egress_keep[$];

  function automatic void check_egress(int source, int output_port, bit user);
    packet_c packet;
    int beats;
    int length;
    int queue;
    queue = 8 * source + output_port;
    beats = egress_data.size();
    if (expected[queue].size() == 0) begin
      fail($sformatf("egress: packet of %0d beats from source %0d to output %0d with none expected", beats, source,
                     output_port));
    end else begin
      packet = expected[queue].pop_front();
      length = 16 * (beats - 1) + $countones(egress_keep[beats - 1]);
      if (length != packet.length) begin
        fail($sformatf("egress: packet %0d left with %0d bytes, expected %0d", packet.number, length,
                       packet.length));
      end
      for (int i = 0; i < length && i < packet.length; i++) begin
        if (egress_data[i / 16][8 * (i % 16) +: 8] !== packet.data[i]) begin
          fail($sformatf("egress: packet %0d byte %0d is %h, expected %h", packet.number, i,
                         egress_data[i / 16][8 * (i % 16) +: 8], packet.data[i]));
          break;
        end
      end
      if (user !== 1'b0) begin
        fail($sformatf("egress: packet %0d left with m_axis_tuser set", packet.number));
      end
      credits_owed[output_port] += (packet.length + 16 + 63) / 64;
      delivered++;
    end
    egress_data.delete();
    egress_keep.delete();
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_data.push_back(m_axis_tdata);
      egress_keep.push_back(m_axis_tkeep);
      if (m_axis_tlast === 1'b1) begin
        check_egress(int'(m_axis_tid), int'(m_axis_tdest), m_axis_tuser);
      end
    end
  end

  // column commands and refreshes on the DFI, and the longest run of refresh intervals without a READ or WRITE
  // while a packet was in the block and credits were returned
  longint columns;
  longint refreshes;
  longint interval_columns;
  int dry_intervals;
  int dry_worst;

  initial begin
    columns = 0;
    refreshes = 0;
    interval_columns = 0;
    dry_intervals = 0;
    dry_worst = 0;
  end

  function automatic void dfi_command(logic cs_n, logic [2:0] command);
    if (cs_n === 1'b0 && (command == COMMAND_READ || command == COMMAND_WRITE)) begin
      columns++;
      interval_columns++;
    end
    if (cs_n === 1'b0 && command == COMMAND_REFRESH) begin
      refreshes++;
      if (interval_columns == 0 && sent > delivered && cycle >= credits_held_until) begin
        dry_intervals++;
        if (dry_intervals > dry_worst) begin
          dry_worst = dry_intervals;
        end
      end else begin
        dry_intervals = 0;
      end
      interval_columns = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      dfi_command(dfi_cs_n_p0, {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0});
      dfi_command(dfi_cs_n_p1, {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1});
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

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  initial begin
    int timing[TIMINGS];
    int limit;
    int offset;
    int refi;
    int seed;
    int packets;
    int hold_cycles;
    string setting;
    string pattern;
    logic [31:0] value;
    int count;
    longint start;

    // the setting: random, or that of the interface specification's example, and T_REFI from the limit
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    setting = "random";
    void'($value$plusargs("setting=%s", setting));
    offset = 0;
    void'($value$plusargs("offset=%d", offset));
    packets = 12;
    void'($value$plusargs("packets=%d", packets));
    pattern = "uniform";
    void'($value$plusargs("pattern=%s", pattern));
    hold_cycles = 0;
    void'($value$plusargs("hold_credits=%d", hold_cycles));
    timing = TIMING_RESET;
    if (setting == "random") begin
      for (int i = 0; i < TIMINGS; i++) begin
        if (i == RFC) begin
          timing[i] = random_timing(255);
        end else if (i != REFI && i != MRD) begin
          timing[i] = random_timing(63);
        end
      end
    end else if (setting == "example") begin
      timing = '{63, 0, 63, 63, 0, 63, 7, 63, 0, 31, 100, 4};
    end else if (setting != "reset") begin
      fail($sformatf("bench: unknown setting %s", setting));
      finish();
    end
    limit = refresh_limit(timing);
    refi = limit + offset;
    if (refi < 100) begin
      refi = 100;
    end
    if (refi > 4095) begin
      $display("setting %s, seed %0d: limit %0d is above the largest T_REFI; nothing to run", setting, seed,
               limit);
      $display("PASS %s", BENCH);
      $finish;
    end
    timing[REFI] = refi;
    $display("setting %s, seed %0d: T_RCD %0d T_RP %0d T_RAS %0d T_RC %0d T_RRD %0d T_FAW %0d T_WR %0d T_WTR %0d",
             setting, seed, timing[RCD], timing[RP], timing[RAS], timing[RC], timing[RRD], timing[FAW], timing[WR],
             timing[WTR]);
    $display("  T_RTP %0d T_RFC %0d, limit %0d, T_REFI %0d (limit %s%0d)", timing[RTP], timing[RFC], limit, refi,
             refi >= limit ? "+" : "-", refi >= limit ? refi - limit : limit - refi);
    $display("  %0d packets, pattern %s, credits held for %0d cycles", packets, pattern, hold_cycles);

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

    // program the timing and bring the DRAM up
    register_write(ADDRESS_T_INIT, 32'(T_INIT));
    for (int i = 0; i < TIMINGS; i++) begin
      if (timing[i] != TIMING_RESET[i]) begin
        register_write(ADDRESS_T_RCD + 10'(i), 32'(timing[i]));
      end
    end
    u_dram.set_read_latency(2, 8);
    u_dram.set_seed(seed);
    u_dram.set_timing(timing[RCD], timing[RP], timing[RAS], timing[RC], timing[RRD], timing[FAW], timing[WR],
                      timing[WTR], timing[RTP], timing[RFC], timing[REFI], timing[MRD], T_INIT, 3, 4);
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
    register_read(ADDRESS_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail("a register write was refused");
      finish();
    end
    $display("[%0d] DDR2 initialized", cycle);

    // packets of the pattern, with the credits of delivered cells held back for a while, then wait for all of them
    start = cycle;
    credits_held_until = cycle + hold_cycles;
    for (int number = 1; number <= packets; number++) begin
      packet_c packet;
      int length;
      int source;
      int output_port;
      length = 1 + int'($urandom % LENGTH_MAX);
      source = int'($urandom % 8);
      output_port = int'($urandom % 8);
      case (pattern)
        "uniform": begin
        end
        "one_output": output_port = 0;
        "one_queue": begin
          source = 0;
          output_port = 0;
        end
        "long": length = LENGTH_MAX;
        "short": length = 1 + int'($urandom % 48);
        default: begin
          fail($sformatf("bench: unknown pattern %s", pattern));
          finish();
        end
      endcase
      packet = new(number, length, source, output_port);
      send_packet(packet);
    end
    while (delivered < packets && cycle - start < CYCLE_LIMIT) begin
      wait_cycles(100);
    end
    if (delivered < packets) begin
      fail($sformatf("traffic stopped: %0d of %0d packets delivered in %0d cycles, %0d READ or WRITE, %0d REFRESH",
                     delivered, packets, cycle - start, columns, refreshes));
    end else begin
      $display("[%0d] %0d packets delivered in %0d cycles, %0d READ or WRITE, %0d REFRESH", cycle, delivered,
               cycle - start, columns, refreshes);
    end
    $display("longest run of refresh intervals without a READ or WRITE while a packet was in the block: %0d",
             dry_worst);
    finish();
  end

endmodule
