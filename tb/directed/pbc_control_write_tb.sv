// CONTROL write width testbench
module pbc_control_write_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string BENCH = "pbc_control_write_tb";
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam realtime DRIVE_DELAY = 0.5ns;
  localparam int SETTLE_CYCLES = 200;
  localparam longint WATCHDOG_CYCLES = 20000;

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

  // The PHY never completes initialization, so only the request is seen.
  initial begin
    dfi_init_complete = 1'b0;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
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

  // DFI monitor
  // Until a write of exactly 1 starts, the DFI must stay idle: no init request, CKE low and every phase deselected.
  bit enable_allowed;
  bit init_start_seen;
  longint init_start_cycle;
  bit dfi_error_seen;

  initial begin
    enable_allowed = 1'b0;
    dfi_error_seen = 1'b0;
    init_start_seen = 1'b0;
    init_start_cycle = -1;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (dfi_init_start === 1'b1 && !init_start_seen) begin
        init_start_seen = 1'b1;
        init_start_cycle = cycle;
      end
      if (!enable_allowed && !dfi_error_seen && (dfi_init_start !== 1'b0 || dfi_cke_p0 !== 1'b0 || dfi_cke_p1 !== 1'b0
                              || dfi_cs_n_p0 !== 1'b1 || dfi_cs_n_p1 !== 1'b1)) begin
        dfi_error_seen = 1'b1;
        fail($sformatf("DFI left idle without a taken enable (init_start %b, cke %b%b, cs_n %b%b)", dfi_init_start,
                       dfi_cke_p0, dfi_cke_p1, dfi_cs_n_p0, dfi_cs_n_p1));
      end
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

  // CONTROL and STATUS after a write and a settling time
  task automatic expect_state(logic [31:0] written, logic [31:0] control, bit refused, string what);
    logic [31:0] value;
    register_read(ADDRESS_CONTROL, value);
    if (value !== control) begin
      fail($sformatf("%s: CONTROL reads %h after a write of %h, expected %h", what, value, written, control));
    end
    register_read(ADDRESS_STATUS, value);
    if (value[1] !== refused) begin
      fail($sformatf("%s: STATUS.refused is %b after a write of %h to CONTROL, expected %b (STATUS %h)", what,
                     value[1], written, refused, value));
    end
  endtask

  task automatic clear_refused();
    logic [31:0] value;
    register_write(ADDRESS_STATUS, 32'h2);
    register_read(ADDRESS_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS.refused not cleared by a write of STATUS (STATUS %h)", value));
    end
  endtask

  // a CONTROL write that must change nothing but STATUS.refused
  task automatic refused_write(logic [31:0] data, logic [31:0] control, string what);
    clear_refused();
    $display("[%0d] %s: write CONTROL %h", cycle, what, data);
    register_write(ADDRESS_CONTROL, data);
    wait_cycles(SETTLE_CYCLES);
    expect_state(data, control, 1'b1, what);
  endtask

  // a CONTROL write that must be taken
  task automatic taken_write(logic [31:0] data, string what);
    clear_refused();
    $display("[%0d] %s: write CONTROL %h", cycle, what, data);
    register_write(ADDRESS_CONTROL, data);
    wait_cycles(SETTLE_CYCLES);
    expect_state(data, 32'h1, 1'b0, what);
  endtask

  // Hold the core reset for 20 cycles, longer than its minimum of 16, so that no earlier write carries over.
  task automatic core_reset();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    wait_cycles(20);
    #1;
    core_rst_n = 1'b1;
    wait_cycles(10);
    $display("[%0d] core reset released", cycle);
    expect_state(32'h0, 32'h0, 1'b0, "after a core reset");
  endtask

  initial begin
    logic [31:0] value;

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
    expect_state(32'h0, 32'h0, 1'b0, "after reset");

    // writes with bits above enable, before enable, each after its own core reset
    refused_write(32'h0000_0003, 32'h0, "enable with bit 1");
    core_reset();
    refused_write(32'h0000_0002, 32'h0, "bit 1 alone");
    core_reset();
    refused_write(32'h8000_0001, 32'h0, "enable with bit 31");
    if (init_start_seen) begin
      fail("dfi_init_start rose after refused CONTROL writes");
    end

    // the one write that enables
    enable_allowed = 1'b1;
    taken_write(32'h0000_0001, "enable");
    if (!init_start_seen) begin
      fail($sformatf("dfi_init_start not 1 within %0d cycles of the enable", SETTLE_CYCLES));
    end else begin
      $display("[%0d] dfi_init_start rose in cycle %0d", cycle, init_start_cycle);
    end

    // writes with bits above enable, while enabled
    refused_write(32'h8000_0001, 32'h1, "enabled, bit 31");
    refused_write(32'h0000_0003, 32'h1, "enabled, bit 1");
    taken_write(32'h0000_0001, "enabled, enable again");
    if (dfi_init_start !== 1'b1) begin
      fail("dfi_init_start fell without dfi_init_complete");
    end

    finish();
  end

endmodule
