// Packet buffer controller
module pbc #(
  parameter int WINDOW_DEPTH = 11
) (
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [9:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out,

  // DFI command
  output logic [13:0]   dfi_address_p0,
  output logic [13:0]   dfi_address_p1,
  output logic [2:0]    dfi_bank_p0,
  output logic [2:0]    dfi_bank_p1,
  output logic          dfi_cs_n_p0,
  output logic          dfi_cs_n_p1,
  output logic          dfi_ras_n_p0,
  output logic          dfi_ras_n_p1,
  output logic          dfi_cas_n_p0,
  output logic          dfi_cas_n_p1,
  output logic          dfi_we_n_p0,
  output logic          dfi_we_n_p1,
  output logic          dfi_cke_p0,
  output logic          dfi_cke_p1,
  output logic          dfi_odt_p0,
  output logic          dfi_odt_p1,
  output logic          dfi_init_start,
  input  logic          dfi_init_complete,

  // DFI write data
  output logic          dfi_wrdata_en_p0,
  output logic          dfi_wrdata_en_p1,
  output logic [143:0]  dfi_wrdata_p0,
  output logic [143:0]  dfi_wrdata_p1,

  // DFI read data
  output logic          dfi_rddata_en_p0,
  output logic          dfi_rddata_en_p1,
  input  logic [143:0]  dfi_rddata_w0,
  input  logic [143:0]  dfi_rddata_w1,
  input  logic          dfi_rddata_valid_w0,
  input  logic          dfi_rddata_valid_w1,

  // ingress stream
  input  logic [127:0]  s_axis_tdata,
  input  logic [15:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [2:0]    s_axis_tid,
  input  logic [2:0]    s_axis_tdest,

  // egress stream
  output logic [127:0]  m_axis_tdata,
  output logic [15:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [2:0]    m_axis_tid,
  output logic [2:0]    m_axis_tdest,
  output logic          m_axis_tuser,

  // egress credits
  input  logic [7:0]    credit
);

  // resets
  logic core_reset_n;
  logic reg_reset_n;
  logic port_core_reset_n;

  pbc_resets u_resets (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .reg_reset_n(reg_reset_n),
    .port_core_reset_n(port_core_reset_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = 17'd0;

  // configuration and status
  logic         enable;
  logic         init_done;
  logic [5:0]   t_rcd;
  logic [5:0]   t_rp;
  logic [5:0]   t_ras;
  logic [5:0]   t_rc;
  logic [5:0]   t_rrd;
  logic [5:0]   t_faw;
  logic [5:0]   t_wr;
  logic [5:0]   t_wtr;
  logic [5:0]   t_rtp;
  logic [7:0]   t_rfc;
  logic [11:0]  t_refi;
  logic [5:0]   t_mrd;
  logic [15:0]  t_init;
  logic [3:0]   tphy_wrlat;
  logic [3:0]   trddata_en;
  logic [18:0]  queue_limit;
  logic [79:0]  credit_init;
  logic [87:0]  credit_count;
  logic         drop_full_event;
  logic         drop_oversize_event;
  logic         header_flush_event;
  logic [2:0]   ecc_corrected_count;
  logic [2:0]   ecc_uncorrectable_count;

  pbc_registers u_registers (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .port_core_reset_n(port_core_reset_n),
    .reg_clk(reg_clk),
    .reg_reset_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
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
    .tphy_wrlat(tphy_wrlat),
    .trddata_en(trddata_en),
    .queue_limit(queue_limit),
    .credit_init(credit_init),
    .credit_count(credit_count),
    .drop_full_event(drop_full_event),
    .drop_oversize_event(drop_oversize_event),
    .header_flush_event(header_flush_event),
    .ecc_corrected_count(ecc_corrected_count),
    .ecc_uncorrectable_count(ecc_uncorrectable_count)
  );

  // ingress to staging
  logic         staging_write_low;
  logic [8:0]   staging_address_low;
  logic [127:0] staging_data_low;
  logic         staging_write_high;
  logic [8:0]   staging_address_high;
  logic [127:0] staging_data_high;
  logic         staging_read;
  logic [8:0]   staging_read_address;
  logic [255:0] staging_read_data;

  // ingress to queue manager
  logic         commit_valid;
  logic         commit_ready;
  logic [5:0]   commit_queue;
  logic [7:0]   commit_slot;
  logic [5:0]   commit_cells;
  logic         retire_valid;
  logic [5:0]   retire_queue;
  logic [5:0]   retire_cells;
  logic [63:0]  queue_room;
  logic         cell_written_valid;
  logic [7:0]   cell_written_slot;

  pbc_ingress u_ingress (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .init_done(init_done),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tid(s_axis_tid),
    .s_axis_tdest(s_axis_tdest),
    .staging_write_low(staging_write_low),
    .staging_address_low(staging_address_low),
    .staging_data_low(staging_data_low),
    .staging_write_high(staging_write_high),
    .staging_address_high(staging_address_high),
    .staging_data_high(staging_data_high),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_queue(commit_queue),
    .commit_slot(commit_slot),
    .commit_cells(commit_cells),
    .retire_valid(retire_valid),
    .retire_queue(retire_queue),
    .retire_cells(retire_cells),
    .queue_room(queue_room),
    .cell_written_valid(cell_written_valid),
    .cell_written_slot(cell_written_slot),
    .drop_full_event(drop_full_event),
    .drop_oversize_event(drop_oversize_event)
  );

  pbc_staging u_staging (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .write_low(staging_write_low),
    .address_low(staging_address_low),
    .data_low(staging_data_low),
    .write_high(staging_write_high),
    .address_high(staging_address_high),
    .data_high(staging_data_high),
    .read(staging_read),
    .read_address(staging_read_address),
    .read_data(staging_read_data)
  );

  // queue manager to scheduler
  logic         write_push_valid;
  logic [2:0]   write_push_bank;
  logic [31:0]  write_push_descriptor;
  logic         read_push_valid;
  logic [2:0]   read_push_bank;
  logic [31:0]  read_push_descriptor;
  logic [7:0]   write_space;
  logic [7:0]   read_space;

  // read path to queue manager and reorder
  logic         header_valid;
  logic [7:0]   header_slot;
  logic         header_good;
  logic [5:0]   header_cells;
  logic [10:0]  header_bytes;
  logic [2:0]   header_source;
  logic         header_verdict_valid;
  logic [7:0]   header_verdict_slot;
  logic         header_verdict_flush;
  logic [2:0]   header_verdict_source;

  // reorder to queue manager
  logic         release_valid;
  logic [5:0]   release_queue;
  logic         release_discard;

  pbc_queue u_queue (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .enable(enable),
    .queue_limit(queue_limit),
    .credit_init(credit_init),
    .credit_count(credit_count),
    .credit(credit),
    .commit_valid(commit_valid),
    .commit_ready(commit_ready),
    .commit_queue(commit_queue),
    .commit_slot(commit_slot),
    .commit_cells(commit_cells),
    .retire_valid(retire_valid),
    .retire_queue(retire_queue),
    .retire_cells(retire_cells),
    .queue_room(queue_room),
    .write_push_valid(write_push_valid),
    .write_push_bank(write_push_bank),
    .write_push_descriptor(write_push_descriptor),
    .read_push_valid(read_push_valid),
    .read_push_bank(read_push_bank),
    .read_push_descriptor(read_push_descriptor),
    .write_space(write_space),
    .read_space(read_space),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .header_good(header_good),
    .header_cells(header_cells),
    .header_verdict_valid(header_verdict_valid),
    .header_verdict_slot(header_verdict_slot),
    .header_verdict_flush(header_verdict_flush),
    .header_verdict_source(header_verdict_source),
    .release_valid(release_valid),
    .release_queue(release_queue),
    .release_discard(release_discard),
    .header_flush_event(header_flush_event)
  );

  // scheduler to DFI paths
  logic         issue_valid;
  logic         issue_write;
  logic [7:0]   issue_slot;
  logic         issue_header;

  pbc_scheduler #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_scheduler (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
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

  pbc_dfi_write u_dfi_write (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .tphy_wrlat(tphy_wrlat),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_slot(issue_slot),
    .staging_read(staging_read),
    .staging_read_address(staging_read_address),
    .staging_read_data(staging_read_data),
    .cell_written_valid(cell_written_valid),
    .cell_written_slot(cell_written_slot),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1)
  );

  // read path to reorder SRAMs
  logic         reorder_write;
  logic [8:0]   reorder_write_address;
  logic [255:0] reorder_write_data;
  logic         cell_arrived_valid;
  logic [7:0]   cell_arrived_slot;
  logic         cell_arrived_error;

  pbc_dfi_read u_dfi_read (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .trddata_en(trddata_en),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_slot(issue_slot),
    .issue_header(issue_header),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_w0(dfi_rddata_w0),
    .dfi_rddata_w1(dfi_rddata_w1),
    .dfi_rddata_valid_w0(dfi_rddata_valid_w0),
    .dfi_rddata_valid_w1(dfi_rddata_valid_w1),
    .reorder_write(reorder_write),
    .reorder_write_address(reorder_write_address),
    .reorder_write_data(reorder_write_data),
    .cell_arrived_valid(cell_arrived_valid),
    .cell_arrived_slot(cell_arrived_slot),
    .cell_arrived_error(cell_arrived_error),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .header_good(header_good),
    .header_cells(header_cells),
    .header_bytes(header_bytes),
    .header_source(header_source),
    .ecc_corrected_count(ecc_corrected_count),
    .ecc_uncorrectable_count(ecc_uncorrectable_count)
  );

  pbc_reorder u_reorder (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .reorder_write(reorder_write),
    .reorder_write_address(reorder_write_address),
    .reorder_write_data(reorder_write_data),
    .cell_arrived_valid(cell_arrived_valid),
    .cell_arrived_slot(cell_arrived_slot),
    .cell_arrived_error(cell_arrived_error),
    .header_valid(header_valid),
    .header_slot(header_slot),
    .header_bytes(header_bytes),
    .header_cells(header_cells),
    .header_source(header_source),
    .header_verdict_valid(header_verdict_valid),
    .header_verdict_slot(header_verdict_slot),
    .header_verdict_flush(header_verdict_flush),
    .header_verdict_source(header_verdict_source),
    .release_valid(release_valid),
    .release_queue(release_queue),
    .release_discard(release_discard),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .m_axis_tuser(m_axis_tuser)
  );

endmodule
