// Batch scheduler
module pbc_scheduler #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  // configuration and status
  input  logic        enable,
  output logic        init_done,
  input  logic [5:0]  t_rcd,
  input  logic [5:0]  t_rp,
  input  logic [5:0]  t_ras,
  input  logic [5:0]  t_rc,
  input  logic [5:0]  t_rrd,
  input  logic [5:0]  t_faw,
  input  logic [5:0]  t_wr,
  input  logic [5:0]  t_wtr,
  input  logic [5:0]  t_rtp,
  input  logic [7:0]  t_rfc,
  input  logic [11:0] t_refi,
  input  logic [5:0]  t_mrd,
  input  logic [15:0] t_init,

  // descriptors from the queue manager
  input  logic        write_push_valid,
  input  logic [2:0]  write_push_bank,
  input  logic [31:0] write_push_descriptor,
  input  logic        read_push_valid,
  input  logic [2:0]  read_push_bank,
  input  logic [31:0] read_push_descriptor,
  output logic [7:0]  write_space,
  output logic [7:0]  read_space,

  // column commands to the DFI data paths
  output logic        issue_valid,
  output logic        issue_write,
  output logic [7:0]  issue_slot,
  output logic        issue_header,

  // DFI command
  output logic [13:0] dfi_address_p0,
  output logic [13:0] dfi_address_p1,
  output logic [2:0]  dfi_bank_p0,
  output logic [2:0]  dfi_bank_p1,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cs_n_p1,
  output logic        dfi_ras_n_p0,
  output logic        dfi_ras_n_p1,
  output logic        dfi_cas_n_p0,
  output logic        dfi_cas_n_p1,
  output logic        dfi_we_n_p0,
  output logic        dfi_we_n_p1,
  output logic        dfi_cke_p0,
  output logic        dfi_cke_p1,
  output logic        dfi_odt_p0,
  output logic        dfi_odt_p1,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

  // push registers, bank decoded
  // Descriptor bits 31:30 are always zero, and bit 29 (header) is used by reads only.
  logic [7:0]  write_in_valid;
  logic [28:0] write_in_descriptor;
  logic [7:0]  read_in_valid;
  logic [29:0] read_in_descriptor;
  logic [7:0]  write_incoming;
  logic [7:0]  read_incoming;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_incoming[bank] = write_push_valid & (write_push_bank == 3'(bank));
      read_incoming[bank] = read_push_valid & (read_push_bank == 3'(bank));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_in_valid <= '0;
      write_in_descriptor <= '0;
      read_in_valid <= '0;
      read_in_descriptor <= '0;
    end else begin
      write_in_valid <= write_incoming;
      write_in_descriptor <= write_push_descriptor[28:0];
      read_in_valid <= read_incoming;
      read_in_descriptor <= read_push_descriptor[29:0];
    end
  end

  // window candidates
  logic [7:0]   write_old;
  logic [7:0]   write_valid;
  logic [7:0]   write_valid_next;
  logic [7:0]   write_column_ready;
  logic [7:0]   write_activate;
  logic [7:0]   write_precharge;
  logic [111:0] write_row;
  logic [55:0]  write_column;
  logic [63:0]  write_slot;
  logic [7:0]   read_old;
  logic [7:0]   read_valid;
  logic [7:0]   read_valid_next;
  logic [7:0]   read_column_ready;
  logic [7:0]   read_activate;
  logic [7:0]   read_precharge;
  logic [111:0] read_row;
  logic [55:0]  read_column;
  logic [63:0]  read_slot;
  logic [7:0]   read_header;
  logic [7:0]   write_remove;
  logic [7:0]   read_remove;
  logic [7:0]   bank_open;
  logic [111:0] bank_row;

  // pending tables and windows
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic        sram_write;
    logic [7:0]  sram_write_address;
    logic [31:0] sram_write_data;
    logic        sram_read;
    logic [7:0]  sram_read_address;
    logic [31:0] sram_read_data;
    logic [2:0]  write_fill_top;
    logic [2:0]  read_fill_top;
    logic        write_window_push;
    logic [28:0] write_window_data;
    logic        read_window_push;
    logic [29:0] read_window_data;

    pbc_sram_256x32 u_pending (
      .clock(clock),
      .reset_n(reset_n),
      .write(sram_write),
      .write_address(sram_write_address),
      .write_data(sram_write_data),
      .read(sram_read),
      .read_address(sram_read_address),
      .read_data(sram_read_data)
    );

    pbc_pending_control u_control (
      .clock(clock),
      .reset_n(reset_n),
      .write_push(write_in_valid[bank]),
      .write_descriptor(write_in_descriptor),
      .read_push(read_in_valid[bank]),
      .read_descriptor(read_in_descriptor),
      .write_incoming(write_incoming[bank]),
      .read_incoming(read_incoming[bank]),
      .write_space(write_space[bank]),
      .read_space(read_space[bank]),
      .sram_write(sram_write),
      .sram_write_address(sram_write_address),
      .sram_write_data(sram_write_data),
      .sram_read(sram_read),
      .sram_read_address(sram_read_address),
      .sram_read_data(sram_read_data),
      .write_fill_top(write_fill_top),
      .read_fill_top(read_fill_top),
      .write_window_push(write_window_push),
      .write_window_data(write_window_data),
      .read_window_push(read_window_push),
      .read_window_data(read_window_data)
    );

    // write descriptors carry no header flag
    pbc_window #(
      .DEPTH(WINDOW_DEPTH),
      .WIDTH(29)
    ) u_write_window (
      .clock(clock),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .push(write_window_push),
      .push_data(write_window_data),
      .fill_top(write_fill_top),
      .bank_open(bank_open[bank]),
      .bank_row(bank_row[14*bank +: 14]),
      .remove(write_remove[bank]),
      .candidate_old(write_old[bank]),
      .candidate_valid(write_valid[bank]),
      .candidate_valid_next(write_valid_next[bank]),
      .candidate_column_ready(write_column_ready[bank]),
      .candidate_activate(write_activate[bank]),
      .candidate_precharge(write_precharge[bank]),
      .candidate_row(write_row[14*bank +: 14]),
      .candidate_column(write_column[7*bank +: 7]),
      .candidate_tag(write_slot[8*bank +: 8])
    );

    pbc_window #(
      .DEPTH(WINDOW_DEPTH),
      .WIDTH(30)
    ) u_read_window (
      .clock(clock),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .push(read_window_push),
      .push_data(read_window_data),
      .fill_top(read_fill_top),
      .bank_open(bank_open[bank]),
      .bank_row(bank_row[14*bank +: 14]),
      .remove(read_remove[bank]),
      .candidate_old(read_old[bank]),
      .candidate_valid(read_valid[bank]),
      .candidate_valid_next(read_valid_next[bank]),
      .candidate_column_ready(read_column_ready[bank]),
      .candidate_activate(read_activate[bank]),
      .candidate_precharge(read_precharge[bank]),
      .candidate_row(read_row[14*bank +: 14]),
      .candidate_column(read_column[7*bank +: 7]),
      .candidate_tag({read_header[bank], read_slot[8*bank +: 8]})
    );
  end

  // refresh
  logic refresh_block;
  logic refresh_precharge_all;
  logic refresh_refresh;
  logic any_open;
  logic all_precharge_ready;
  logic all_activate_ready;

  pbc_scheduler_refresh u_refresh (
    .clock(clock),
    .reset_n(reset_n),
    .init_done(init_done),
    .t_refi(t_refi),
    .any_open(any_open),
    .all_precharge_ready(all_precharge_ready),
    .all_activate_ready(all_activate_ready),
    .block(refresh_block),
    .precharge_all(refresh_precharge_all),
    .refresh(refresh_refresh)
  );

  // command selection
  logic        select_valid;
  logic [2:0]  select_code;
  logic [2:0]  select_bank;
  logic [13:0] select_address;
  logic [7:0]  select_slot;
  logic        select_header;

  pbc_scheduler_select u_select (
    .clock(clock),
    .reset_n(reset_n),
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
    .write_old(write_old),
    .write_valid(write_valid),
    .write_valid_next(write_valid_next),
    .write_column_ready(write_column_ready),
    .write_activate(write_activate),
    .write_precharge(write_precharge),
    .write_row(write_row),
    .write_column(write_column),
    .write_slot(write_slot),
    .read_old(read_old),
    .read_valid(read_valid),
    .read_valid_next(read_valid_next),
    .read_column_ready(read_column_ready),
    .read_activate(read_activate),
    .read_precharge(read_precharge),
    .read_row(read_row),
    .read_column(read_column),
    .read_slot(read_slot),
    .read_header(read_header),
    .write_remove(write_remove),
    .read_remove(read_remove),
    .bank_open(bank_open),
    .bank_row(bank_row),
    .refresh_block(refresh_block),
    .refresh_precharge_all(refresh_precharge_all),
    .refresh_refresh(refresh_refresh),
    .any_open(any_open),
    .all_precharge_ready(all_precharge_ready),
    .all_activate_ready(all_activate_ready),
    .command_valid(select_valid),
    .command_code(select_code),
    .command_bank(select_bank),
    .command_address(select_address),
    .command_slot(select_slot),
    .command_header(select_header)
  );

  // DDR2 initialization
  logic        init_valid;
  logic [2:0]  init_code;
  logic [2:0]  init_bank;
  logic [13:0] init_address;
  logic        init_clock_enable;

  pbc_ddr2_init u_init (
    .clock(clock),
    .reset_n(reset_n),
    .enable(enable),
    .t_rp(t_rp),
    .t_rfc(t_rfc),
    .t_mrd(t_mrd),
    .t_init(t_init),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .command_valid(init_valid),
    .command_code(init_code),
    .command_bank(init_bank),
    .command_address(init_address),
    .clock_enable(init_clock_enable),
    .init_done(init_done)
  );

  // command pipe to the DFI
  pbc_scheduler_command u_command (
    .clock(clock),
    .reset_n(reset_n),
    .select_valid(select_valid),
    .select_code(select_code),
    .select_bank(select_bank),
    .select_address(select_address),
    .select_slot(select_slot),
    .select_header(select_header),
    .init_valid(init_valid),
    .init_code(init_code),
    .init_bank(init_bank),
    .init_address(init_address),
    .init_clock_enable(init_clock_enable),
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
    .dfi_odt_p1(dfi_odt_p1)
  );

endmodule
