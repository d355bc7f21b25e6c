// SEC-DED decoder
module pbc_secded_decode (
  input  logic [71:0] beat,
  output logic [63:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Hsiao columns: weight 3 values ascending, then the first weight 5 values ascending
  function automatic logic [63:0][7:0] column_table();
    logic [63:0][7:0] columns;
    int count;
    int weight;
    columns = '0;
    count = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == target && count < 64) begin
          columns[count] = 8'(value);
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMN = column_table();

  // syndrome
  logic [7:0] expected;
  logic [7:0] syndrome;

  pbc_secded_encode u_encode (
    .data(beat[63:0]),
    .check(expected)
  );

  assign syndrome = expected ^ beat[71:64];

  // locate a single-bit error
  logic [63:0] data_flip;
  logic [7:0]  check_flip;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      data_flip[j] = syndrome == COLUMN[j];
    end
    for (int i = 0; i < 8; i++) begin
      check_flip[i] = syndrome == 8'(1 << i);
    end
  end

  assign data = beat[63:0] ^ data_flip;
  assign corrected = (|data_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
