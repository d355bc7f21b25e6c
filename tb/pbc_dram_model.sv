// DDR2 memory and DFI PHY model
module pbc_dram_model (
  input  logic          core_clk,
  input  logic          enable_checks,

  // DFI command
  input  logic [13:0]   dfi_address_p0,
  input  logic [13:0]   dfi_address_p1,
  input  logic [2:0]    dfi_bank_p0,
  input  logic [2:0]    dfi_bank_p1,
  input  logic          dfi_cs_n_p0,
  input  logic          dfi_cs_n_p1,
  input  logic          dfi_ras_n_p0,
  input  logic          dfi_ras_n_p1,
  input  logic          dfi_cas_n_p0,
  input  logic          dfi_cas_n_p1,
  input  logic          dfi_we_n_p0,
  input  logic          dfi_we_n_p1,
  input  logic          dfi_cke_p0,
  input  logic          dfi_cke_p1,
  input  logic          dfi_odt_p0,
  input  logic          dfi_odt_p1,
  input  logic          dfi_init_start,
  output logic          dfi_init_complete,

  // DFI write data
  input  logic          dfi_wrdata_en_p0,
  input  logic          dfi_wrdata_en_p1,
  input  logic [143:0]  dfi_wrdata_p0,
  input  logic [143:0]  dfi_wrdata_p1,

  // DFI read data
  input  logic          dfi_rddata_en_p0,
  input  logic          dfi_rddata_en_p1,
  output logic [143:0]  dfi_rddata_w0,
  output logic [143:0]  dfi_rddata_w1,
  output logic          dfi_rddata_valid_w0,
  output logic          dfi_rddata_valid_w1
);

  // device constants in DRAM clocks
  localparam int WRITE_LATENCY = 3;
  localparam int BURST_CLOCKS = 4;
  localparam int READ_TO_WRITE_CLOCKS = 6;
  localparam int COLUMN_CLOCKS = 4;
  localparam int CKE_NOP_CLOCKS = 100;
  localparam int DLL_LOCK_CLOCKS = 200;
  localparam int POSTPONED_REFRESHES = 8;
  localparam int COMPLETE_CYCLES = 4;
  localparam int NEVER = -100000000;
  localparam int INIT_STEPS = 11;

  // mode register values
  localparam logic [13:0] MR_DLL_RESET = 14'h0743;
  localparam logic [13:0] MR_NORMAL = 14'h0643;
  localparam logic [13:0] EMR1_NORMAL = 14'h0004;
  localparam logic [13:0] EMR1_OCD_DEFAULT = 14'h0384;

  typedef enum int {
    DRAM_NOP,
    DRAM_DESELECT,
    DRAM_ACTIVATE,
    DRAM_READ,
    DRAM_WRITE,
    DRAM_PRECHARGE,
    DRAM_REFRESH,
    DRAM_MODE,
    DRAM_ILLEGAL,
    DRAM_UNKNOWN
  } command_t;

  typedef enum int {
    STATE_OFF,
    STATE_WAIT_CKE,
    STATE_INIT,
    STATE_READY
  } state_t;

  typedef struct {
    bit         valid;
    int         bank;
    int         row;
    int         column;
    int         command_cycle;
  } access_t;

  typedef struct {
    bit [575:0] burst;
    int         first_cycle;
    int         second_cycle;
  } return_t;

  // timing registers in DRAM clocks, reset values of the register map
  int t_rcd = 4;
  int t_rp = 4;
  int t_ras = 10;
  int t_rc = 14;
  int t_rrd = 2;
  int t_faw = 10;
  int t_wr = 4;
  int t_wtr = 2;
  int t_rtp = 2;
  int t_rfc = 32;
  int t_refi = 1950;
  int t_mrd = 2;
  int t_init = 50000;
  int tphy_wrlat = 3;
  int trddata_en = 4;

  // read return latency in core cycles after the first rddata_en cycle
  int read_latency_min = 2;
  int read_latency_max = 5;
  int read_word_gap_max = 0;
  int unsigned latency_state = 32'h1234_5678;

  // options
  bit allow_unwritten = 1'b0;
  bit count_only = 1'b0;

  // results
  int error_count = 0;
  int warning_count = 0;
  int check_hits [string];

  // statistics
  // Counts core_clk edges; a DFI value sampled at an edge is recorded with the count before that edge.
  int cycle = 0;
  int count_activate = 0;
  int count_read = 0;
  int count_write = 0;
  int count_precharge = 0;
  int count_precharge_all = 0;
  int count_refresh = 0;
  int count_mode = 0;
  int turnaround_write_to_read = 0;
  int turnaround_read_to_write = 0;
  int init_count = 0;
  int reset_count = 0;
  int unwritten_reads = 0;

  // injection counters, in beats
  int injected_single = 0;
  int injected_double = 0;
  int injected_multiple = 0;
  int injected_header_single [2] = '{0, 0};
  int injected_header_double [2] = '{0, 0};
  int injected_header_both = 0;

  // injection requests
  bit [575:0] injection_masks [int];
  int         injection_reads = 0;
  bit [575:0] injection_reads_mask = '0;
  int unsigned random_single_threshold = 0;
  int unsigned random_double_threshold = 0;
  int unsigned injection_state = 32'h9e37_79b9;

  // contents and history
  bit [575:0] memory [int];
  int         last_read_cycles [int];

  // initialization state
  state_t     state = STATE_OFF;
  bit         armed = 1'b0;
  bit         cke_state = 1'b0;
  bit         init_start_state = 1'b0;
  bit         complete_state = 1'b0;
  int         complete_countdown = 0;
  int         complete_clock = NEVER;
  int         init_step = 0;
  int         init_clock = NEVER;
  int         dll_reset_clock = NEVER;

  // bank state
  bit         bank_open [8];
  int         bank_row [8];
  int         bank_activate_clock [8];
  int         bank_ready_clock [8];
  int         bank_write_clock [8];
  int         bank_read_clock [8];

  // command timing state
  int         activate_clocks [4];
  int         activate_index = 0;
  int         last_activate_clock = NEVER;
  int         last_read_clock = NEVER;
  int         last_write_clock = NEVER;
  int         last_column_clock = NEVER;
  int         last_refresh_clock = NEVER;
  int         last_mode_clock = NEVER;
  int         last_column_direction = 0;
  int         refresh_base = 0;
  int         refresh_credit = 0;

  // data path state
  bit [63:0]  write_history = '0;
  bit [63:0]  read_history = '0;
  bit         write_now = 1'b0;
  bit         read_now = 1'b0;
  access_t    write_queue [$];
  access_t    read_queue [$];
  bit [575:0] read_masks [$];
  bit [287:0] write_first_half = '0;
  return_t    return_queue [$];
  bit         return_second = 1'b0;
  int         last_return_cycle = NEVER;
  bit         read_valid_driven = 1'b0;
  int         now = 0;
  event       data_event;

  // outputs at rest
  initial begin
    dfi_init_complete = 1'b0;
    dfi_rddata_w0 = '0;
    dfi_rddata_w1 = '0;
    dfi_rddata_valid_w0 = 1'b0;
    dfi_rddata_valid_w1 = 1'b0;
    clear_banks();
  end

  // configuration
  task automatic set_timing(int rcd, int rp, int ras, int rc, int rrd, int faw, int wr, int wtr,
                            int rtp, int rfc, int refi, int mrd, int init, int phy_wrlat,
                            int rddata_en);
    t_rcd = rcd;
    t_rp = rp;
    t_ras = ras;
    t_rc = rc;
    t_rrd = rrd;
    t_faw = faw;
    t_wr = wr;
    t_wtr = wtr;
    t_rtp = rtp;
    t_rfc = rfc;
    t_refi = refi;
    t_mrd = mrd;
    t_init = init;
    tphy_wrlat = phy_wrlat;
    trddata_en = rddata_en;
  endtask

  task automatic set_read_latency(int minimum, int maximum);
    read_latency_min = minimum < 1 ? 1 : minimum;
    read_latency_max = maximum < read_latency_min ? read_latency_min : maximum;
  endtask

  task automatic set_read_gap(int maximum);
    read_word_gap_max = maximum < 0 ? 0 : maximum;
  endtask

  task automatic set_seed(int seed);
    latency_state = seed == 0 ? 32'h1234_5678 : 32'(seed);
  endtask

  task automatic set_allow_unwritten(bit allow);
    allow_unwritten = allow;
  endtask

  // A counting model records violations without $error, so that a test can provoke them.
  task automatic set_count_only(bit enable);
    count_only = enable;
  endtask

  function automatic int hit_count(string check);
    if (check_hits.exists(check)) begin
      return check_hits[check];
    end
    return 0;
  endfunction

  // violation report
  task automatic violation(string check, string message);
    if (!enable_checks) begin
      return;
    end
    error_count++;
    if (check_hits.exists(check)) begin
      check_hits[check]++;
    end else begin
      check_hits[check] = 1;
    end
    if (count_only) begin
      $display("pbc_dram_model: counted, cycle %0d: %s: %s", now, check, message);
    end else begin
      $error("pbc_dram_model: cycle %0d: %s: %s", now, check, message);
    end
  endtask

  // random numbers
  function automatic int unsigned xorshift(int unsigned value);
    int unsigned next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_range(int low, int high);
    latency_state = xorshift(latency_state);
    if (high <= low) begin
      return low;
    end
    return low + int'(latency_state % 32'(high - low + 1));
  endfunction

  // SEC-DED columns in ascending order of weight 3, then weight 5
  function automatic logic [511:0] column_masks();
    logic [511:0] masks;
    int           count;
    masks = '0;
    count = 0;
    for (int weight = 3; weight <= 5; weight = weight + 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(8'(value)) == weight && count < 64) begin
          for (int i = 0; i < 8; i++) begin
            masks[64 * i + count] = value[i];
          end
          count++;
        end
      end
    end
    return masks;
  endfunction

  // Each syndrome maps to the bit it corrects (0 to 71) or to 255 for none.
  function automatic logic [2047:0] syndrome_table(logic [511:0] masks);
    logic [2047:0] table_bits;
    logic [7:0]    column_value;
    table_bits = '1;
    for (int j = 0; j < 64; j++) begin
      for (int i = 0; i < 8; i++) begin
        column_value[i] = masks[64 * i + j];
      end
      table_bits[8 * column_value +: 8] = 8'(j);
    end
    for (int i = 0; i < 8; i++) begin
      table_bits[8 * (1 << i) +: 8] = 8'(64 + i);
    end
    return table_bits;
  endfunction

  localparam logic [511:0] CHECK_MASKS = column_masks();
  localparam logic [2047:0] SYNDROME_POSITIONS = syndrome_table(CHECK_MASKS);

  function automatic bit [7:0] check_bits(bit [63:0] data);
    bit [7:0] check;
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & CHECK_MASKS[64 * i +: 64]);
    end
    return check;
  endfunction

  function automatic bit [71:0] encode_beat(bit [63:0] data);
    return {check_bits(data), data};
  endfunction

  // Returns the corrected data bits; uncorrectable is set for a syndrome that is no column.
  function automatic bit [63:0] decode_beat(bit [71:0] beat, output bit corrected, output bit uncorrectable);
    bit [7:0]  syndrome;
    bit [63:0] data;
    int        position;
    data = beat[63:0];
    syndrome = check_bits(data) ^ beat[71:64];
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome != 8'd0) begin
      position = int'(SYNDROME_POSITIONS[8 * syndrome +: 8]);
      if (position == 255) begin
        uncorrectable = 1'b1;
      end else begin
        corrected = 1'b1;
        if (position < 64) begin
          data[position] = ~data[position];
        end
      end
    end
    return data;
  endfunction

  // addresses
  function automatic int cell_key(int bank, int bank_address);
    return ((bank & 7) << 21) | (bank_address & 32'h1f_ffff);
  endfunction

  function automatic int access_key(access_t access);
    return cell_key(access.bank, ((access.row & 32'h3fff) << 7) | ((access.column >> 3) & 32'h7f));
  endfunction

  // contents queries
  function automatic bit cell_written(int bank, int bank_address);
    return memory.exists(cell_key(bank, bank_address));
  endfunction

  function automatic bit [575:0] stored_burst(int bank, int bank_address);
    int key;
    key = cell_key(bank, bank_address);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return '0;
  endfunction

  function automatic bit [511:0] stored_cell(int bank, int bank_address);
    bit [575:0] burst;
    bit [511:0] contents;
    bit         corrected;
    bit         uncorrectable;
    burst = stored_burst(bank, bank_address);
    for (int i = 0; i < 8; i++) begin
      contents[64 * i +: 64] = decode_beat(burst[72 * i +: 72], corrected, uncorrectable);
    end
    return contents;
  endfunction

  function automatic bit stored_cell_uncorrectable(int bank, int bank_address);
    bit [575:0] burst;
    bit         corrected;
    bit         uncorrectable;
    bit         any;
    burst = stored_burst(bank, bank_address);
    any = 1'b0;
    for (int i = 0; i < 8; i++) begin
      void'(decode_beat(burst[72 * i +: 72], corrected, uncorrectable));
      any = any | uncorrectable;
    end
    return any;
  endfunction

  function automatic int last_read_cycle(int bank, int bank_address);
    int key;
    key = cell_key(bank, bank_address);
    if (last_read_cycles.exists(key)) begin
      return last_read_cycles[key];
    end
    return -1;
  endfunction

  // error injection
  // A request binds to the READ commands decoded after the call and never changes the stored cell.
  task automatic inject_next(int bank, int bank_address, int beat, bit [71:0] bits_mask);
    int         key;
    bit [575:0] mask;
    key = cell_key(bank, bank_address);
    mask = injection_masks.exists(key) ? injection_masks[key] : '0;
    mask[72 * (beat & 7) +: 72] = mask[72 * (beat & 7) +: 72] ^ bits_mask;
    injection_masks[key] = mask;
  endtask

  task automatic inject_next_reads(int count, int beat, bit [71:0] bits_mask);
    injection_reads = count;
    injection_reads_mask = '0;
    injection_reads_mask[72 * (beat & 7) +: 72] = bits_mask;
  endtask

  // Rates are per beat; a beat gets at most one of the two.
  task automatic inject_random(real rate_single, real rate_double, int seed);
    real single_limit;
    real double_limit;
    single_limit = rate_single * 4294967295.0;
    double_limit = (rate_single + rate_double) * 4294967295.0;
    random_single_threshold = single_limit >= 4294967295.0 ? 32'hffff_ffff : int'(longint'(single_limit));
    random_double_threshold = double_limit >= 4294967295.0 ? 32'hffff_ffff : int'(longint'(double_limit));
    injection_state = seed == 0 ? 32'h9e37_79b9 : 32'(seed);
  endtask

  task automatic clear_injection();
    injection_masks.delete();
    injection_reads = 0;
    random_single_threshold = 0;
    random_double_threshold = 0;
  endtask

  function automatic bit is_header(bit [575:0] burst);
    bit [63:0] half;
    half = burst[63:0];
    return half == burst[135:72] && half[31:24] == 8'ha5 && half[10:0] >= 11'd1 &&
           half[10:0] <= 11'd2032 && half[23:17] == 7'd0 && half[63:32] == 32'd0;
  endfunction

  function automatic bit [575:0] injection_for(int key);
    bit [575:0] mask;
    int         first;
    int         second;
    mask = '0;
    if (injection_masks.size() != 0 && injection_masks.exists(key)) begin
      mask = injection_masks[key];
      injection_masks.delete(key);
    end
    if (injection_reads > 0) begin
      mask = mask ^ injection_reads_mask;
      injection_reads--;
    end
    if (random_double_threshold != 0) begin
      for (int beat = 0; beat < 8; beat++) begin
        injection_state = xorshift(injection_state);
        if (injection_state <= random_double_threshold) begin
          first = int'(xorshift(injection_state ^ 32'h5bd1_e995) % 72);
          mask[72 * beat + first] = ~mask[72 * beat + first];
          if (injection_state > random_single_threshold) begin
            second = (first + 1 + int'(xorshift(injection_state ^ 32'h27d4_eb2f) % 71)) % 72;
            mask[72 * beat + second] = ~mask[72 * beat + second];
          end
        end
      end
    end
    return mask;
  endfunction

  function automatic void count_injection(bit [575:0] burst, bit [575:0] mask);
    bit header;
    int flips [8];
    header = is_header(burst);
    for (int beat = 0; beat < 8; beat++) begin
      flips[beat] = $countones(mask[72 * beat +: 72]);
      if (flips[beat] == 1) begin
        injected_single++;
      end else if (flips[beat] == 2) begin
        injected_double++;
      end else if (flips[beat] > 2) begin
        injected_multiple++;
      end
    end
    if (header) begin
      for (int beat = 0; beat < 2; beat++) begin
        if (flips[beat] == 1) begin
          injected_header_single[beat]++;
        end else if (flips[beat] >= 2) begin
          injected_header_double[beat]++;
        end
      end
      if (flips[0] >= 2 && flips[1] >= 2) begin
        injected_header_both++;
      end
    end
  endfunction

  // command decode
  function automatic command_t decode(logic cs_n, logic ras_n, logic cas_n, logic we_n);
    if (cs_n === 1'b1) begin
      return DRAM_DESELECT;
    end
    if ($isunknown({cs_n, ras_n, cas_n, we_n})) begin
      return DRAM_UNKNOWN;
    end
    case ({ras_n, cas_n, we_n})
      3'b111: return DRAM_NOP;
      3'b011: return DRAM_ACTIVATE;
      3'b101: return DRAM_READ;
      3'b100: return DRAM_WRITE;
      3'b010: return DRAM_PRECHARGE;
      3'b001: return DRAM_REFRESH;
      3'b000: return DRAM_MODE;
      default: return DRAM_ILLEGAL;
    endcase
  endfunction

  function automatic string command_name(command_t command, logic [13:0] address);
    case (command)
      DRAM_NOP: return "NOP";
      DRAM_DESELECT: return "deselect";
      DRAM_ACTIVATE: return "ACTIVATE";
      DRAM_READ: return "READ";
      DRAM_WRITE: return "WRITE";
      DRAM_PRECHARGE: return address[10] ? "PRECHARGE ALL" : "PRECHARGE";
      DRAM_REFRESH: return "REFRESH";
      DRAM_MODE: return "mode register set";
      DRAM_ILLEGAL: return "illegal command";
      default: return "unknown command";
    endcase
  endfunction

  // state resets
  function automatic void clear_banks();
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = -1;
      bank_activate_clock[b] = NEVER;
      bank_ready_clock[b] = NEVER;
      bank_write_clock[b] = NEVER;
      bank_read_clock[b] = NEVER;
    end
    for (int i = 0; i < 4; i++) begin
      activate_clocks[i] = NEVER;
    end
    last_activate_clock = NEVER;
    last_read_clock = NEVER;
    last_write_clock = NEVER;
    last_column_clock = NEVER;
    last_refresh_clock = NEVER;
    last_mode_clock = NEVER;
    last_column_direction = 0;
  endfunction

  // CKE falling or a new dfi_init_start void the contents and restart initialization
  task automatic dram_reset();
    memory.delete();
    write_queue.delete();
    read_queue.delete();
    read_masks.delete();
    return_queue.delete();
    return_second = 1'b0;
    last_return_cycle = NEVER;
    write_history = '0;
    read_history = '0;
    write_now = 1'b0;
    read_now = 1'b0;
    clear_banks();
    state = STATE_OFF;
    complete_state = 1'b0;
    complete_countdown = 0;
    dfi_init_complete <= 1'b0;
    reset_count++;
  endtask

  // dfi_init_start handshake
  task automatic answer_init();
    bit start;
    start = dfi_init_start === 1'b1;
    if (start) begin
      armed = 1'b1;
      if (!init_start_state && complete_state) begin
        dram_reset();
      end
      if (!complete_state && complete_countdown == 0) begin
        complete_countdown = COMPLETE_CYCLES;
      end
    end
    init_start_state = start;
    if (complete_countdown > 0) begin
      complete_countdown--;
      if (complete_countdown == 0) begin
        complete_state = 1'b1;
        dfi_init_complete <= 1'b1;
        complete_clock = 2 * (now + 1);
        if (state == STATE_OFF) begin
          state = STATE_WAIT_CKE;
        end
      end
    end
  endtask

  // initialization sequence
  function automatic int init_wait(int step);
    case (step)
      0: return CKE_NOP_CLOCKS;
      1: return t_rp + 1;
      2, 3, 4, 5: return t_mrd;
      6: return t_rp + 1;
      7, 8: return t_rfc;
      9, 10: return t_mrd;
      default: return 0;
    endcase
  endfunction

  function automatic command_t init_command(int step);
    case (step)
      0, 5: return DRAM_PRECHARGE;
      6, 7: return DRAM_REFRESH;
      default: return DRAM_MODE;
    endcase
  endfunction

  function automatic logic [16:0] init_mode(int step);
    case (step)
      1: return {3'd2, 14'h0000};
      2: return {3'd3, 14'h0000};
      3: return {3'd1, EMR1_NORMAL};
      4: return {3'd0, MR_DLL_RESET};
      8: return {3'd0, MR_NORMAL};
      9: return {3'd1, EMR1_OCD_DEFAULT};
      default: return {3'd1, EMR1_NORMAL};
    endcase
  endfunction

  task automatic init_sequence(command_t command, int phase, logic [2:0] bank, logic [13:0] address, int clock);
    command_t   expected;
    logic [16:0] mode;
    bit          match;
    expected = init_command(init_step);
    mode = init_mode(init_step);
    match = command == expected;
    if (command == DRAM_PRECHARGE) begin
      match = match && address[10] == 1'b1;
    end else if (command == DRAM_MODE) begin
      match = match && {bank, address} == mode;
    end
    if (!match) begin
      if (expected == DRAM_MODE) begin
        violation("init sequence", $sformatf("step %0d: expected mode register set bank %0d value %h, got %s bank %0d address %h",
                  init_step + 1, mode[16:14], mode[13:0], command_name(command, address), bank, address));
      end else begin
        violation("init sequence", $sformatf("step %0d: expected %s, got %s bank %0d address %h",
                  init_step + 1, command_name(expected, 14'h0400), command_name(command, address), bank, address));
      end
    end
    if (phase != 0) begin
      violation("command phase", $sformatf("%s on phase 1 during initialization", command_name(command, address)));
    end
    if (clock - init_clock < init_wait(init_step)) begin
      violation("init timing", $sformatf("step %0d: %s %0d clocks after the previous step, %0d required",
                init_step + 1, command_name(command, address), clock - init_clock, init_wait(init_step)));
    end
    if (init_step == 9 && clock - dll_reset_clock < DLL_LOCK_CLOCKS) begin
      violation("init timing", $sformatf("OCD default %0d clocks after DLL reset, %0d required",
                clock - dll_reset_clock, DLL_LOCK_CLOCKS));
    end
    if (init_step == 4) begin
      dll_reset_clock = clock;
    end
    init_clock = clock;
    init_step++;
    if (init_step == INIT_STEPS) begin
      state = STATE_READY;
      last_mode_clock = clock;
      refresh_base = clock;
      refresh_credit = 0;
      init_count++;
      $display("pbc_dram_model: initialization done at cycle %0d", now);
    end
  endtask

  // bank commands
  task automatic close_bank(int bank, int clock);
    if (clock - bank_activate_clock[bank] < t_ras) begin
      violation("tRAS", $sformatf("PRECHARGE of bank %0d %0d clocks after ACTIVATE, %0d required",
                bank, clock - bank_activate_clock[bank], t_ras));
    end
    if (clock - bank_write_clock[bank] < WRITE_LATENCY + BURST_CLOCKS + t_wr) begin
      violation("tWR", $sformatf("PRECHARGE of bank %0d %0d clocks after WRITE, %0d required",
                bank, clock - bank_write_clock[bank], WRITE_LATENCY + BURST_CLOCKS + t_wr));
    end
    // DDR2 read to precharge for BL8 is BL/2 - 2 + max(tRTP, 2), the second prefetch being internal
    if (clock - bank_read_clock[bank] < BURST_CLOCKS - 2 + (t_rtp > 2 ? t_rtp : 2)) begin
      violation("tRTP", $sformatf("PRECHARGE of bank %0d %0d clocks after READ, %0d required",
                bank, clock - bank_read_clock[bank], BURST_CLOCKS - 2 + (t_rtp > 2 ? t_rtp : 2)));
    end
    bank_open[bank] = 1'b0;
  endtask

  task automatic activate(int phase, int bank, logic [13:0] address, int clock);
    if (phase != 0) begin
      violation("command phase", $sformatf("ACTIVATE of bank %0d on phase 1", bank));
    end
    if (bank_open[bank]) begin
      violation("bank state", $sformatf("ACTIVATE of bank %0d row %0d with row %0d open", bank, address, bank_row[bank]));
    end
    if (clock < bank_ready_clock[bank]) begin
      violation("tRP", $sformatf("ACTIVATE of bank %0d %0d clocks early after its precharge",
                bank, bank_ready_clock[bank] - clock));
    end
    if (clock - bank_activate_clock[bank] < t_rc) begin
      violation("tRC", $sformatf("ACTIVATE of bank %0d %0d clocks after the previous one, %0d required",
                bank, clock - bank_activate_clock[bank], t_rc));
    end
    if (clock - last_activate_clock < t_rrd) begin
      violation("tRRD", $sformatf("ACTIVATE of bank %0d %0d clocks after the previous ACTIVATE, %0d required",
                bank, clock - last_activate_clock, t_rrd));
    end
    if (clock - activate_clocks[activate_index] < t_faw) begin
      violation("tFAW", $sformatf("fifth ACTIVATE %0d clocks after the fourth last, %0d required",
                clock - activate_clocks[activate_index], t_faw));
    end
    activate_clocks[activate_index] = clock;
    activate_index = (activate_index + 1) % 4;
    last_activate_clock = clock;
    bank_open[bank] = 1'b1;
    bank_row[bank] = int'(address);
    bank_activate_clock[bank] = clock;
    count_activate++;
  endtask

  task automatic column(bit write, int phase, int bank, logic [13:0] address, int clock);
    access_t access;
    string   name;
    name = write ? "WRITE" : "READ";
    if (phase != (write ? 1 : 0)) begin
      violation("command phase", $sformatf("%s of bank %0d on phase %0d", name, bank, phase));
    end
    if (address[10]) begin
      violation("auto-precharge", $sformatf("%s of bank %0d with address bit 10 set", name, bank));
    end
    if (address[2:0] != 3'd0) begin
      violation("column alignment", $sformatf("%s of bank %0d at column %0d", name, bank, address[9:0]));
    end
    if (!bank_open[bank]) begin
      violation("closed bank", $sformatf("%s of bank %0d, which has no open row", name, bank));
    end else if (clock - bank_activate_clock[bank] < t_rcd) begin
      violation("tRCD", $sformatf("%s of bank %0d %0d clocks after ACTIVATE, %0d required",
                name, bank, clock - bank_activate_clock[bank], t_rcd));
    end
    if (clock - last_column_clock < COLUMN_CLOCKS) begin
      violation("column spacing", $sformatf("%s %0d clocks after the previous column command, %0d required",
                name, clock - last_column_clock, COLUMN_CLOCKS));
    end
    if (write && clock - last_read_clock < READ_TO_WRITE_CLOCKS) begin
      violation("read to write", $sformatf("WRITE %0d clocks after READ, %0d required",
                clock - last_read_clock, READ_TO_WRITE_CLOCKS));
    end
    if (!write && clock - last_write_clock < WRITE_LATENCY + BURST_CLOCKS + t_wtr) begin
      violation("tWTR", $sformatf("READ %0d clocks after WRITE, %0d required",
                clock - last_write_clock, WRITE_LATENCY + BURST_CLOCKS + t_wtr));
    end

    // statistics
    if (write && last_column_direction == 1) begin
      turnaround_read_to_write++;
    end
    if (!write && last_column_direction == 2) begin
      turnaround_write_to_read++;
    end
    last_column_direction = write ? 2 : 1;
    last_column_clock = clock;

    // queue the burst
    access.valid = bank_open[bank];
    access.bank = bank;
    access.row = bank_row[bank];
    access.column = int'(address[9:0]);
    access.command_cycle = now;
    if (write) begin
      count_write++;
      last_write_clock = clock;
      bank_write_clock[bank] = clock;
      if (!write_now) begin
        write_queue.push_back(access);
      end
      write_now = 1'b1;
    end else begin
      count_read++;
      last_read_clock = clock;
      bank_read_clock[bank] = clock;
      if (access.valid) begin
        last_read_cycles[access_key(access)] = now;
      end
      if (!read_now) begin
        read_queue.push_back(access);
      end
      read_now = 1'b1;
    end
  endtask

  task automatic precharge(int phase, int bank, bit all, int clock);
    if (phase != 0) begin
      violation("command phase", $sformatf("%s on phase 1", all ? "PRECHARGE ALL" : "PRECHARGE"));
    end
    if (all) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_open[b]) begin
          close_bank(b, clock);
        end
        bank_ready_clock[b] = clock + t_rp + 1;
      end
      count_precharge_all++;
    end else begin
      if (bank_open[bank]) begin
        close_bank(bank, clock);
        bank_ready_clock[bank] = clock + t_rp;
      end
      count_precharge++;
    end
  endtask

  function automatic int unready_bank(int clock);
    for (int b = 0; b < 8; b++) begin
      if (bank_open[b] || clock < bank_ready_clock[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  task automatic refresh(int phase, int clock);
    int bank;
    int due;
    if (phase != 0) begin
      violation("command phase", "REFRESH on phase 1");
    end
    bank = unready_bank(clock);
    if (bank >= 0) begin
      violation("precharged before refresh", $sformatf("REFRESH with bank %0d %s", bank,
                bank_open[bank] ? "open" : "within its precharge time"));
    end
    last_refresh_clock = clock;
    count_refresh++;
    due = (clock - refresh_base) / t_refi;
    refresh_credit++;
    if (refresh_credit > due + POSTPONED_REFRESHES + 1) begin
      violation("refresh rate", $sformatf("more than %0d refreshes pulled in at T_REFI %0d", POSTPONED_REFRESHES, t_refi));
      refresh_credit = due + POSTPONED_REFRESHES;
    end
  endtask

  task automatic mode(int phase, int bank, logic [13:0] address, int clock);
    int  open;
    bit  legal;
    if (phase != 0) begin
      violation("command phase", "mode register set on phase 1");
    end
    open = unready_bank(clock);
    if (open >= 0) begin
      violation("precharged before mode", $sformatf("mode register set with bank %0d %s", open,
                bank_open[open] ? "open" : "within its precharge time"));
    end
    case (bank)
      0: legal = address == MR_NORMAL || address == MR_DLL_RESET;
      1: legal = address == EMR1_NORMAL || address == EMR1_OCD_DEFAULT;
      2, 3: legal = address == 14'h0000;
      default: legal = 1'b0;
    endcase
    if (!legal) begin
      violation("mode value", $sformatf("mode register set of bank %0d with %h", bank, address));
    end
    last_mode_clock = clock;
    count_mode++;
  endtask

  task automatic operate(command_t command, int phase, int bank, logic [13:0] address, int clock);
    if (clock - last_refresh_clock < t_rfc) begin
      violation("tRFC", $sformatf("%s %0d clocks after REFRESH, %0d required",
                command_name(command, address), clock - last_refresh_clock, t_rfc));
    end
    if (clock - last_mode_clock < t_mrd) begin
      violation("tMRD", $sformatf("%s %0d clocks after mode register set, %0d required",
                command_name(command, address), clock - last_mode_clock, t_mrd));
    end
    case (command)
      DRAM_ACTIVATE: activate(phase, bank, address, clock);
      DRAM_READ: column(1'b0, phase, bank, address, clock);
      DRAM_WRITE: column(1'b1, phase, bank, address, clock);
      DRAM_PRECHARGE: precharge(phase, bank, address[10], clock);
      DRAM_REFRESH: refresh(phase, clock);
      DRAM_MODE: mode(phase, bank, address, clock);
      default: ;
    endcase
  endtask

  // one DRAM clock
  task automatic process_phase(int phase, logic cke, logic cs_n, logic ras_n, logic cas_n, logic we_n,
                               logic [2:0] bank, logic [13:0] address);
    int       clock;
    bit       cke_high;
    command_t command;
    clock = 2 * now + phase;

    // Before the first dfi_init_start the device is not yet powered and nothing is checked.
    if (!armed) begin
      cke_state = cke === 1'b1;
      return;
    end

    // clock enable
    if ($isunknown(cke)) begin
      violation("CKE unknown", $sformatf("dfi_cke_p%0d is unknown", phase));
      cke_high = 1'b0;
    end else begin
      cke_high = cke;
    end
    if (!cke_high && cke_state) begin
      cke_state = 1'b0;
      dram_reset();
    end
    if (cke_high && !cke_state) begin
      cke_state = 1'b1;
      if (state != STATE_WAIT_CKE) begin
        violation("init sequence", "CKE high before dfi_init_complete");
      end else if (clock - complete_clock < t_init) begin
        violation("init timing", $sformatf("CKE high %0d clocks after dfi_init_complete, %0d required",
                  clock - complete_clock, t_init));
      end
      state = STATE_INIT;
      init_step = 0;
      init_clock = clock;
    end

    // command
    command = decode(cs_n, ras_n, cas_n, we_n);
    if (!cke_high) begin
      if (command != DRAM_NOP && command != DRAM_DESELECT) begin
        violation("CKE low command", $sformatf("%s on phase %0d with CKE low", command_name(command, address), phase));
      end
      return;
    end
    case (command)
      DRAM_NOP: return;
      DRAM_DESELECT: begin
        violation("NOP encoding", $sformatf("deselect on phase %0d with CKE high", phase));
        return;
      end
      DRAM_ILLEGAL, DRAM_UNKNOWN: begin
        violation("NOP encoding", $sformatf("%s on phase %0d: cs_n %b ras_n %b cas_n %b we_n %b",
                  command_name(command, address), phase, cs_n, ras_n, cas_n, we_n));
        return;
      end
      default: ;
    endcase
    if ($isunknown({bank, address})) begin
      violation("unknown address", $sformatf("%s on phase %0d with bank %b address %b",
                command_name(command, address), phase, bank, address));
    end
    if (state == STATE_INIT) begin
      init_sequence(command, phase, bank, address, clock);
    end else if (state == STATE_READY) begin
      operate(command, phase, int'(bank), address, clock);
    end else begin
      violation("init sequence", $sformatf("%s before initialization", command_name(command, address)));
    end
  endtask

  // data enables and termination
  task automatic check_enables();
    int write_delay;
    int read_delay;
    bit write_expected;
    bit odt_expected;
    bit read_expected;
    write_delay = (tphy_wrlat + 1) / 2;
    read_delay = trddata_en / 2;
    write_expected = write_history[write_delay] | write_history[write_delay + 1];
    odt_expected = 1'b0;
    for (int i = 0; i <= 3; i++) begin
      odt_expected = odt_expected | write_history[i];
    end
    read_expected = read_history[read_delay] | read_history[read_delay + 1];
    if (dfi_wrdata_en_p0 !== write_expected || dfi_wrdata_en_p1 !== write_expected) begin
      violation("wrdata_en", $sformatf("dfi_wrdata_en_p0/p1 %b%b, expected %0d", dfi_wrdata_en_p0, dfi_wrdata_en_p1, write_expected));
    end
    if (dfi_odt_p0 !== odt_expected || dfi_odt_p1 !== odt_expected) begin
      violation("ODT", $sformatf("dfi_odt_p0/p1 %b%b, expected %0d", dfi_odt_p0, dfi_odt_p1, odt_expected));
    end
    if (dfi_rddata_en_p0 !== read_expected || dfi_rddata_en_p1 !== read_expected) begin
      violation("rddata_en", $sformatf("dfi_rddata_en_p0/p1 %b%b, expected %0d", dfi_rddata_en_p0, dfi_rddata_en_p1, read_expected));
    end
  endtask

  // write data
  task automatic check_write_half(bit [287:0] half, int first_beat, access_t access);
    bit [71:0] beat;
    for (int i = 0; i < 4; i++) begin
      beat = half[72 * i +: 72];
      if (check_bits(beat[63:0]) != beat[71:64]) begin
        violation("write ECC", $sformatf("WRITE of bank %0d row %0d column %0d in cycle %0d: beat %0d check bits %h, expected %h",
                  access.bank, access.row, access.column, access.command_cycle, first_beat + i, beat[71:64], check_bits(beat[63:0])));
      end
    end
  endtask

  task automatic capture_write_data();
    int         write_delay;
    bit [287:0] half;
    bit         unknown;
    access_t    access;
    write_delay = (tphy_wrlat + 1) / 2;
    unknown = $isunknown({dfi_wrdata_p1, dfi_wrdata_p0});
    if ((write_history[write_delay] || write_history[write_delay + 1]) && unknown) begin
      // bytes past a packet's end are undefined, so unknown data is only counted
      warning_count++;
    end
    half = {dfi_wrdata_p1, dfi_wrdata_p0};
    if (write_history[write_delay + 1] && write_queue.size() != 0) begin
      access = write_queue.pop_front();
      if (!unknown) begin
        check_write_half(half, 4, access);
      end
      if (access.valid) begin
        memory[access_key(access)] = {half, write_first_half};
      end
    end
    if (write_history[write_delay] && write_queue.size() != 0) begin
      write_first_half = half;
      if (!unknown) begin
        check_write_half(half, 0, write_queue[0]);
      end
    end
  endtask

  // read data
  function automatic bit [575:0] unwritten_pattern(access_t access);
    bit [575:0] burst;
    bit [63:0]  data;
    for (int i = 0; i < 8; i++) begin
      data = {16'hdead, 5'd0, 3'(access.bank), 14'(access.row), 10'(access.column), 13'd0, 3'(i)};
      burst[72 * i +: 72] = encode_beat(data);
    end
    return burst;
  endfunction

  task automatic fetch_read();
    access_t    access;
    return_t    entry;
    bit [575:0] burst;
    bit [575:0] mask;
    int         key;
    int         start;
    access = read_queue.pop_front();
    key = access_key(access);
    if (!access.valid) begin
      burst = unwritten_pattern(access);
    end else if (memory.exists(key)) begin
      burst = memory[key];
    end else begin
      burst = unwritten_pattern(access);
      unwritten_reads++;
      if (allow_unwritten) begin
        warning_count++;
      end else begin
        violation("unwritten read", $sformatf("READ of bank %0d row %0d column %0d in cycle %0d, never written",
                  access.bank, access.row, access.column, access.command_cycle));
      end
    end
    mask = read_masks.pop_front();
    if (mask != '0) begin
      count_injection(burst, mask);
    end
    start = now + random_range(read_latency_min, read_latency_max);
    if (start <= last_return_cycle) begin
      start = last_return_cycle + 1;
    end
    entry.burst = burst ^ mask;
    entry.first_cycle = start;
    entry.second_cycle = start + 1 + random_range(0, read_word_gap_max);
    last_return_cycle = entry.second_cycle;
    return_queue.push_back(entry);
  endtask

  // Outputs set at this edge are seen by the controller at the next one, in cycle now + 1.
  task automatic drive_read_data();
    int target;
    target = now + 1;
    dfi_rddata_valid_w0 <= 1'b0;
    dfi_rddata_valid_w1 <= 1'b0;
    read_valid_driven = 1'b0;
    if (return_queue.size() == 0) begin
      return;
    end
    if (!return_second && return_queue[0].first_cycle <= target) begin
      dfi_rddata_w0 <= return_queue[0].burst[143:0];
      dfi_rddata_w1 <= return_queue[0].burst[287:144];
      dfi_rddata_valid_w0 <= 1'b1;
      dfi_rddata_valid_w1 <= 1'b1;
      read_valid_driven = 1'b1;
      return_second = 1'b1;
    end else if (return_second && return_queue[0].second_cycle <= target) begin
      dfi_rddata_w0 <= return_queue[0].burst[431:288];
      dfi_rddata_w1 <= return_queue[0].burst[575:432];
      dfi_rddata_valid_w0 <= 1'b1;
      dfi_rddata_valid_w1 <= 1'b1;
      read_valid_driven = 1'b1;
      return_second = 1'b0;
      void'(return_queue.pop_front());
    end
  endtask

  // refresh deadline
  task automatic check_refresh_rate();
    int clock;
    clock = 2 * now + 1;
    if (clock > refresh_base + (refresh_credit + POSTPONED_REFRESHES + 1) * t_refi) begin
      violation("refresh rate", $sformatf("more than %0d refreshes postponed at T_REFI %0d", POSTPONED_REFRESHES, t_refi));
      refresh_base = clock;
      refresh_credit = 0;
    end
  endtask

  // per cycle
  task automatic tick();
    int write_delay;
    write_delay = (tphy_wrlat + 1) / 2;
    now = cycle;
    write_now = 1'b0;
    read_now = 1'b0;
    answer_init();
    process_phase(0, dfi_cke_p0, dfi_cs_n_p0, dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0, dfi_bank_p0, dfi_address_p0);
    process_phase(1, dfi_cke_p1, dfi_cs_n_p1, dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1, dfi_bank_p1, dfi_address_p1);
    write_history = {write_history[62:0], write_now};
    read_history = {read_history[62:0], read_now};
    if (armed) begin
      check_enables();
    end
    if (state == STATE_READY) begin
      check_refresh_rate();
    end
    if (read_now || write_history[write_delay] || write_history[write_delay + 1] ||
        read_history[trddata_en / 2] || return_queue.size() != 0 || read_valid_driven) begin
      -> data_event;
    end
    cycle <= cycle + 1;
  endtask

  // Wide data work runs only in cycles that carry data, after the command decode of the same edge.
  task automatic data_work();
    if (read_now) begin
      read_masks.push_back(injection_for(access_key(read_queue[read_queue.size() - 1])));
    end
    capture_write_data();
    if (read_history[trddata_en / 2] && read_queue.size() != 0) begin
      fetch_read();
    end
    drive_read_data();
  endtask

  always @(posedge core_clk) begin
    tick();
  end

  always @(data_event) begin
    data_work();
  end

  // summary
  task automatic report();
    $display("pbc_dram_model: %0d ACTIVATE, %0d READ, %0d WRITE, %0d PRECHARGE, %0d PRECHARGE ALL, %0d REFRESH, %0d mode after %0d initializations",
             count_activate, count_read, count_write, count_precharge, count_precharge_all, count_refresh, count_mode, init_count);
    $display("pbc_dram_model: %0d write-to-read and %0d read-to-write turnarounds, %0d reads of unwritten cells",
             turnaround_write_to_read, turnaround_read_to_write, unwritten_reads);
    $display("pbc_dram_model: injected %0d single, %0d double and %0d multiple-bit beat errors, %0d headers with both halves uncorrectable",
             injected_single, injected_double, injected_multiple, injected_header_both);
    $display("pbc_dram_model: %0d violations, %0d warnings", error_count, warning_count);
  endtask

endmodule
