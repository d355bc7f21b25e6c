// Batch scheduler unit testbench
`timescale 1ns / 1ps

module pbc_scheduler_tb;

  parameter int WINDOW_DEPTH = 16;

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_NOP = 3'b111;
  localparam logic [2:0] COMMAND_ACTIVATE = 3'b011;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;
  localparam logic [2:0] COMMAND_MODE = 3'b000;

  // write latency and burst length in DRAM clocks
  localparam int WRITE_LATENCY = 3;
  localparam int BURST_CLOCKS = 4;
  localparam int NEVER = -1000000;

  // clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #4 clock = ~clock;

  // DUT ports
  logic        enable = 1'b0;
  logic        init_done;
  logic [5:0]  t_rcd;
  logic [5:0]  t_rp;
  logic [5:0]  t_ras;
  logic [5:0]  t_rc;
  logic [5:0]  t_rrd;
  logic [5:0]  t_faw;
  logic [5:0]  t_wr;
  logic [5:0]  t_wtr;
  logic [5:0]  t_rtp;
  logic [7:0]  t_rfc;
  logic [11:0] t_refi;
  logic [5:0]  t_mrd;
  logic [15:0] t_init;
  logic [3:0]  tphy_wrlat;
  logic        write_push_valid = 1'b0;
  logic [2:0]  write_push_bank = '0;
  logic [31:0] write_push_descriptor = '0;
  logic        read_push_valid = 1'b0;
  logic [2:0]  read_push_bank = '0;
  logic [31:0] read_push_descriptor = '0;
  logic [7:0]  write_space;
  logic [7:0]  read_space;
  logic        issue_valid;
  logic        issue_write;
  logic [7:0]  issue_slot;
  logic        issue_header;
  logic [13:0] dfi_address_p0;
  logic [13:0] dfi_address_p1;
  logic [2:0]  dfi_bank_p0;
  logic [2:0]  dfi_bank_p1;
  logic        dfi_cs_n_p0;
  logic        dfi_cs_n_p1;
  logic        dfi_ras_n_p0;
  logic        dfi_ras_n_p1;
  logic        dfi_cas_n_p0;
  logic        dfi_cas_n_p1;
  logic        dfi_we_n_p0;
  logic        dfi_we_n_p1;
  logic        dfi_cke_p0;
  logic        dfi_cke_p1;
  logic        dfi_odt_p0;
  logic        dfi_odt_p1;
  logic        dfi_init_start;
  logic        dfi_init_complete = 1'b0;

  pbc_scheduler #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) dut (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .enable(enable),
    .init_done(init_done),
    .t_rcd(t_rcd),
    .t_rp(t_rp),
    .t_ras(t_ras),
    .t_rc(t_rc),
    .t_rrd(t_rrd),
    .t_faw(t_faw),
    .t_wr(t_wr),
    .t_wtr(t_wtr),
    .t_rtp(t_rtp),
    .t_rfc(t_rfc),
    .t_refi(t_refi),
    .t_mrd(t_mrd),
    .t_init(t_init),
    .write_push_valid(write_push_valid),
    .write_push_bank(write_push_bank),
    .write_push_descriptor(write_push_descriptor),
    .read_push_valid(read_push_valid),
    .read_push_bank(read_push_bank),
    .read_push_descriptor(read_push_descriptor),
    .write_space(write_space),
    .read_space(read_space),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_slot(issue_slot),
    .issue_header(issue_header),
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
    .dfi_init_complete(dfi_init_complete)
  );

  // timing parameters in DRAM clocks
  int tRCD = 4;
  int tRP = 4;
  int tRAS = 10;
  int tRC = 14;
  int tRRD = 2;
  int tFAW = 10;
  int tWR = 4;
  int tWTR = 2;
  int tRTP = 2;
  int tRFC = 32;
  int tREFI = 1950;
  int tMRD = 2;
  int tINIT = 300;
  int WRLAT = 3;

  // run lengths in cycles
  int warm_cycles = 3000;
  int rate_cycles = 40000;
  int saturate_cycles = 20000;
  int seed = 1;

  // checker state
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // descriptors pushed and not yet seen on the DFI
  typedef struct {
    int row;
    int column;
    int slot;
    int header;
    int pushed;
    bit probe;
    int id;
    int window_since;
  } pending_t;

  pending_t write_pending [8][$];
  pending_t read_pending [8][$];
  int pending_writes = 0;
  int pending_reads = 0;

  // column command cycle of each descriptor by id
  int next_id = 0;
  int issued_at [int];

  // wait in the window, counted from the cycle in which a descriptor became one of
  // the WINDOW_DEPTH oldest of its bank and direction; refill takes a few cycles more
  int window_wait_max = 0;
  longint window_wait_sum = 0;
  int window_wait_count = 0;

  // a pushed descriptor joins the pending list of its bank
  function automatic int enqueue(input bit write, input int bank, input pending_t entry);
    entry.id = next_id;
    next_id++;
    if (write) begin
      entry.window_since = (write_pending[bank].size() < WINDOW_DEPTH) ? entry.pushed : NEVER;
      write_pending[bank].push_back(entry);
      pending_writes++;
    end else begin
      entry.window_since = (read_pending[bank].size() < WINDOW_DEPTH) ? entry.pushed : NEVER;
      read_pending[bank].push_back(entry);
      pending_reads++;
    end
    return entry.id;
  endfunction

  // an issued descriptor leaves its pending list, and the next one enters the window
  task automatic retire(input bit write, input int bank, input int found);
    int waited;
    if (write) begin
      waited = cycle - write_pending[bank][found].window_since;
      issued_at[write_pending[bank][found].id] = cycle;
      write_pending[bank].delete(found);
      pending_writes--;
      if (write_pending[bank].size() >= WINDOW_DEPTH && write_pending[bank][WINDOW_DEPTH - 1].window_since == NEVER) begin
        write_pending[bank][WINDOW_DEPTH - 1].window_since = cycle;
      end
    end else begin
      waited = cycle - read_pending[bank][found].window_since;
      issued_at[read_pending[bank][found].id] = cycle;
      read_pending[bank].delete(found);
      pending_reads--;
      if (read_pending[bank].size() >= WINDOW_DEPTH && read_pending[bank][WINDOW_DEPTH - 1].window_since == NEVER) begin
        read_pending[bank][WINDOW_DEPTH - 1].window_since = cycle;
      end
    end
    if (waited > window_wait_max) begin
      window_wait_max = waited;
    end
    window_wait_sum += longint'(waited);
    window_wait_count++;
  endtask

  // DRAM state seen on the DFI
  bit open [8];
  int open_row [8];
  int last_activate [8];
  int last_precharge [8];
  bit last_was_all [8];
  int last_read [8];
  int last_write [8];
  int activate_history [$];
  int last_refresh = NEVER;
  int activate_log [$];
  int precharge_count [8];
  int trace_bank = -1;
  string trace_log [$];
  int last_mode = NEVER;
  int last_column = NEVER;
  int last_read_any = NEVER;
  int last_write_any = NEVER;
  int odt_until = -1;

  // initialization tracking
  int cke_rise = NEVER;
  int complete_clock = NEVER;
  int init_index = 0;
  int init_end_clock = NEVER;
  int dll_reset_clock = NEVER;
  int init_last = NEVER;
  logic [2:0] init_last_code = COMMAND_NOP;
  bit cke_seen = 1'b0;

  // statistics
  int refresh_count = 0;
  int refresh_first = NEVER;
  int refresh_previous = NEVER;
  int refresh_gap_max = 0;
  int reads_seen = 0;
  int writes_seen = 0;
  int activates_seen = 0;
  int precharges_seen = 0;
  int read_latency_max = 0;
  int write_latency_max = 0;
  int probe_count = 0;
  int probe_wrong = 0;
  int probe_skipped = 0;

  // issue events by cycle
  bit issue_seen [4];
  bit issue_seen_write [4];
  int issue_seen_slot [4];
  int issue_seen_header [4];

  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      open[bank] = 1'b0;
      open_row[bank] = 0;
      last_activate[bank] = NEVER;
      last_precharge[bank] = NEVER;
      last_was_all[bank] = 1'b0;
      last_read[bank] = NEVER;
      last_write[bank] = NEVER;
      precharge_count[bank] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      issue_seen[index] = 1'b0;
    end
  end

  // expected initialization commands
  logic [2:0]  init_code_expected [11] = '{COMMAND_PRECHARGE, COMMAND_MODE, COMMAND_MODE, COMMAND_MODE,
                                            COMMAND_MODE, COMMAND_PRECHARGE, COMMAND_REFRESH, COMMAND_REFRESH,
                                            COMMAND_MODE, COMMAND_MODE, COMMAND_MODE};
  logic [2:0]  init_bank_expected [11] = '{3'd0, 3'd2, 3'd3, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1};
  logic [13:0] init_address_expected [11] = '{14'h0400, 14'h0000, 14'h0000, 14'h0004, 14'h0743, 14'h0400,
                                               14'h0000, 14'h0000, 14'h0643, 14'h0384, 14'h0004};

  // spacing after the previous initialization command
  function automatic int init_spacing(input logic [2:0] code);
    if (code == COMMAND_PRECHARGE) begin
      return tRP + 1;
    end else if (code == COMMAND_REFRESH) begin
      return tRFC;
    end else begin
      return tMRD;
    end
  endfunction

  // precharge rules of one bank
  task automatic check_precharge(input int bank, input int clock_now);
    if (clock_now - last_activate[bank] < tRAS) begin
      fail($sformatf("tRAS: PRECHARGE bank %0d %0d clocks after ACTIVATE", bank, clock_now - last_activate[bank]));
    end
    if (clock_now - last_read[bank] < BURST_CLOCKS - 2 + ((tRTP > 2) ? tRTP : 2)) begin
      fail($sformatf("tRTP: PRECHARGE bank %0d %0d clocks after READ", bank, clock_now - last_read[bank]));
    end
    if (clock_now - (last_write[bank] + WRITE_LATENCY + BURST_CLOCKS) < tWR) begin
      fail($sformatf("tWR: PRECHARGE bank %0d %0d clocks after WRITE", bank, clock_now - last_write[bank]));
    end
  endtask

  // activate or refresh after precharge
  task automatic check_closed_for(input int bank, input int clock_now, input string what);
    int needed;
    needed = last_was_all[bank] ? tRP + 1 : tRP;
    if (open[bank]) begin
      fail($sformatf("%s with bank %0d open", what, bank));
    end
    if (clock_now - last_precharge[bank] < needed) begin
      fail($sformatf("tRP: %s bank %0d %0d clocks after PRECHARGE", what, bank, clock_now - last_precharge[bank]));
    end
    if (clock_now - last_activate[bank] < tRC) begin
      fail($sformatf("tRC: %s bank %0d %0d clocks after ACTIVATE", what, bank, clock_now - last_activate[bank]));
    end
    if (clock_now - last_refresh < tRFC) begin
      fail($sformatf("tRFC: %s %0d clocks after REFRESH", what, clock_now - last_refresh));
    end
  endtask

  // match a column command with a pushed descriptor
  task automatic match_column(input bit write, input int bank, input int column, input int slot, input int header);
    int found;
    int latency;
    found = -1;
    if (write) begin
      for (int index = 0; index < write_pending[bank].size(); index++) begin
        if (write_pending[bank][index].row == open_row[bank] && write_pending[bank][index].column == column
            && write_pending[bank][index].slot == slot) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("WRITE bank %0d row %0d column %0d slot %0d matches no descriptor", bank, open_row[bank], column, slot));
      end else begin
        latency = cycle - write_pending[bank][found].pushed;
        if (latency > write_latency_max) begin
          write_latency_max = latency;
        end
        retire(1'b1, bank, found);
      end
    end else begin
      for (int index = 0; index < read_pending[bank].size(); index++) begin
        if (read_pending[bank][index].row == open_row[bank] && read_pending[bank][index].column == column
            && read_pending[bank][index].slot == slot && read_pending[bank][index].header == header) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("READ bank %0d row %0d column %0d slot %0d matches no descriptor", bank, open_row[bank], column, slot));
      end else begin
        latency = cycle - read_pending[bank][found].pushed;
        if (read_pending[bank][found].probe && last_refresh >= 2 * read_pending[bank][found].pushed) begin
          probe_skipped++;
        end else if (read_pending[bank][found].probe) begin
          probe_count++;
          if (latency != 6) begin
            probe_wrong++;
            fail($sformatf("read path: READ %0d cycles after the push, expected 6", latency));
          end
        end
        if (latency > read_latency_max) begin
          read_latency_max = latency;
        end
        retire(1'b0, bank, found);
      end
    end
  endtask

  // command names for the trace
  function automatic string command_name(input logic [2:0] code, input logic [13:0] address);
    case (code)
      COMMAND_ACTIVATE: return $sformatf("ACT row %0d", address);
      COMMAND_PRECHARGE: return address[10] ? "PRE all" : "PRE";
      COMMAND_READ: return $sformatf("RD col %0d", address[9:3]);
      COMMAND_WRITE: return $sformatf("WR col %0d", address[9:3]);
      COMMAND_REFRESH: return "REF";
      default: return "MODE";
    endcase
  endfunction

  // one DFI phase
  task automatic check_phase(input int phase, input logic cs_n, input logic [2:0] code, input logic [2:0] bank,
                             input logic [13:0] address, input logic cke, output bit command);
    int clock_now;
    int bank_index;
    clock_now = 2 * cycle + phase;
    bank_index = int'(bank);
    command = 1'b0;

    // CKE and deselect
    if (cke) begin
      if (!cke_seen) begin
        cke_seen = 1'b1;
        cke_rise = clock_now;
        if (complete_clock == NEVER) begin
          fail("CKE rose before dfi_init_complete");
        end else if (clock_now - complete_clock < tINIT) begin
          fail($sformatf("CKE rose %0d clocks after dfi_init_complete, T_INIT is %0d", clock_now - complete_clock, tINIT));
        end
      end
    end else begin
      if (cke_seen) begin
        fail("CKE fell after initialization");
      end
      if (!cs_n) begin
        fail("command or NOP while CKE is low");
      end
    end
    if (cs_n || code == COMMAND_NOP) begin
      return;
    end
    command = 1'b1;

    // trace of one bank for the directed tests
    if (trace_bank >= 0 && (bank_index == trace_bank || code == COMMAND_REFRESH || (code == COMMAND_PRECHARGE && address[10]))) begin
      trace_log.push_back($sformatf("%0d:%s", cycle, command_name(code, address)));
    end

    // phase of each command
    if (code == COMMAND_WRITE && phase != 1) begin
      fail("WRITE on phase 0");
    end
    if (code != COMMAND_WRITE && phase != 0) begin
      fail("command other than WRITE on phase 1");
    end

    // mode register spacing applies to every command
    if (clock_now - last_mode < tMRD) begin
      fail($sformatf("tMRD: command %0d clocks after MODE", clock_now - last_mode));
    end

    // initialization sequence
    if (!init_done) begin
      if (init_index >= 11) begin
        fail("extra command during initialization");
      end else begin
        if (code != init_code_expected[init_index] || bank != init_bank_expected[init_index]
            || address != init_address_expected[init_index]) begin
          fail($sformatf("initialization step %0d: code %b bank %0d address %h", init_index, code, bank, address));
        end
        if (init_index == 0) begin
          if (clock_now - cke_rise < 100) begin
            fail($sformatf("first PRECHARGE ALL %0d clocks after CKE", clock_now - cke_rise));
          end
        end else if (clock_now - init_last < init_spacing(init_last_code)) begin
          fail($sformatf("initialization step %0d only %0d clocks after the previous one", init_index, clock_now - init_last));
        end
        if (init_index == 4) begin
          dll_reset_clock = clock_now;
        end
        if (init_index == 9 && clock_now - dll_reset_clock < 200) begin
          fail($sformatf("OCD default %0d clocks after DLL reset", clock_now - dll_reset_clock));
        end
        init_last = clock_now;
        init_last_code = code;
        init_index++;
      end
    end

    // DDR2 rules
    case (code)
      COMMAND_ACTIVATE: begin
        activates_seen++;
        if (!init_done) begin
          fail("ACTIVATE during initialization");
        end
        check_closed_for(bank_index, clock_now, "ACTIVATE");
        if (clock_now - activate_history[$] < tRRD) begin
          fail($sformatf("tRRD: ACTIVATE %0d clocks after ACTIVATE", clock_now - activate_history[$]));
        end
        if (clock_now - activate_history[0] < tFAW) begin
          fail($sformatf("tFAW: fifth ACTIVATE %0d clocks after the first", clock_now - activate_history[0]));
        end
        void'(activate_history.pop_front());
        activate_history.push_back(clock_now);
        activate_log.push_back(clock_now);
        open[bank_index] = 1'b1;
        open_row[bank_index] = int'(address);
        last_activate[bank_index] = clock_now;
      end
      COMMAND_PRECHARGE: begin
        if (address[10]) begin
          for (int index = 0; index < 8; index++) begin
            if (open[index]) begin
              check_precharge(index, clock_now);
            end
            open[index] = 1'b0;
            last_precharge[index] = clock_now;
            last_was_all[index] = 1'b1;
          end
        end else begin
          precharges_seen++;
          precharge_count[bank_index]++;
          if (!open[bank_index]) begin
            fail($sformatf("PRECHARGE of idle bank %0d", bank_index));
          end
          check_precharge(bank_index, clock_now);
          open[bank_index] = 1'b0;
          last_precharge[bank_index] = clock_now;
          last_was_all[bank_index] = 1'b0;
        end
      end
      COMMAND_READ, COMMAND_WRITE: begin
        if (!init_done) begin
          fail("column command during initialization");
        end
        if (!open[bank_index]) begin
          fail($sformatf("column command to idle bank %0d", bank_index));
        end
        if (clock_now - last_activate[bank_index] < tRCD) begin
          fail($sformatf("tRCD: column command bank %0d %0d clocks after ACTIVATE", bank_index, clock_now - last_activate[bank_index]));
        end
        if (clock_now - last_column < 4) begin
          fail($sformatf("column commands %0d clocks apart", clock_now - last_column));
        end
        if (address[10] || address[2:0] != 3'd0 || address[13:11] != 3'd0) begin
          fail($sformatf("column address %h", address));
        end
        if (code == COMMAND_READ) begin
          if (clock_now - (last_write_any + WRITE_LATENCY + BURST_CLOCKS) < tWTR) begin
            fail($sformatf("tWTR: READ %0d clocks after WRITE", clock_now - last_write_any));
          end
          last_read[bank_index] = clock_now;
          last_read_any = clock_now;
          reads_seen++;
        end else begin
          if (clock_now - last_read_any < 6) begin
            fail($sformatf("READ to WRITE %0d clocks", clock_now - last_read_any));
          end
          last_write[bank_index] = clock_now;
          last_write_any = clock_now;
          writes_seen++;
          odt_until = cycle + 3;
        end
        last_column = clock_now;

        // pair with the issue two cycles earlier
        if (!issue_seen[(cycle - 2) & 3]) begin
          fail("column command without issue_valid two cycles earlier");
        end else begin
          if (issue_seen_write[(cycle - 2) & 3] != (code == COMMAND_WRITE)) begin
            fail("issue_write does not match the column command");
          end
          match_column(code == COMMAND_WRITE, bank_index, int'(address[9:3]), issue_seen_slot[(cycle - 2) & 3],
                       issue_seen_header[(cycle - 2) & 3]);
        end
        issue_seen[(cycle - 2) & 3] = 1'b0;
      end
      COMMAND_REFRESH: begin
        for (int index = 0; index < 8; index++) begin
          check_closed_for(index, clock_now, "REFRESH");
        end
        last_refresh = clock_now;
        if (init_done) begin
          refresh_count++;
          if (refresh_previous != NEVER && clock_now - refresh_previous > refresh_gap_max) begin
            refresh_gap_max = clock_now - refresh_previous;
          end
          if (refresh_first == NEVER) begin
            refresh_first = clock_now;
          end
          refresh_previous = clock_now;
        end
      end
      COMMAND_MODE: begin
        for (int index = 0; index < 8; index++) begin
          if (open[index]) begin
            fail("MODE with a bank open");
          end
          if (clock_now - last_precharge[index] < tRP + 1) begin
            fail("tRP: MODE too soon after PRECHARGE ALL");
          end
        end
        if (clock_now - last_refresh < tRFC) begin
          fail("tRFC: MODE too soon after REFRESH");
        end
        last_mode = clock_now;
      end
      default: begin
        fail($sformatf("unknown command %b", code));
      end
    endcase
  endtask

  // checks on every cycle
  task automatic check_cycle();
    bit command0;
    bit command1;
    bit odt_expected;

    // issue events wait two cycles for their column command
    if (issue_valid) begin
      issue_seen[cycle & 3] = 1'b1;
      issue_seen_write[cycle & 3] = issue_write;
      issue_seen_slot[cycle & 3] = int'(issue_slot);
      issue_seen_header[cycle & 3] = int'(issue_header);
    end else begin
      issue_seen[cycle & 3] = 1'b0;
    end

    check_phase(0, dfi_cs_n_p0, {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0}, dfi_bank_p0, dfi_address_p0, dfi_cke_p0, command0);
    check_phase(1, dfi_cs_n_p1, {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1}, dfi_bank_p1, dfi_address_p1, dfi_cke_p1, command1);
    if (command0 && command1) begin
      fail("two commands in one cycle");
    end
    if (dfi_cke_p0 != dfi_cke_p1) begin
      fail("CKE differs between phases");
    end
    if (issue_seen[(cycle - 2) & 3]) begin
      fail("issue_valid without a column command two cycles later");
      issue_seen[(cycle - 2) & 3] = 1'b0;
    end

    // termination
    odt_expected = cycle <= odt_until;
    if (dfi_odt_p0 != odt_expected || dfi_odt_p1 != odt_expected) begin
      fail($sformatf("ODT %b%b, expected %b", dfi_odt_p1, dfi_odt_p0, odt_expected));
    end

    // refresh rate since the end of initialization
    if (init_done) begin
      if (init_end_clock == NEVER) begin
        init_end_clock = 2 * cycle;
        if (init_index != 11) begin
          fail($sformatf("init_done after %0d of 11 initialization commands", init_index));
        end
      end
      if ((2 * cycle - init_end_clock) / tREFI - refresh_count > 8) begin
        fail("more than eight refreshes postponed");
      end
    end

    // PHY handshake
    if (dfi_init_complete && dfi_init_start && cycle > complete_clock / 2 + 2) begin
      fail("dfi_init_start held after dfi_init_complete");
    end
  endtask

  // space flags as a registered queue manager sees them
  logic [7:0] write_space_seen = '0;
  logic [7:0] read_space_seen = '0;

  // traffic
  int mode = 0;
  int interval = 8;
  int write_credit = 0;
  int read_credit = 0;
  int write_slot_next [64];
  int read_slot_next [64];
  bit write_ready = 1'b0;
  bit read_ready = 1'b0;
  pending_t write_next;
  pending_t read_next;
  int write_next_bank;
  int read_next_bank;
  int pushes_write = 0;
  int pushes_read = 0;

  // random descriptor on a random queue, with the DRAM map
  task automatic make_descriptor(input bit write, output pending_t entry, output int bank);
    int queue;
    int slot_number;
    queue = $urandom_range(63);
    if (write) begin
      slot_number = write_slot_next[queue];
      write_slot_next[queue] = (slot_number + 1) % 262144;
    end else begin
      slot_number = read_slot_next[queue];
      read_slot_next[queue] = (slot_number + 1) % 262144;
    end
    bank = slot_number % 8;
    entry.row = (((queue << 15) | (slot_number >> 3)) >> 7) & 16'h3fff;
    entry.column = (slot_number >> 3) & 8'h7f;
    entry.slot = $urandom_range(255);
    entry.header = write ? 0 : $urandom_range(1);
    entry.pushed = 0;
    entry.probe = 1'b0;
  endtask

  function automatic logic [31:0] descriptor_word(input pending_t entry);
    return {2'b00, 1'(entry.header), 8'(entry.slot), 14'(entry.row), 7'(entry.column)};
  endfunction

  // pushes are decided from the space flags of this cycle and driven in the next
  task automatic drive_cycle();
    bit write_go;
    bit read_go;
    write_push_valid = 1'b0;
    read_push_valid = 1'b0;
    write_go = 1'b0;
    read_go = 1'b0;
    if (mode == 1) begin
      if (write_credit < 4 * interval) begin
        write_credit++;
      end
      if (read_credit < 4 * interval) begin
        read_credit++;
      end
      if (!write_ready && write_credit >= interval) begin
        make_descriptor(1'b1, write_next, write_next_bank);
        write_ready = 1'b1;
        write_credit -= interval;
      end
      if (!read_ready && read_credit >= interval) begin
        make_descriptor(1'b0, read_next, read_next_bank);
        read_ready = 1'b1;
        read_credit -= interval;
      end
    end
    if (write_ready && write_space_seen[write_next_bank]) begin
      write_go = 1'b1;
    end
    if (read_ready && read_space_seen[read_next_bank] && !(write_go && write_next_bank == read_next_bank)) begin
      read_go = 1'b1;
    end
    if (write_go) begin
      write_push_valid = 1'b1;
      write_push_bank = 3'(write_next_bank);
      write_push_descriptor = descriptor_word(write_next);
      write_next.pushed = cycle;
      void'(enqueue(1'b1, write_next_bank, write_next));
      pushes_write++;
      write_ready = 1'b0;
    end
    if (read_go) begin
      read_push_valid = 1'b1;
      read_push_bank = 3'(read_next_bank);
      read_push_descriptor = descriptor_word(read_next);
      read_next.pushed = cycle;
      void'(enqueue(1'b0, read_next_bank, read_next));
      pushes_read++;
      read_ready = 1'b0;
    end
  endtask

  // PHY model: complete 20 cycles after the start request
  int start_cycles = 0;

  always @(negedge clock) begin
    cycle++;
    check_cycle();
    drive_cycle();
    write_space_seen = write_space;
    read_space_seen = read_space;
    if (dfi_init_start) begin
      start_cycles++;
    end
    if (start_cycles == 20 && !dfi_init_complete) begin
      dfi_init_complete = 1'b1;
      complete_clock = 2 * cycle;
    end
  end

  // command counts over a measurement window
  task automatic measure(input string name, input string figure, input int cycles, output real write_cycles_per_cell,
                         output real read_cycles_per_cell);
    int writes_start;
    int reads_start;
    int refresh_start;
    writes_start = writes_seen;
    reads_start = reads_seen;
    refresh_start = refresh_count;
    write_latency_max = 0;
    read_latency_max = 0;
    window_wait_max = 0;
    window_wait_sum = 0;
    window_wait_count = 0;
    repeat (cycles) @(negedge clock);
    write_cycles_per_cell = (writes_seen == writes_start) ? 0.0 : real'(cycles) / real'(writes_seen - writes_start);
    read_cycles_per_cell = (reads_seen == reads_start) ? 0.0 : real'(cycles) / real'(reads_seen - reads_start);
    $display("[%0d] %s: %0d cycles, %0d writes, %0d reads, %0d refreshes: %.3f write and %.3f read cycles per cell",
             cycle, name, cycles, writes_seen - writes_start, reads_seen - reads_start, refresh_count - refresh_start,
             write_cycles_per_cell, read_cycles_per_cell);
    $display("[%0d] %s: longest wait from push to column command: write %0d cycles, read %0d cycles",
             cycle, name, write_latency_max, read_latency_max);
    $display("[%0d] %s: wait in the window: longest %0d cycles, mean %.1f cycles over %0d descriptors",
             cycle, name, window_wait_max, (window_wait_count == 0) ? 0.0 : real'(window_wait_sum) / real'(window_wait_count),
             window_wait_count);
    $display("FIGURE %s_window_wait_max %0d", figure, window_wait_max);
  endtask

  // read to an open row of an idle bank
  task automatic probe_read(input int bank);
    pending_t entry;
    int queue;
    int slot_number;
    int wait_cycles;
    // a slot of queue 63 in this bank, row 0 of its region
    queue = 63;
    slot_number = bank + 8 * $urandom_range(127);
    entry.row = (((queue << 15) | (slot_number >> 3)) >> 7) & 16'h3fff;
    entry.column = (slot_number >> 3) & 8'h7f;
    entry.slot = $urandom_range(255);
    entry.header = $urandom_range(1);
    entry.probe = open[bank] && open_row[bank] == entry.row;
    @(negedge clock);
    #1;
    while (!read_space_seen[bank]) begin
      @(negedge clock);
      #1;
    end
    entry.pushed = cycle;
    read_push_valid = 1'b1;
    read_push_bank = 3'(bank);
    read_push_descriptor = descriptor_word(entry);
    void'(enqueue(1'b0, bank, entry));
    @(negedge clock);
    #1;
    read_push_valid = 1'b0;
    wait_cycles = 0;
    while (read_pending[bank].size() != 0 && wait_cycles < 200) begin
      @(negedge clock);
      wait_cycles++;
    end
    repeat (20) @(negedge clock);
  endtask

  // one write to another bank, finished well before the next read probe
  task automatic probe_write(input int bank);
    pending_t entry;
    int wait_cycles;
    make_descriptor(1'b1, entry, wait_cycles);
    @(negedge clock);
    #1;
    while (!write_space_seen[bank]) begin
      @(negedge clock);
      #1;
    end
    entry.pushed = cycle;
    write_push_valid = 1'b1;
    write_push_bank = 3'(bank);
    write_push_descriptor = descriptor_word(entry);
    void'(enqueue(1'b1, bank, entry));
    @(negedge clock);
    #1;
    write_push_valid = 1'b0;
    wait_cycles = 0;
    while (write_pending[bank].size() != 0 && wait_cycles < 200) begin
      @(negedge clock);
      wait_cycles++;
    end
    repeat (20) @(negedge clock);
  endtask

  // directed tests
  localparam int AGE_BOUND = 256;
  int directed_passed = 0;
  int directed_failed = 0;

  task automatic directed_result(input string name, input bit ok);
    if (ok) begin
      directed_passed++;
      $display("[%0d] test %s: passed", cycle, name);
    end else begin
      directed_failed++;
      fail($sformatf("test %s failed", name));
    end
  endtask

  // one push in the next cycle that has space, with a given row and column
  task automatic push_directed(input bit write, input int bank, input int row, input int column, output int id);
    pending_t entry;
    entry.row = row;
    entry.column = column;
    entry.slot = $urandom_range(255);
    entry.header = write ? 0 : $urandom_range(1);
    entry.probe = 1'b0;
    @(negedge clock);
    #1;
    while (!(write ? write_space_seen[bank] : read_space_seen[bank])) begin
      @(negedge clock);
      #1;
    end
    entry.pushed = cycle;
    if (write) begin
      write_push_valid = 1'b1;
      write_push_bank = 3'(bank);
      write_push_descriptor = descriptor_word(entry);
    end else begin
      read_push_valid = 1'b1;
      read_push_bank = 3'(bank);
      read_push_descriptor = descriptor_word(entry);
    end
    id = enqueue(write, bank, entry);
  endtask

  // wait for the column command of one descriptor
  task automatic wait_issued(input int id, input int limit);
    int waited;
    waited = 0;
    while (!issued_at.exists(id) && waited < limit) begin
      @(negedge clock);
      waited++;
    end
  endtask

  // start just after a refresh, so that none falls inside the test
  task automatic after_refresh(input bit settle);
    int count;
    count = refresh_count;
    while (refresh_count == count) begin
      @(negedge clock);
    end
    if (settle) begin
      repeat (tRFC / 2 + 4) @(negedge clock);
    end
  endtask

  function automatic int wait_of(input int id, input int pushed);
    return issued_at.exists(id) ? issued_at[id] - pushed : NEVER;
  endfunction

  task automatic show_trace(input string name);
    string line;
    line = "";
    foreach (trace_log[index]) begin
      line = {line, " ", trace_log[index]};
    end
    $display("[%0d] %s: bank %0d commands:%s", cycle, name, trace_bank, line);
    trace_log.delete();
  endtask

  // Bank 3 has row X open by a read, the read batch is held by a read to bank 6,
  // and the oldest entry of bank 3 is a write W to row X. The only read for bank 3
  // is R to row Y, which needs a PRECHARGE.
  task automatic test_precharge_current();
    int id_hold;
    int id_open;
    int id_write;
    int id_read;
    int pushed_write;
    int pushed_read;
    int refreshes;
    bit ok;
    $display("[%0d] test precharge_current: oldest entry W hits the open row, the read R needs another row", cycle);
    after_refresh(1'b1);
    refreshes = refresh_count;
    push_directed(1'b0, 3, 100, 1, id_open);
    wait_issued(id_open, 100);
    trace_bank = 3;
    push_directed(1'b0, 6, 400, 2, id_hold);
    push_directed(1'b1, 3, 100, 3, id_write);
    pushed_write = cycle;
    push_directed(1'b0, 3, 200, 4, id_read);
    pushed_read = cycle;
    wait_issued(id_read, 1200);
    wait_issued(id_write, 1200);
    drain(400);
    show_trace("precharge_current");
    trace_bank = -1;
    $display("[%0d] precharge_current: R issued %0d cycles after its push, W %0d cycles after its push, %0d refreshes",
             cycle, wait_of(id_read, pushed_read), wait_of(id_write, pushed_write), refresh_count - refreshes);
    ok = wait_of(id_read, pushed_read) >= 0 && wait_of(id_read, pushed_read) <= 40
      && wait_of(id_write, pushed_write) >= 0 && wait_of(id_write, pushed_write) <= 60 && refresh_count == refreshes;
    directed_result("precharge_current", ok);
  endtask

  // A read batch hits row X of bank 3 while the oldest entry of bank 3, a write W
  // to row Z, waits. No PRECHARGE of bank 3 may come before the last read of X.
  task automatic test_precharge_waiting();
    int id_open;
    int id_write;
    int id_read [8];
    int pushed_write;
    int precharges;
    int last_read_cycle;
    int refreshes;
    bit ok;
    $display("[%0d] test precharge_waiting: a read batch hits the open row, the oldest entry W needs another row", cycle);
    after_refresh(1'b1);
    refreshes = refresh_count;
    push_directed(1'b0, 3, 100, 1, id_open);
    wait_issued(id_open, 100);
    trace_bank = 3;
    precharges = precharge_count[3];
    push_directed(1'b0, 3, 100, 10, id_read[0]);
    push_directed(1'b0, 3, 100, 11, id_read[1]);
    push_directed(1'b1, 3, 300, 5, id_write);
    pushed_write = cycle;
    for (int index = 2; index < 8; index++) begin
      push_directed(1'b0, 3, 100, 10 + index, id_read[index]);
    end
    for (int index = 0; index < 8; index++) begin
      wait_issued(id_read[index], 400);
    end
    ok = 1'b1;
    last_read_cycle = 0;
    for (int index = 0; index < 8; index++) begin
      if (!issued_at.exists(id_read[index])) begin
        ok = 1'b0;
      end else if (issued_at[id_read[index]] > last_read_cycle) begin
        last_read_cycle = issued_at[id_read[index]];
      end
    end
    if (precharge_count[3] != precharges) begin
      $display("[%0d] precharge_waiting: %0d PRECHARGEs of bank 3 before the last read of row X", cycle, precharge_count[3] - precharges);
      ok = 1'b0;
    end
    wait_issued(id_write, 400);
    drain(400);
    show_trace("precharge_waiting");
    trace_bank = -1;
    $display("[%0d] precharge_waiting: last read of X at cycle %0d, W issued %0d cycles after its push, %0d refreshes",
             cycle, last_read_cycle, wait_of(id_write, pushed_write), refresh_count - refreshes);
    ok = ok && issued_at.exists(id_write) && issued_at[id_write] > last_read_cycle
      && wait_of(id_write, pushed_write) <= 60 && refresh_count == refreshes;
    directed_result("precharge_waiting", ok);
  endtask

  // Reads to bank 2 each need another row, so each waits for tRC and the read
  // direction has cycles with no legal command. A write W that hits the open row of
  // bank 5 must be served in such a cycle, not after the read batch.
  task automatic test_legal_now();
    int id_open;
    int id_write;
    int id_read [12];
    int pushed_write;
    int refreshes;
    bit ok;
    $display("[%0d] test legal_now: a write hit waits while every read waits for a timer", cycle);
    after_refresh(1'b1);
    refreshes = refresh_count;
    push_directed(1'b1, 5, 500, 1, id_open);
    wait_issued(id_open, 100);
    for (int index = 0; index < 12; index++) begin
      push_directed(1'b0, 2, 600 + index, index, id_read[index]);
    end
    push_directed(1'b1, 5, 500, 2, id_write);
    pushed_write = cycle;
    wait_issued(id_write, 400);
    ok = 1'b1;
    for (int index = 0; index < 12; index++) begin
      wait_issued(id_read[index], 400);
      if (!issued_at.exists(id_read[index])) begin
        ok = 1'b0;
      end
    end
    drain(400);
    $display("[%0d] legal_now: W issued %0d cycles after its push, %0d refreshes", cycle, wait_of(id_write, pushed_write),
             refresh_count - refreshes);
    ok = ok && wait_of(id_write, pushed_write) >= 0 && wait_of(id_write, pushed_write) <= 24 && refresh_count == refreshes;
    directed_result("legal_now", ok);
  endtask

  // a stream of row hits pushed as fast as there is space, until stopped
  // The fourth descriptor of a stream with an old row goes to that row instead, so
  // that row hits are already waiting when it arrives.
  bit stream_run = 1'b0;
  int stream_old_id = -1;
  int stream_old_pushed = 0;

  task automatic stream(input bit write, input int bank, input int row, input int old_row);
    int id;
    int column;
    column = 0;
    while (stream_run) begin
      if (column == 3 && old_row >= 0) begin
        push_directed(write, bank, old_row, column, stream_old_id);
        stream_old_pushed = cycle;
      end else begin
        push_directed(write, bank, row, column, id);
      end
      column = (column + 1) % 128;
    end
  endtask

  // Bank 3 has row X open. The read O to row Y is its oldest entry, and row hits to
  // X arrive faster than they are served. O must be served once it has waited
  // AGE_BOUND cycles as the oldest entry.
  task automatic test_starvation();
    int id_open;
    int id_old;
    int pushed_old;
    int refreshes;
    bit ok;
    $display("[%0d] test starvation: the oldest read needs another row while row hits keep arriving", cycle);
    after_refresh(1'b1);
    refreshes = refresh_count;
    push_directed(1'b0, 3, 100, 1, id_open);
    wait_issued(id_open, 100);
    stream_old_id = -1;
    stream_run = 1'b1;
    fork
      stream(1'b0, 3, 100, 200);
    join_none
    while (stream_old_id < 0) begin
      @(negedge clock);
    end
    id_old = stream_old_id;
    pushed_old = stream_old_pushed;
    wait_issued(id_old, 700);
    stream_run = 1'b0;
    repeat (4) @(negedge clock);
    $display("[%0d] starvation: O issued %0d cycles after its push, %0d refreshes before it", cycle,
             wait_of(id_old, pushed_old), refresh_count - refreshes);
    ok = wait_of(id_old, pushed_old) >= AGE_BOUND && wait_of(id_old, pushed_old) <= AGE_BOUND + 24
      && refresh_count == refreshes;
    drain(2000);
    directed_result("starvation", ok);
  endtask

  // Bank 3 has row X open for writes. The write O to row Z is its oldest entry,
  // and write hits to X keep it waiting. Shortly before O has waited AGE_BOUND
  // cycles, a stream of read hits to bank 6 takes the direction. O must then turn
  // the direction back at once, not after the read batch.
  task automatic test_direction_age();
    int id_open;
    int id_read_open;
    int id_old;
    int pushed_old;
    int refreshes;
    int reads_before;
    int reads_during;
    bit ok;
    $display("[%0d] test direction_age: the oldest write ages out while a young read batch runs", cycle);
    after_refresh(1'b1);
    refreshes = refresh_count;
    push_directed(1'b0, 6, 700, 1, id_read_open);
    wait_issued(id_read_open, 100);
    push_directed(1'b1, 3, 100, 1, id_open);
    wait_issued(id_open, 100);
    stream_old_id = -1;
    stream_run = 1'b1;
    fork
      stream(1'b1, 3, 100, 300);
    join_none
    while (stream_old_id < 0) begin
      @(negedge clock);
    end
    id_old = stream_old_id;
    pushed_old = stream_old_pushed;
    while (cycle < pushed_old + AGE_BOUND - 8 && !issued_at.exists(id_old)) begin
      @(negedge clock);
    end
    reads_before = reads_seen;
    fork
      stream(1'b0, 6, 700, -1);
    join_none
    wait_issued(id_old, 700);
    reads_during = reads_seen - reads_before;
    stream_run = 1'b0;
    repeat (4) @(negedge clock);
    $display("[%0d] direction_age: O issued %0d cycles after its push, %0d reads of the read batch before it, %0d refreshes",
             cycle, wait_of(id_old, pushed_old), reads_during, refresh_count - refreshes);
    ok = wait_of(id_old, pushed_old) >= AGE_BOUND && wait_of(id_old, pushed_old) <= AGE_BOUND + 24
      && reads_during >= 2 && refresh_count == refreshes;
    drain(3000);
    directed_result("direction_age", ok);
  endtask

  // Right after a refresh every bank is closed. Reads to the eight banks then all
  // wait for tRFC, so their ACTIVATEs go as fast as tRRD and tFAW allow. A long
  // tRCD keeps column commands out of the way.
  task automatic test_faw();
    int id_read [8];
    int first;
    int rrd_clocks;
    int faw_clocks;
    int expected;
    bit ok;
    $display("[%0d] test faw: eight ACTIVATEs to eight banks as fast as the rules allow", cycle);
    rrd_clocks = 2 * ((tRRD + 1) / 2);
    faw_clocks = 2 * ((tFAW + 1) / 2);
    after_refresh(1'b0);
    activate_log.delete();
    for (int index = 0; index < 8; index++) begin
      push_directed(1'b0, index, 800 + index, index, id_read[index]);
    end
    for (int index = 0; index < 8; index++) begin
      wait_issued(id_read[index], 200);
    end
    ok = activate_log.size() == 8;
    if (ok) begin
      first = activate_log[0];
      for (int index = 1; index < 8; index++) begin
        expected = activate_log[index - 1] + rrd_clocks;
        if (index >= 4 && activate_log[index - 4] + faw_clocks > expected) begin
          expected = activate_log[index - 4] + faw_clocks;
        end
        $display("[%0d] faw: ACTIVATE %0d at clock +%0d, earliest legal +%0d", cycle, index + 1,
                 activate_log[index] - first, expected - first);
        if (activate_log[index] - activate_log[(index >= 4) ? index - 4 : 0] < ((index >= 4) ? tFAW : 0)) begin
          ok = 1'b0;
        end
        if (activate_log[index] != expected) begin
          ok = 1'b0;
        end
      end
    end else begin
      $display("[%0d] faw: %0d ACTIVATEs seen, expected 8", cycle, activate_log.size());
    end
    drain(400);
    directed_result("faw", ok);
  endtask

  // wait until every pushed descriptor has been issued
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((pending_writes != 0 || pending_reads != 0 || write_ready || read_ready) && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    if (pending_writes != 0 || pending_reads != 0) begin
      fail($sformatf("%0d writes and %0d reads not issued after %0d cycles", pending_writes, pending_reads, limit));
    end else begin
      $display("[%0d] drained in %0d cycles", cycle, waited);
    end
  endtask

  // test sequence
  int probe_before;
  int probe_after_write = 0;
  real rate_write;
  real rate_read;
  real saturate_write;
  real saturate_read;
  int checks_failed;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate_cycles=%d", rate_cycles));
    void'($value$plusargs("saturate_cycles=%d", saturate_cycles));
    if ($test$plusargs("slow")) begin
      tRCD = 6;
      tRP = 5;
      tRAS = 15;
      tRC = 21;
      tRRD = 3;
      tFAW = 15;
      tWR = 5;
      tWTR = 3;
      tRTP = 3;
      tRFC = 51;
      tMRD = 3;
      WRLAT = 5;
      tREFI = 1001;
    end
    if ($test$plusargs("faw")) begin
      tRCD = 30;
      tRAS = 36;
      tRC = 40;
    end
    void'($urandom(seed));
    t_rcd = 6'(tRCD);
    t_rp = 6'(tRP);
    t_ras = 6'(tRAS);
    t_rc = 6'(tRC);
    t_rrd = 6'(tRRD);
    t_faw = 6'(tFAW);
    t_wr = 6'(tWR);
    t_wtr = 6'(tWTR);
    t_rtp = 6'(tRTP);
    t_rfc = 8'(tRFC);
    t_refi = 12'(tREFI);
    t_mrd = 6'(tMRD);
    t_init = 16'(tINIT);
    tphy_wrlat = 4'(WRLAT);
    for (int index = 0; index < 64; index++) begin
      write_slot_next[index] = $urandom_range(262143);
      read_slot_next[index] = $urandom_range(262143);
    end
    for (int index = 0; index < 4; index++) begin
      activate_history.push_back(NEVER);
    end
    $display("pbc_scheduler_tb: WINDOW_DEPTH %0d, seed %0d, tRCD %0d tRP %0d tRAS %0d tRC %0d tRRD %0d tFAW %0d tWR %0d tWTR %0d tRTP %0d tRFC %0d tREFI %0d tMRD %0d TPHY_WRLAT %0d",
             WINDOW_DEPTH, seed, tRCD, tRP, tRAS, tRC, tRRD, tFAW, tWR, tWTR, tRTP, tRFC, tREFI, tMRD, WRLAT);

    // reset and initialization
    repeat (16) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);
    enable = 1'b1;
    $display("[%0d] enable", cycle);
    while (!init_done && cycle < 100000) begin
      @(negedge clock);
    end
    if (!init_done) begin
      fail("initialization did not finish");
    end
    $display("[%0d] init_done after %0d initialization commands", cycle, init_index);

    // tFAW run: the directed test alone
    if ($test$plusargs("faw")) begin
      test_faw();
      $display("[%0d] directed tests: %0d passed, %0d failed", cycle, directed_passed, directed_failed);
      $display("timing and protocol violations: %0d", errors);
      $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
      $finish;
    end

    // open a row in every bank, then read it again with the bank idle
    for (int bank = 0; bank < 8; bank++) begin
      probe_read(bank);
      probe_read(bank);
    end
    $display("[%0d] read path: %0d reads to an open row of an idle bank, %0d not 6 cycles", cycle, probe_count, probe_wrong);
    if (probe_count < 8) begin
      fail("fewer than eight read path measurements");
    end

    // the same after a write batch, with the turnaround long past
    // A refresh between the two reads closes the row, so such a bank is tried again.
    for (int bank = 0; bank < 8; bank++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        probe_read(bank);
        probe_before = probe_count;
        probe_write((bank + 3) % 8);
        probe_read(bank);
        if (probe_count > probe_before) begin
          probe_after_write++;
          break;
        end
      end
    end
    $display("[%0d] read path after writes: %0d of 8 banks measured, %0d reads measured in all, %0d not 6 cycles, %0d skipped for refresh",
             cycle, probe_after_write, probe_count, probe_wrong, probe_skipped);
    if (probe_after_write != 8) begin
      fail("read path after writes not measured in every bank");
    end

    // directed cases of the precharge, direction and age rules
    test_precharge_current();
    test_precharge_waiting();
    test_legal_now();
    test_starvation();
    test_direction_age();
    $display("[%0d] directed tests: %0d passed, %0d failed", cycle, directed_passed, directed_failed);

    // uniform traffic at one cell each way every 8 cycles
    interval = 8;
    mode = 1;
    $display("[%0d] uniform traffic, one cell each way every %0d cycles", cycle, interval);
    repeat (warm_cycles) @(negedge clock);
    measure("offered 1/8", "offered", rate_cycles, rate_write, rate_read);

    // saturation: a push each way whenever there is space
    interval = 1;
    $display("[%0d] saturation traffic", cycle);
    repeat (warm_cycles) @(negedge clock);
    measure("saturated", "saturated", saturate_cycles, saturate_write, saturate_read);

    // finish every descriptor
    mode = 0;
    drain(20000);
    repeat (100) @(negedge clock);

    $display("[%0d] commands: %0d ACTIVATE, %0d PRECHARGE, %0d WRITE, %0d READ; pushes %0d writes, %0d reads",
             cycle, activates_seen, precharges_seen, writes_seen, reads_seen, pushes_write, pushes_read);
    $display("[%0d] refresh: %0d after init, mean interval %.1f clocks (T_REFI %0d), longest gap %0d clocks",
             cycle, refresh_count, (refresh_count > 1) ? real'(refresh_previous - refresh_first) / real'(refresh_count - 1) : 0.0,
             tREFI, refresh_gap_max);
    if (refresh_count < (2 * cycle - init_end_clock) / tREFI - 8) begin
      fail("refresh rate below T_REFI");
    end
    if (rate_write > 8.05 || rate_read > 8.05 || rate_write == 0.0 || rate_read == 0.0) begin
      fail($sformatf("offered load not sustained: %.3f write, %.3f read cycles per cell", rate_write, rate_read));
    end
    $display("FIGURE write_cycles_per_cell_offered %.3f", rate_write);
    $display("FIGURE read_cycles_per_cell_offered %.3f", rate_read);
    $display("FIGURE write_cycles_per_cell_saturated %.3f", saturate_write);
    $display("FIGURE read_cycles_per_cell_saturated %.3f", saturate_read);
    checks_failed = (errors != 0) ? 1 : 0;
    $display("timing and protocol violations: %0d", errors);
    $display("%0d passed, %0d failed", directed_passed + 1 - checks_failed, directed_failed + checks_failed);
    $finish;
  end

endmodule
