// Reset synchronizer with test bypass
module pbc_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic released;

  // assert at once, release after two edges
  pbc_sync u_sync (
    .clock(clock),
    .reset_n(reset_in_n),
    .data_in(1'b1),
    .data_out(released)
  );

  // scan drives the reset pins directly
  assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
