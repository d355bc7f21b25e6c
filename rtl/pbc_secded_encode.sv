// SEC-DED encoder
module pbc_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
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

  // even parity over each check bit's data bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      check[i] = 1'b0;
      for (int j = 0; j < 64; j++) begin
        check[i] = check[i] ^ (data[j] & COLUMN[j][i]);
      end
    end
  end

endmodule
