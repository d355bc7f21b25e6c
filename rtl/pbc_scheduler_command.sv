// Scheduler command pipe
module pbc_scheduler_command (
  input  logic        clock,
  input  logic        reset_n,

  // selected command
  input  logic        select_valid,
  input  logic [2:0]  select_code,
  input  logic [2:0]  select_bank,
  input  logic [13:0] select_address,
  input  logic [7:0]  select_slot,
  input  logic        select_header,

  // initialization command
  input  logic        init_valid,
  input  logic [2:0]  init_code,
  input  logic [2:0]  init_bank,
  input  logic [13:0] init_address,
  input  logic        init_clock_enable,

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
  output logic        dfi_odt_p1
);

  // DDR2 commands as {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_NOP = 3'b111;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;

  // merge the two sources, which never issue in the same cycle
  logic        merged_valid;
  logic [2:0]  merged_code;
  logic [2:0]  merged_bank;
  logic [13:0] merged_address;

  assign merged_valid = select_valid | init_valid;
  assign merged_code = select_valid ? select_code : init_code;
  assign merged_bank = select_valid ? select_bank : init_bank;
  assign merged_address = select_valid ? select_address : init_address;

  // issue stage
  logic        issue_command;
  logic [2:0]  issue_code;
  logic [2:0]  issue_bank;
  logic [13:0] issue_address;
  logic        issue_clock_enable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
      issue_slot <= '0;
      issue_header <= 1'b0;
      issue_command <= 1'b0;
      issue_code <= COMMAND_NOP;
      issue_bank <= '0;
      issue_address <= '0;
      issue_clock_enable <= 1'b0;
    end else begin
      issue_valid <= select_valid & ((select_code == COMMAND_READ) | (select_code == COMMAND_WRITE));
      issue_write <= select_valid & (select_code == COMMAND_WRITE);
      issue_slot <= select_slot;
      issue_header <= select_header;
      issue_command <= merged_valid;
      issue_code <= merged_valid ? merged_code : COMMAND_NOP;
      issue_bank <= merged_bank;
      issue_address <= merged_address;
      issue_clock_enable <= init_clock_enable;
    end
  end

  // second pipe stage
  logic        pipe_command;
  logic [2:0]  pipe_code;
  logic [2:0]  pipe_bank;
  logic [13:0] pipe_address;
  logic        pipe_clock_enable;
  logic        pipe_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pipe_command <= 1'b0;
      pipe_code <= COMMAND_NOP;
      pipe_bank <= '0;
      pipe_address <= '0;
      pipe_clock_enable <= 1'b0;
      pipe_write <= 1'b0;
    end else begin
      pipe_command <= issue_command;
      pipe_code <= issue_code;
      pipe_bank <= issue_bank;
      pipe_address <= issue_address;
      pipe_clock_enable <= issue_clock_enable;
      pipe_write <= issue_command & (issue_code == COMMAND_WRITE);
    end
  end

  // WRITE goes on phase 1, every other command on phase 0
  logic phase0_command;
  logic phase1_command;

  assign phase0_command = pipe_command & ~pipe_write;
  assign phase1_command = pipe_write;

  // termination for the write command's cycle and the three after it
  // ODT follows the burst at the DRAM, which write latency 3 fixes, not the DFI data timing.
  logic [1:0] odt_remaining;

  // DFI command registers
  // Before CKE rises an idle phase carries a deselect, afterwards a NOP.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dfi_address_p0 <= '0;
      dfi_address_p1 <= '0;
      dfi_bank_p0 <= '0;
      dfi_bank_p1 <= '0;
      dfi_cs_n_p0 <= 1'b1;
      dfi_cs_n_p1 <= 1'b1;
      dfi_ras_n_p0 <= 1'b1;
      dfi_ras_n_p1 <= 1'b1;
      dfi_cas_n_p0 <= 1'b1;
      dfi_cas_n_p1 <= 1'b1;
      dfi_we_n_p0 <= 1'b1;
      dfi_we_n_p1 <= 1'b1;
      dfi_cke_p0 <= 1'b0;
      dfi_cke_p1 <= 1'b0;
      dfi_odt_p0 <= 1'b0;
      dfi_odt_p1 <= 1'b0;
      odt_remaining <= '0;
    end else begin
      dfi_address_p0 <= phase0_command ? pipe_address : 14'd0;
      dfi_bank_p0 <= phase0_command ? pipe_bank : 3'd0;
      dfi_cs_n_p0 <= ~(phase0_command | pipe_clock_enable);
      {dfi_ras_n_p0, dfi_cas_n_p0, dfi_we_n_p0} <= phase0_command ? pipe_code : COMMAND_NOP;
      dfi_address_p1 <= phase1_command ? pipe_address : 14'd0;
      dfi_bank_p1 <= phase1_command ? pipe_bank : 3'd0;
      dfi_cs_n_p1 <= ~(phase1_command | pipe_clock_enable);
      {dfi_ras_n_p1, dfi_cas_n_p1, dfi_we_n_p1} <= phase1_command ? COMMAND_WRITE : COMMAND_NOP;
      dfi_cke_p0 <= pipe_clock_enable;
      dfi_cke_p1 <= pipe_clock_enable;
      if (phase1_command) begin
        dfi_odt_p0 <= 1'b1;
        dfi_odt_p1 <= 1'b1;
        odt_remaining <= 2'd3;
      end else if (odt_remaining != 2'd0) begin
        dfi_odt_p0 <= 1'b1;
        dfi_odt_p1 <= 1'b1;
        odt_remaining <= odt_remaining - 2'd1;
      end else begin
        dfi_odt_p0 <= 1'b0;
        dfi_odt_p1 <= 1'b0;
      end
    end
  end

endmodule
