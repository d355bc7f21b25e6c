// DFI write data path
module pbc_dfi_write (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [3:0]   tphy_wrlat,

  // column commands from the scheduler
  input  logic         issue_valid,
  input  logic         issue_write,
  input  logic [7:0]   issue_slot,

  // staging port B
  output logic         staging_read,
  output logic [8:0]   staging_read_address,
  input  logic [255:0] staging_read_data,

  // staging slot done
  output logic         cell_written_valid,
  output logic [7:0]   cell_written_slot,

  // DFI write data
  output logic         dfi_wrdata_en_p0,
  output logic         dfi_wrdata_en_p1,
  output logic [143:0] dfi_wrdata_p0,
  output logic [143:0] dfi_wrdata_p1
);

  localparam int STAGES = 8;

  // write commands delayed by 0 to 8 cycles
  // Stage 0 is the issue input itself, so a write latency of 1 reads in the issue cycle.
  logic       stage_valid [STAGES + 1];
  logic [7:0] stage_slot [STAGES + 1];

  assign stage_valid[0] = issue_valid && issue_write;
  assign stage_slot[0] = issue_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int n = 1; n <= STAGES; n++) begin
        stage_valid[n] <= 1'b0;
        stage_slot[n] <= '0;
      end
    end else begin
      for (int n = 1; n <= STAGES; n++) begin
        stage_valid[n] <= stage_valid[n - 1];
        stage_slot[n] <= stage_slot[n - 1];
      end
    end
  end

  // read both words of the cell, D - 1 and D cycles after the issue
  logic [3:0] delay;
  logic       first_valid;
  logic [7:0] first_slot;
  logic       second_valid;
  logic [7:0] second_slot;

  assign delay = (tphy_wrlat - 4'd1) >> 1;
  assign first_valid = stage_valid[delay];
  assign first_slot = stage_slot[delay];
  assign second_valid = stage_valid[delay + 4'd1];
  assign second_slot = stage_slot[delay + 4'd1];

  assign staging_read = first_valid || second_valid;
  assign staging_read_address = second_valid ? {second_slot, 1'b1} : {first_slot, 1'b0};

  // follow each read to its data
  logic read_delayed;
  logic read_arrived;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_delayed <= 1'b0;
      read_arrived <= 1'b0;
      cell_written_valid <= 1'b0;
      cell_written_slot <= '0;
    end else begin
      read_delayed <= staging_read;
      read_arrived <= read_delayed;
      cell_written_valid <= second_valid;
      cell_written_slot <= second_slot;
    end
  end

  // encode the four beats of the word
  logic [7:0] check [4];

  for (genvar i = 0; i < 4; i++) begin : gen_encode
    pbc_secded_encode u_encode (
      .data(staging_read_data[64*i +: 64]),
      .check(check[i])
    );
  end

  // register for the DFI
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dfi_wrdata_en_p0 <= 1'b0;
      dfi_wrdata_en_p1 <= 1'b0;
      dfi_wrdata_p0 <= '0;
      dfi_wrdata_p1 <= '0;
    end else begin
      dfi_wrdata_en_p0 <= read_arrived;
      dfi_wrdata_en_p1 <= read_arrived;
      dfi_wrdata_p0 <= {check[1], staging_read_data[127:64], check[0], staging_read_data[63:0]};
      dfi_wrdata_p1 <= {check[3], staging_read_data[255:192], check[2], staging_read_data[191:128]};
    end
  end

endmodule
