// Saturating event counter
module pbc_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {30'd0, increment};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= 32'd0;
    end else if (clear) begin
      count <= 32'd0;
    end else if (sum[32]) begin
      count <= 32'hFFFF_FFFF;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
