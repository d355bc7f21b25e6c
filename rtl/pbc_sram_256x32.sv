// Two-port 256x32 SRAM wrapper
module pbc_sram_256x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] dout;

  // port A writes, port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(write),
    .A_WEN(write),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clock),
    .B_MEN(read),
    .B_WEN(1'b0),
    .B_REN(read),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // capture at the macro pins
  // The access takes most of the period, so nothing may stand between DOUT and this flop.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= dout;
    end
  end

endmodule
