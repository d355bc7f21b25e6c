// DRAM model unit testbench
module pbc_dram_model_tb;

  // timing under test, in DRAM clocks
  localparam int T_INIT = 40;
  localparam int T_RP = 4;
  localparam int T_MRD = 2;
  localparam int T_RFC = 32;
  localparam int WRITE_DELAY = 2;
  localparam int READ_DELAY = 2;

  typedef struct packed {
    logic        cs_n;
    logic        ras_n;
    logic        cas_n;
    logic        we_n;
    logic [2:0]  bank;
    logic [13:0] address;
  } command_t;

  // A zero flip count compares exactly; otherwise every beat must differ in that many bits.
  typedef struct {
    bit [575:0] burst;
    bit [575:0] mask;
    int         flips;
    bit         check;
  } expected_t;

  // DFI
  logic         core_clk = 1'b0;
  logic         enable_checks = 1'b1;
  logic [13:0]  dfi_address_p0 = '0;
  logic [13:0]  dfi_address_p1 = '0;
  logic [2:0]   dfi_bank_p0 = '0;
  logic [2:0]   dfi_bank_p1 = '0;
  logic         dfi_cs_n_p0 = 1'b1;
  logic         dfi_cs_n_p1 = 1'b1;
  logic         dfi_ras_n_p0 = 1'b1;
  logic         dfi_ras_n_p1 = 1'b1;
  logic         dfi_cas_n_p0 = 1'b1;
  logic         dfi_cas_n_p1 = 1'b1;
  logic         dfi_we_n_p0 = 1'b1;
  logic         dfi_we_n_p1 = 1'b1;
  logic         dfi_cke_p0 = 1'b0;
  logic         dfi_cke_p1 = 1'b0;
  logic         dfi_odt_p0 = 1'b0;
  logic         dfi_odt_p1 = 1'b0;
  logic         dfi_init_start = 1'b0;
  logic         dfi_init_complete;
  logic         dfi_wrdata_en_p0 = 1'b0;
  logic         dfi_wrdata_en_p1 = 1'b0;
  logic [143:0] dfi_wrdata_p0 = '0;
  logic [143:0] dfi_wrdata_p1 = '0;
  logic         dfi_rddata_en_p0 = 1'b0;
  logic         dfi_rddata_en_p1 = 1'b0;
  logic [143:0] dfi_rddata_w0;
  logic [143:0] dfi_rddata_w1;
  logic         dfi_rddata_valid_w0;
  logic         dfi_rddata_valid_w1;

  pbc_dram_model u_dram (.*);

  always #4 core_clk = ~core_clk;

  // driver state
  bit          cke = 1'b0;
  bit          init_start = 1'b0;
  command_t    next_first = {4'b1111, 3'd0, 14'd0};
  command_t    next_second = {4'b1111, 3'd0, 14'd0};
  bit          step_cke = 1'b0;
  bit          step_init_start = 1'b0;
  bit [575:0]  step_write_burst = '0;
  bit [575:0]  step_read_mask = '0;
  int          step_read_flips = 0;
  bit          step_drop_odt = 1'b0;
  bit          step_drop_write_enable = 1'b0;
  bit          step_drop_read_enable = 1'b0;
  bit          drop_write_enable_at [int];
  bit          unknown_write_data = 1'b0;
  bit          step_unknown_write_data = 1'b0;
  bit          unknown_data_at [int];
  logic        unknown_probe = 1'bx;
  int          tb_cycle = 0;
  int          step_label = 0;
  bit [287:0]  write_halves [int];
  bit          read_enables [int];
  int          odt_until = -1;
  bit [575:0]  next_write_burst = '0;
  bit          drop_odt = 1'b0;
  bit          drop_write_enable = 1'b0;
  bit          drop_read_enable = 1'b0;
  int          open_row [8];
  bit [575:0]  written [int];
  expected_t   expected_reads [$];
  bit [575:0]  next_read_mask = '0;
  int          next_read_flips = 0;

  // command counts while the model is initialized
  bit          counting = 1'b0;
  int          issued_activate = 0;
  int          issued_read = 0;
  int          issued_write = 0;
  int          issued_precharge = 0;
  int          issued_precharge_all = 0;
  int          issued_refresh = 0;
  int          issued_mode = 0;
  int          issued_write_to_read = 0;
  int          issued_read_to_write = 0;
  int          last_direction = 0;

  // monitor state
  int          failures = 0;
  int          monitor_edge = 0;
  int          enable_run = 0;
  int          enable_edges [$];
  bit          word_second = 1'b0;
  bit [287:0]  first_word;
  bit          check_latency = 1'b1;
  int          latency_min = 1;
  int          latency_max = 6;
  int          bursts_returned = 0;
  int          latency_low = 1000;
  int          latency_high = 0;

  // case bookkeeping
  string       case_label;
  string       case_check;
  int          case_errors;
  int          case_hits;
  int          cases_passed = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL cycle %0d: %s", tb_cycle, message);
  endtask

  // commands
  function automatic command_t nop();
    return {4'b0111, 3'd0, 14'd0};
  endfunction

  function automatic command_t deselect();
    return {4'b1111, 3'd0, 14'd0};
  endfunction

  function automatic command_t activate(int bank, int row);
    return {4'b0011, 3'(bank), 14'(row)};
  endfunction

  function automatic command_t read_column(int bank, int column);
    return {4'b0101, 3'(bank), 14'(column)};
  endfunction

  function automatic command_t write_column(int bank, int column);
    return {4'b0100, 3'(bank), 14'(column)};
  endfunction

  function automatic command_t precharge(int bank);
    return {4'b0010, 3'(bank), 14'd0};
  endfunction

  function automatic command_t precharge_all();
    return {4'b0010, 3'd0, 14'h0400};
  endfunction

  function automatic command_t refresh();
    return {4'b0001, 3'd0, 14'd0};
  endfunction

  function automatic command_t mode_set(int bank, logic [13:0] value);
    return {4'b0000, 3'(bank), value};
  endfunction

  function automatic bit is_command(command_t command, logic [2:0] code);
    return command.cs_n == 1'b0 && {command.ras_n, command.cas_n, command.we_n} == code;
  endfunction

  function automatic int key_of(int bank, int row, int column);
    return (bank << 21) | ((row & 32'h3fff) << 7) | ((column >> 3) & 32'h7f);
  endfunction

  function automatic int bank_address(int row, int column);
    return ((row & 32'h3fff) << 7) | ((column >> 3) & 32'h7f);
  endfunction

  // independent SEC-DED reference: columns built by subsets in colexicographic order
  bit [7:0] reference_column [64];

  task automatic build_reference();
    bit [7:0] three [56];
    int count;
    count = 0;
    for (int high = 2; high < 8; high++) begin
      for (int middle = 1; middle < high; middle++) begin
        for (int low = 0; low < middle; low++) begin
          three[count] = 8'((1 << high) | (1 << middle) | (1 << low));
          count++;
        end
      end
    end
    for (int j = 0; j < 56; j++) begin
      reference_column[j] = three[j];
    end
    // weight 5 values in ascending order are the complements of weight 3 in descending order
    for (int j = 56; j < 64; j++) begin
      reference_column[j] = ~three[55 - (j - 56)];
    end
  endtask

  function automatic bit [71:0] reference_beat(bit [63:0] data);
    bit [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      if (data[j]) begin
        check = check ^ reference_column[j];
      end
    end
    return {check, data};
  endfunction

  function automatic bit [575:0] random_burst();
    bit [575:0] burst;
    for (int i = 0; i < 8; i++) begin
      burst[72 * i +: 72] = reference_beat({$urandom(), $urandom()});
    end
    return burst;
  endfunction

  function automatic bit [575:0] header_burst(int length, int source, int destination);
    bit [575:0] burst;
    bit [63:0]  half;
    burst = random_burst();
    half = {32'd0, 8'ha5, 7'd0, 3'(destination), 3'(source), 11'(length)};
    burst[71:0] = reference_beat(half);
    burst[143:72] = reference_beat(half);
    return burst;
  endfunction

  function automatic bit [511:0] data_bytes(bit [575:0] burst);
    bit [511:0] contents;
    for (int i = 0; i < 8; i++) begin
      contents[64 * i +: 64] = burst[72 * i +: 64];
    end
    return contents;
  endfunction

  // The step task hands each cycle's commands to the driver, which drives them like a controller register.
  task automatic step(command_t first, command_t second);
    @(posedge core_clk);
    #1;
    next_first = first;
    next_second = second;
    step_cke = cke;
    step_init_start = init_start;
    step_write_burst = next_write_burst;
    step_read_mask = next_read_mask;
    step_read_flips = next_read_flips;
    step_drop_odt = drop_odt;
    step_drop_write_enable = drop_write_enable;
    step_drop_read_enable = drop_read_enable;
    step_unknown_write_data = unknown_write_data;
    unknown_write_data = 1'b0;
    next_read_mask = '0;
    next_read_flips = 0;
    drop_odt = 1'b0;
    drop_write_enable = 1'b0;
    drop_read_enable = 1'b0;
  endtask

  // driver
  always @(posedge core_clk) begin
    command_t first;
    command_t second;
    command_t column_command;
    int       key;
    first = next_first;
    second = next_second;
    next_first = step_cke ? nop() : deselect();
    next_second = step_cke ? nop() : deselect();
    tb_cycle++;
    step_label = u_dram.cycle + 1;
    dfi_cs_n_p0 <= first.cs_n;
    dfi_ras_n_p0 <= first.ras_n;
    dfi_cas_n_p0 <= first.cas_n;
    dfi_we_n_p0 <= first.we_n;
    dfi_bank_p0 <= first.bank;
    dfi_address_p0 <= first.address;
    dfi_cs_n_p1 <= second.cs_n;
    dfi_ras_n_p1 <= second.ras_n;
    dfi_cas_n_p1 <= second.cas_n;
    dfi_we_n_p1 <= second.we_n;
    dfi_bank_p1 <= second.bank;
    dfi_address_p1 <= second.address;
    dfi_cke_p0 <= step_cke;
    dfi_cke_p1 <= step_cke;
    dfi_init_start <= step_init_start;
    count_command(first);
    count_command(second);

    // bank rows
    if (is_command(first, 3'b011)) begin
      open_row[first.bank] = int'(first.address);
    end
    if (is_command(second, 3'b011)) begin
      open_row[second.bank] = int'(second.address);
    end

    // write data schedule
    if (is_command(first, 3'b100) || is_command(second, 3'b100)) begin
      column_command = is_command(second, 3'b100) ? second : first;
      key = key_of(int'(column_command.bank), open_row[column_command.bank], int'(column_command.address[9:0]));
      written[key] = step_write_burst;
      write_halves[tb_cycle + WRITE_DELAY] = step_write_burst[287:0];
      write_halves[tb_cycle + WRITE_DELAY + 1] = step_write_burst[575:288];
      odt_until = tb_cycle + WRITE_DELAY + 1;
      if (step_drop_write_enable) begin
        drop_write_enable_at[tb_cycle + WRITE_DELAY] = 1'b1;
      end
      if (step_unknown_write_data) begin
        unknown_data_at[tb_cycle + WRITE_DELAY + 1] = 1'b1;
      end
    end

    // read data schedule
    if (is_command(first, 3'b101) || is_command(second, 3'b101)) begin
      expected_t expected;
      column_command = is_command(first, 3'b101) ? first : second;
      key = key_of(int'(column_command.bank), open_row[column_command.bank], int'(column_command.address[9:0]));
      read_enables[tb_cycle + READ_DELAY] = 1'b1;
      if (!step_drop_read_enable) begin
        read_enables[tb_cycle + READ_DELAY + 1] = 1'b1;
      end
      expected.check = written.exists(key);
      expected.burst = written.exists(key) ? written[key] : '0;
      expected.mask = step_read_mask;
      expected.flips = step_read_flips;
      expected_reads.push_back(expected);
    end

    // data enables and termination
    if (write_halves.exists(tb_cycle)) begin
      dfi_wrdata_en_p0 <= !drop_write_enable_at.exists(tb_cycle);
      dfi_wrdata_en_p1 <= !drop_write_enable_at.exists(tb_cycle);
      dfi_wrdata_p0 <= write_halves[tb_cycle][143:0];
      dfi_wrdata_p1 <= write_halves[tb_cycle][287:144];
      if (unknown_data_at.exists(tb_cycle)) begin
        dfi_wrdata_p1[5] <= 1'bx;
      end
      write_halves.delete(tb_cycle);
    end else begin
      dfi_wrdata_en_p0 <= 1'b0;
      dfi_wrdata_en_p1 <= 1'b0;
      dfi_wrdata_p0 <= '0;
      dfi_wrdata_p1 <= '0;
    end
    dfi_odt_p0 <= tb_cycle <= odt_until && !step_drop_odt;
    dfi_odt_p1 <= tb_cycle <= odt_until && !step_drop_odt;
    step_drop_odt = 1'b0;
    step_drop_read_enable = 1'b0;
    step_drop_write_enable = 1'b0;
    step_unknown_write_data = 1'b0;
    step_read_mask = '0;
    step_read_flips = 0;
    dfi_rddata_en_p0 <= read_enables.exists(tb_cycle);
    dfi_rddata_en_p1 <= read_enables.exists(tb_cycle);
    if (read_enables.exists(tb_cycle)) begin
      read_enables.delete(tb_cycle);
    end

  end

  task automatic count_command(command_t command);
    if (!counting || !step_cke || command.cs_n) begin
      return;
    end
    case ({command.ras_n, command.cas_n, command.we_n})
      3'b011: issued_activate++;
      3'b101: begin
        issued_read++;
        if (last_direction == 2) begin
          issued_write_to_read++;
        end
        last_direction = 1;
      end
      3'b100: begin
        issued_write++;
        if (last_direction == 1) begin
          issued_read_to_write++;
        end
        last_direction = 2;
      end
      3'b010: begin
        if (command.address[10]) begin
          issued_precharge_all++;
        end else begin
          issued_precharge++;
        end
      end
      3'b001: issued_refresh++;
      3'b000: issued_mode++;
      default: ;
    endcase
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      step(nop(), nop());
    end
  endtask

  // Leaves at least that many clocks between the last phase 0 command and the next.
  task automatic gap(int clocks);
    idle((clocks + 1) / 2 - 1);
  endtask

  task automatic write_cell(int bank, int column, bit [575:0] burst);
    next_write_burst = burst;
    step(nop(), write_column(bank, column));
  endtask

  task automatic read_cell(int bank, int column);
    step(read_column(bank, column), nop());
  endtask

  // read return monitor
  always @(posedge core_clk) begin
    int latency;
    expected_t expected;
    bit [575:0] burst;
    int flips;
    monitor_edge++;
    if (dfi_rddata_en_p0 === 1'b1) begin
      if (enable_run % 2 == 0) begin
        enable_edges.push_back(monitor_edge);
      end
      enable_run++;
    end else begin
      enable_run = 0;
    end
    if (dfi_rddata_valid_w0 === 1'b1 || dfi_rddata_valid_w1 === 1'b1) begin
      if (dfi_rddata_valid_w0 !== dfi_rddata_valid_w1) begin
        fail("dfi_rddata_valid_w0 and w1 differ");
      end
      if (!word_second) begin
        first_word = {dfi_rddata_w1, dfi_rddata_w0};
        word_second = 1'b1;
        if (enable_edges.size() == 0) begin
          fail("read data without dfi_rddata_en");
        end else begin
          latency = monitor_edge - enable_edges.pop_front();
          if (latency < latency_low) begin
            latency_low = latency;
          end
          if (latency > latency_high) begin
            latency_high = latency;
          end
          if (check_latency && (latency < latency_min || latency > latency_max)) begin
            fail($sformatf("read latency %0d outside %0d to %0d", latency, latency_min, latency_max));
          end
        end
      end else begin
        burst = {dfi_rddata_w1, dfi_rddata_w0, first_word};
        word_second = 1'b0;
        bursts_returned++;
        if (expected_reads.size() == 0) begin
          fail("read data without a READ");
        end else begin
          expected = expected_reads.pop_front();
          if (expected.check && expected.flips == 0 && burst != (expected.burst ^ expected.mask)) begin
            fail($sformatf("read data %h, expected %h", burst, expected.burst ^ expected.mask));
          end
          if (expected.check && expected.flips != 0) begin
            for (int i = 0; i < 8; i++) begin
              flips = $countones(burst[72 * i +: 72] ^ expected.burst[72 * i +: 72]);
              if (flips != expected.flips) begin
                fail($sformatf("beat %0d has %0d flipped bits, expected %0d", i, flips, expected.flips));
              end
            end
          end
        end
      end
    end
  end

  // violation cases
  task automatic begin_case(string label, string check);
    case_label = label;
    case_check = check;
    case_errors = u_dram.error_count;
    case_hits = u_dram.hit_count(check);
  endtask

  task automatic end_case();
    int hits;
    int errors;
    idle(2);
    hits = u_dram.hit_count(case_check) - case_hits;
    errors = u_dram.error_count - case_errors;
    if (hits == 0) begin
      fail($sformatf("%s: check %s did not fire", case_label, case_check));
    end else if (errors != hits) begin
      fail($sformatf("%s: %0d other violations besides %s", case_label, errors - hits, case_check));
    end else begin
      cases_passed++;
      $display("case %s: check %s fired", case_label, case_check);
    end
  endtask

  task automatic expect_clean(string label, int errors_before);
    if (u_dram.error_count != errors_before) begin
      fail($sformatf("%s: %0d unexpected violations", label, u_dram.error_count - errors_before));
    end else begin
      $display("%s: no violations", label);
    end
  endtask

  // Waits out every bank timer and closes all banks.
  task automatic recover();
    idle(20);
    step(precharge_all(), nop());
    idle(4);
    end_case();
  endtask

  // Holds dfi_init_start until dfi_init_complete, which first drops if CKE has just fallen.
  task automatic request_init();
    for (int i = 0; i < 4 && dfi_init_complete === 1'b1; i++) begin
      step(deselect(), deselect());
    end
    init_start = 1'b1;
    while (dfi_init_complete !== 1'b1) begin
      step(deselect(), deselect());
    end
    init_start = 1'b0;
  endtask

  // JEDEC power-up
  task automatic power_up();
    int dll_cycle;
    cke = 1'b0;
    step(deselect(), deselect());
    request_init();
    repeat (T_INIT / 2 + 1) begin
      step(deselect(), deselect());
    end
    cke = 1'b1;
    step(nop(), nop());
    gap(100);
    step(precharge_all(), nop());
    gap(T_RP + 1);
    step(mode_set(2, 14'h0000), nop());
    gap(T_MRD);
    step(mode_set(3, 14'h0000), nop());
    gap(T_MRD);
    step(mode_set(1, 14'h0004), nop());
    gap(T_MRD);
    step(mode_set(0, 14'h0743), nop());
    dll_cycle = tb_cycle;
    gap(T_MRD);
    step(precharge_all(), nop());
    gap(T_RP + 1);
    step(refresh(), nop());
    gap(T_RFC);
    step(refresh(), nop());
    gap(T_RFC);
    step(mode_set(0, 14'h0643), nop());
    gap(T_MRD);
    while (tb_cycle + 1 < dll_cycle + 100) begin
      step(nop(), nop());
    end
    step(mode_set(1, 14'h0384), nop());
    gap(T_MRD);
    step(mode_set(1, 14'h0004), nop());
    idle(2);
    last_direction = 0;
    counting = 1'b1;
  endtask

  // SEC-DED against the reference
  task automatic check_secded();
    bit [63:0] data;
    bit [71:0] beat;
    bit [63:0] decoded;
    bit        corrected;
    bit        uncorrectable;
    int        position;
    int        other;
    int        mismatches;
    mismatches = 0;
    if (u_dram.check_bits(64'd1) != 8'h07 || u_dram.check_bits(64'd1 << 55) != 8'he0 ||
        u_dram.check_bits(64'd1 << 56) != 8'h1f || u_dram.check_bits(64'd1 << 63) != 8'h57) begin
      fail("check bits of single data bits differ from the column definition");
    end
    for (int n = 0; n < 300; n++) begin
      data = {$urandom(), $urandom()};
      beat = reference_beat(data);
      if (u_dram.encode_beat(data) != beat) begin
        mismatches++;
      end
      position = int'($urandom_range(0, 71));
      other = (position + 1 + int'($urandom_range(0, 70))) % 72;
      decoded = u_dram.decode_beat(beat ^ (72'd1 << position), corrected, uncorrectable);
      if (decoded != data || !corrected || uncorrectable) begin
        mismatches++;
      end
      decoded = u_dram.decode_beat(beat ^ (72'd1 << position) ^ (72'd1 << other), corrected, uncorrectable);
      if (!uncorrectable) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("SEC-DED: %0d mismatches against the reference", mismatches));
    end else begin
      $display("SEC-DED encode and decode agree with the reference");
    end
  endtask

  // legal traffic with data checks
  task automatic traffic();
    bit [575:0] bursts [8];
    int errors;
    int address;
    int label;
    errors = u_dram.error_count;

    // writes on two banks, then reads back to back
    for (int i = 0; i < 8; i++) begin
      bursts[i] = random_burst();
    end
    step(activate(0, 5), nop());
    idle(1);
    write_cell(0, 0, bursts[0]);
    idle(1);
    write_cell(0, 8, bursts[1]);
    step(activate(1, 7), nop());
    idle(1);
    write_cell(1, 16, bursts[2]);
    idle(1);
    write_cell(1, 1016, bursts[3]);
    idle(4);
    read_cell(0, 0);
    idle(1);
    read_cell(1, 16);
    idle(1);
    read_cell(0, 8);
    address = bank_address(5, 8);
    idle(1);
    label = step_label;
    idle(1);
    if (u_dram.last_read_cycle(0, address) != label) begin
      fail($sformatf("last READ cycle %0d, expected %0d", u_dram.last_read_cycle(0, address), label));
    end
    read_cell(1, 1016);
    idle(1);

    // read to write turnaround of 6 clocks, then continuous writes
    step(nop(), nop());
    write_cell(0, 16, bursts[4]);
    idle(1);
    write_cell(0, 24, bursts[5]);
    idle(1);
    write_cell(1, 24, bursts[6]);
    idle(1);
    write_cell(1, 32, bursts[7]);
    idle(5);
    for (int i = 0; i < 4; i++) begin
      read_cell(i % 2, 16 + 8 * (i / 2) + 8 * (i % 2));
      idle(1);
    end
    idle(12);

    // stored cells
    if (u_dram.stored_cell(0, bank_address(5, 0)) != data_bytes(bursts[0]) ||
        u_dram.stored_cell(1, bank_address(7, 1016)) != data_bytes(bursts[3]) ||
        !u_dram.cell_written(1, bank_address(7, 32)) || u_dram.cell_written(1, bank_address(7, 40))) begin
      fail("stored cells differ from the written data");
    end

    // precharge to activate in exactly tRP, refresh with every bank closed
    step(precharge(0), nop());
    idle(1);
    step(activate(0, 6), nop());
    idle(10);
    step(precharge_all(), nop());
    gap(T_RP + 1);
    step(refresh(), nop());
    gap(T_RFC);
    step(activate(0, 5), nop());
    idle(1);

    // fixed latency, then split words
    latency_min = 3;
    latency_max = 3;
    u_dram.set_read_latency(3, 3);
    read_cell(0, 0);
    idle(1);
    read_cell(0, 8);
    idle(12);
    check_latency = 1'b0;
    u_dram.set_read_gap(3);
    for (int i = 0; i < 6; i++) begin
      read_cell(0, 8 * (i % 4));
      idle(1);
    end
    idle(20);
    u_dram.set_read_gap(0);
    latency_min = 1;
    latency_max = 6;
    u_dram.set_read_latency(1, 6);
    check_latency = 1'b1;
    idle(2);
    step(precharge_all(), nop());
    idle(4);
    expect_clean("legal traffic", errors);
  endtask

  // error injection on reads
  task automatic injection();
    bit [575:0] mask;
    bit [575:0] header;
    bit [575:0] data;
    int errors;
    int single_before;
    int double_before;
    errors = u_dram.error_count;
    single_before = u_dram.injected_single;
    double_before = u_dram.injected_double;
    step(activate(2, 100), nop());
    idle(1);
    for (int i = 0; i < 4; i++) begin
      write_cell(2, 8 * i, random_burst());
      idle(1);
    end
    header = header_burst(200, 3, 6);
    write_cell(2, 32, header);
    idle(6);
    data = written[key_of(2, 100, 0)];

    // one bit of beat 3
    mask = '0;
    mask[72 * 3 + 17] = 1'b1;
    u_dram.inject_next(2, bank_address(100, 0), 3, 72'd1 << 17);
    next_read_mask = mask;
    read_cell(2, 0);
    idle(2);

    // two bits of beat 7
    mask = '0;
    mask[72 * 7 + 5] = 1'b1;
    mask[72 * 7 + 70] = 1'b1;
    u_dram.inject_next(2, bank_address(100, 8), 7, (72'd1 << 5) | (72'd1 << 70));
    next_read_mask = mask;
    read_cell(2, 8);
    idle(2);

    // the next two reads
    mask = '0;
    mask[40] = 1'b1;
    u_dram.inject_next_reads(2, 0, 72'd1 << 40);
    next_read_mask = mask;
    read_cell(2, 16);
    idle(2);
    next_read_mask = mask;
    read_cell(2, 24);
    idle(2);
    read_cell(2, 0);
    idle(2);

    // both header halves uncorrectable
    mask = '0;
    mask[1:0] = 2'b11;
    mask[72 + 9 +: 2] = 2'b11;
    u_dram.inject_next(2, bank_address(100, 32), 0, 72'h3);
    u_dram.inject_next(2, bank_address(100, 32), 1, 72'h3 << 9);
    next_read_mask = mask;
    read_cell(2, 32);
    idle(2);

    // random single, then random double errors in every beat
    u_dram.inject_random(1.0, 0.0, 11);
    next_read_flips = 1;
    read_cell(2, 16);
    idle(2);
    u_dram.inject_random(0.0, 1.0, 13);
    next_read_flips = 2;
    read_cell(2, 24);
    idle(2);
    u_dram.inject_random(0.0, 0.0, 0);
    read_cell(2, 32);
    idle(14);

    if (u_dram.injected_single - single_before != 1 + 2 + 8 || u_dram.injected_double - double_before != 1 + 2 + 8 ||
        u_dram.injected_header_double[0] != 1 || u_dram.injected_header_double[1] != 1 ||
        u_dram.injected_header_both != 1 || u_dram.injected_header_single[0] != 0) begin
      fail($sformatf("injection counters: single %0d, double %0d, header double %0d %0d, both %0d",
           u_dram.injected_single - single_before, u_dram.injected_double - double_before,
           u_dram.injected_header_double[0], u_dram.injected_header_double[1], u_dram.injected_header_both));
    end else begin
      $display("injection: 11 single and 11 double beat errors, one header with both halves uncorrectable");
    end
    if (u_dram.stored_cell(2, bank_address(100, 0)) != data_bytes(data)) begin
      fail("injection changed the stored cell");
    end
    step(precharge_all(), nop());
    idle(4);
    expect_clean("error injection", errors);
  endtask

  // each check fires on its own
  task automatic violations();
    bit [575:0] burst;
    int errors;

    begin_case("WRITE 3 clocks after ACTIVATE", "tRCD");
    step(activate(1, 20), nop());
    write_cell(1, 0, random_burst());
    recover();

    begin_case("ACTIVATE 2 clocks after PRECHARGE", "tRP");
    step(activate(2, 30), nop());
    idle(6);
    step(precharge(2), nop());
    step(activate(2, 31), nop());
    recover();

    begin_case("ACTIVATE 4 clocks after PRECHARGE ALL", "tRP");
    step(activate(2, 30), nop());
    idle(6);
    step(precharge_all(), nop());
    idle(1);
    step(activate(2, 31), nop());
    recover();

    begin_case("PRECHARGE 8 clocks after ACTIVATE", "tRAS");
    step(activate(3, 1), nop());
    idle(3);
    step(precharge(3), nop());
    recover();

    begin_case("ACTIVATE 16 clocks after ACTIVATE with T_RC 20", "tRC");
    u_dram.t_rc = 20;
    step(activate(3, 1), nop());
    idle(4);
    step(precharge(3), nop());
    idle(2);
    step(activate(3, 2), nop());
    idle(2);
    u_dram.t_rc = 14;
    recover();

    begin_case("ACTIVATE 2 clocks apart with T_RRD 4", "tRRD");
    u_dram.t_rrd = 4;
    step(activate(0, 1), nop());
    step(activate(1, 1), nop());
    idle(2);
    u_dram.t_rrd = 2;
    recover();

    begin_case("five ACTIVATE in 8 clocks", "tFAW");
    for (int b = 0; b < 5; b++) begin
      step(activate(b, 1), nop());
    end
    recover();

    begin_case("PRECHARGE 9 clocks after WRITE", "tWR");
    step(activate(4, 5), nop());
    idle(1);
    write_cell(4, 0, random_burst());
    idle(4);
    step(precharge(4), nop());
    recover();

    begin_case("READ 7 clocks after WRITE", "tWTR");
    step(activate(5, 1), nop());
    step(activate(6, 1), nop());
    idle(2);
    write_cell(6, 8, random_burst());
    idle(4);
    write_cell(5, 16, random_burst());
    idle(3);
    read_cell(6, 8);
    recover();

    begin_case("PRECHARGE 2 clocks after READ", "tRTP");
    step(activate(7, 3), nop());
    idle(1);
    write_cell(7, 24, random_burst());
    idle(10);
    read_cell(7, 24);
    step(precharge(7), nop());
    recover();

    begin_case("ACTIVATE 30 clocks after REFRESH", "tRFC");
    step(refresh(), nop());
    idle(14);
    step(activate(0, 9), nop());
    recover();

    begin_case("ACTIVATE 2 clocks after mode register set with T_MRD 4", "tMRD");
    u_dram.t_mrd = 4;
    step(mode_set(2, 14'h0000), nop());
    step(activate(0, 9), nop());
    idle(2);
    u_dram.t_mrd = 2;
    recover();

    begin_case("WRITE 5 clocks after READ", "read to write");
    step(activate(0, 40), nop());
    idle(1);
    write_cell(0, 0, random_burst());
    idle(5);
    read_cell(0, 0);
    idle(1);
    write_cell(0, 8, random_burst());
    recover();

    begin_case("READ 2 clocks after READ", "column spacing");
    check_latency = 1'b0;
    step(activate(0, 41), nop());
    idle(1);
    write_cell(0, 0, random_burst());
    idle(5);
    read_cell(0, 0);
    read_cell(0, 0);
    recover();
    check_latency = 1'b1;

    begin_case("no REFRESH for 9 intervals of T_REFI 20", "refresh rate");
    u_dram.t_refi = 20;
    idle(4);
    u_dram.t_refi = 1950;
    recover();

    begin_case("REFRESH with a bank open", "precharged before refresh");
    step(activate(1, 2), nop());
    idle(2);
    step(refresh(), nop());
    recover();

    begin_case("REFRESH 2 clocks after PRECHARGE", "precharged before refresh");
    step(activate(1, 2), nop());
    idle(5);
    step(precharge(1), nop());
    step(refresh(), nop());
    recover();

    begin_case("mode register set with a bank open", "precharged before mode");
    step(activate(1, 2), nop());
    idle(5);
    step(mode_set(3, 14'h0000), nop());
    recover();

    begin_case("mode register set of MR with 0123", "mode value");
    step(mode_set(0, 14'h0123), nop());
    recover();

    begin_case("ACTIVATE of an open bank", "bank state");
    step(activate(2, 3), nop());
    idle(7);
    step(activate(2, 4), nop());
    recover();

    begin_case("READ of a closed bank", "closed bank");
    read_cell(3, 0);
    recover();

    begin_case("READ on phase 1", "command phase");
    step(activate(2, 50), nop());
    idle(1);
    write_cell(2, 0, random_burst());
    idle(5);
    step(nop(), read_column(2, 0));
    recover();

    begin_case("WRITE on phase 0", "command phase");
    step(activate(2, 51), nop());
    idle(1);
    next_write_burst = random_burst();
    step(write_column(2, 8), nop());
    recover();

    begin_case("ACTIVATE on phase 1", "command phase");
    step(nop(), activate(3, 7));
    recover();

    begin_case("WRITE with address bit 10 set", "auto-precharge");
    step(activate(4, 60), nop());
    idle(1);
    write_cell(4, 32'h0400 | 16, random_burst());
    recover();

    begin_case("READ at column 3", "column alignment");
    step(activate(4, 61), nop());
    idle(1);
    write_cell(4, 0, random_burst());
    idle(5);
    read_cell(4, 3);
    recover();

    begin_case("deselect with CKE high", "NOP encoding");
    step(deselect(), nop());
    recover();

    begin_case("command code 110", "NOP encoding");
    step({4'b0110, 3'd0, 14'd0}, nop());
    recover();

    // unknown values exist only in a four-state simulator
    if ($isunknown(unknown_probe)) begin
      begin_case("unknown cs_n with CKE high", "NOP encoding");
      step({4'bx111, 3'd0, 14'd0}, nop());
      recover();

      begin_case("unknown write data", "write data unknown");
      step(activate(5, 69), nop());
      idle(1);
      unknown_write_data = 1'b1;
      write_cell(5, 0, random_burst());
      recover();
    end else begin
      $display("two-state simulator: unknown-value cases skipped");
    end

    begin_case("ODT low in the WRITE cycle", "ODT");
    step(activate(5, 70), nop());
    idle(1);
    drop_odt = 1'b1;
    write_cell(5, 0, random_burst());
    recover();

    begin_case("dfi_wrdata_en low in the first data cycle", "wrdata_en");
    step(activate(5, 71), nop());
    idle(1);
    drop_write_enable = 1'b1;
    write_cell(5, 0, random_burst());
    recover();

    begin_case("dfi_rddata_en low in the second cycle", "rddata_en");
    step(activate(5, 72), nop());
    idle(1);
    write_cell(5, 0, random_burst());
    idle(5);
    drop_read_enable = 1'b1;
    read_cell(5, 0);
    recover();

    begin_case("check bit 3 of beat 5 wrong", "write ECC");
    step(activate(6, 80), nop());
    idle(1);
    burst = random_burst();
    burst[72 * 5 + 64 + 3] = ~burst[72 * 5 + 64 + 3];
    write_cell(6, 0, burst);
    recover();

    begin_case("READ of a cell never written", "unwritten read");
    step(activate(6, 81), nop());
    idle(1);
    read_cell(6, 64);
    recover();

    // allowed unwritten reads count a warning only
    errors = u_dram.error_count;
    u_dram.set_allow_unwritten(1'b1);
    step(activate(6, 82), nop());
    idle(1);
    read_cell(6, 72);
    idle(10);
    u_dram.set_allow_unwritten(1'b0);
    step(precharge_all(), nop());
    idle(4);
    if (u_dram.warning_count != 1) begin
      fail($sformatf("%0d warnings for an allowed unwritten read, expected 1", u_dram.warning_count));
    end
    expect_clean("allowed unwritten read", errors);
  endtask

  // initialization checks after a DRAM reset
  task automatic reinitialization();
    int dll_cycle;
    int inits;
    int errors;

    // dfi_init_start while initialized voids the contents
    step(activate(0, 5), nop());
    idle(1);
    write_cell(0, 0, random_burst());
    idle(5);
    if (!u_dram.cell_written(0, bank_address(5, 0))) begin
      fail("write before reset not stored");
    end
    counting = 1'b0;
    init_start = 1'b1;
    step(nop(), nop());
    step(nop(), nop());
    step(nop(), nop());
    if (u_dram.cell_written(0, bank_address(5, 0)) || dfi_init_complete !== 1'b0) begin
      fail("dfi_init_start did not reset the DRAM");
    end
    init_start = 1'b0;

    // CKE falling, then each check of the sequence
    cke = 1'b0;
    step(deselect(), deselect());
    request_init();
    begin_case("ACTIVATE with CKE low", "CKE low command");
    step(activate(0, 1), deselect());
    step(deselect(), deselect());
    end_case();

    inits = u_dram.init_count;
    begin_case("CKE high 10 clocks after dfi_init_complete", "init timing");
    repeat (3) begin
      step(deselect(), deselect());
    end
    cke = 1'b1;
    step(nop(), nop());
    end_case();
    gap(100);
    step(precharge_all(), nop());
    gap(T_RP + 1);
    step(mode_set(2, 14'h0000), nop());
    gap(T_MRD);
    step(mode_set(3, 14'h0000), nop());
    gap(T_MRD);
    begin_case("EMR1 with 0044", "init sequence");
    step(mode_set(1, 14'h0044), nop());
    end_case();
    gap(T_MRD);
    step(mode_set(0, 14'h0743), nop());
    dll_cycle = tb_cycle;
    gap(T_MRD);
    step(precharge_all(), nop());
    gap(T_RP + 1);
    step(refresh(), nop());
    begin_case("REFRESH 30 clocks after REFRESH", "init timing");
    gap(T_RFC - 2);
    step(refresh(), nop());
    end_case();
    gap(T_RFC);
    step(mode_set(0, 14'h0643), nop());
    gap(T_MRD);
    begin_case("OCD default 190 clocks after DLL reset", "init timing");
    while (tb_cycle + 1 < dll_cycle + 95) begin
      step(nop(), nop());
    end
    step(mode_set(1, 14'h0384), nop());
    end_case();
    gap(T_MRD);
    step(mode_set(1, 14'h0004), nop());
    idle(2);
    if (u_dram.init_count != inits + 1) begin
      fail("the sequence with errors did not end initialization");
    end

    // a clean power-up after CKE falls
    cke = 1'b0;
    step(deselect(), deselect());
    errors = u_dram.error_count;
    power_up();
    step(activate(0, 5), nop());
    idle(1);
    write_cell(0, 0, random_burst());
    idle(5);
    read_cell(0, 0);
    idle(12);
    step(precharge_all(), nop());
    idle(4);
    expect_clean("second power-up", errors);
    if (u_dram.init_count != inits + 2 || u_dram.reset_count < 3) begin
      fail($sformatf("%0d initializations and %0d resets", u_dram.init_count, u_dram.reset_count));
    end
  endtask

  task automatic check_counts();
    if (u_dram.count_activate != issued_activate || u_dram.count_read != issued_read ||
        u_dram.count_write != issued_write || u_dram.count_precharge != issued_precharge ||
        u_dram.count_precharge_all != issued_precharge_all || u_dram.count_refresh != issued_refresh ||
        u_dram.count_mode != issued_mode || u_dram.turnaround_write_to_read != issued_write_to_read ||
        u_dram.turnaround_read_to_write != issued_read_to_write) begin
      fail($sformatf("statistics: model %0d %0d %0d %0d %0d %0d %0d %0d %0d, driver %0d %0d %0d %0d %0d %0d %0d %0d %0d",
           u_dram.count_activate, u_dram.count_read, u_dram.count_write, u_dram.count_precharge,
           u_dram.count_precharge_all, u_dram.count_refresh, u_dram.count_mode,
           u_dram.turnaround_write_to_read, u_dram.turnaround_read_to_write,
           issued_activate, issued_read, issued_write, issued_precharge, issued_precharge_all,
           issued_refresh, issued_mode, issued_write_to_read, issued_read_to_write));
    end else begin
      $display("statistics agree with the driver: %0d READ, %0d WRITE, %0d turnarounds",
               issued_read, issued_write, issued_write_to_read + issued_read_to_write);
    end
    if (bursts_returned != issued_read || expected_reads.size() != 0) begin
      fail($sformatf("%0d bursts returned for %0d READ commands", bursts_returned, issued_read));
    end
  endtask

  initial begin
    int errors;
    build_reference();
    u_dram.set_count_only(1'b1);
    u_dram.set_timing(4, T_RP, 10, 14, 2, 10, 4, 2, 2, T_RFC, 1950, T_MRD, T_INIT, 3, 4);
    u_dram.set_read_latency(latency_min, latency_max);
    u_dram.set_seed(5);

    $display("SEC-DED");
    check_secded();

    $display("power-up");
    errors = u_dram.error_count;
    power_up();
    expect_clean("power-up", errors);

    $display("traffic");
    traffic();
    injection();

    $display("violations");
    violations();

    $display("initialization");
    reinitialization();

    idle(4);
    check_counts();
    $display("read latency seen: %0d to %0d cycles", latency_low, latency_high);
    u_dram.report();
    if (failures != 0) begin
      $fatal(1, "pbc_dram_model_tb: FAIL, %0d failures", failures);
    end
    $display("pbc_dram_model_tb: PASS, %0d violation cases", cases_passed);
    $finish;
  end

endmodule
