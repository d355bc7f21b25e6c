// Reset synchronizers
module pbc_resets (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic reg_reset_n,
  output logic port_core_reset_n
);

  // either reset holds the register port's reg_clk side
  logic port_reset_n;

  assign port_reset_n = core_rst_n & reg_rst_n;

  // core domain
  pbc_reset_sync u_core (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  // register port, core side
  // reg_rst_n is synchronized on both edges, so that the handshake flops on core_clk never
  // leave a register write half applied.
  logic reg_reset_seen_n;

  pbc_sync u_port_core (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .data_in(reg_rst_n),
    .data_out(reg_reset_seen_n)
  );

  assign port_core_reset_n = test_mode ? core_rst_n : core_reset_n & reg_reset_seen_n;

  // register port, reg side
  logic reg_released_n;

  pbc_reset_sync u_reg (
    .clock(reg_clk),
    .reset_in_n(port_reset_n),
    .test_mode(1'b0),
    .reset_out_n(reg_released_n)
  );

  assign reg_reset_n = test_mode ? reg_rst_n : reg_released_n;

endmodule
