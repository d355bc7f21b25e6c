// SEC-DED unit testbench
module pbc_secded_tb;

  localparam int RANDOM_WORDS = 500;
  localparam int DOUBLE_WORDS = 24;

  logic [63:0] encode_data;
  logic [7:0]  encode_check;
  logic [71:0] decode_beat;
  logic [63:0] decode_data;
  logic        decode_corrected;
  logic        decode_uncorrectable;

  pbc_secded_encode u_encode (
    .data(encode_data),
    .check(encode_check)
  );

  pbc_secded_decode u_decode (
    .beat(decode_beat),
    .data(decode_data),
    .corrected(decode_corrected),
    .uncorrectable(decode_uncorrectable)
  );

  // reference columns built by subsets in colexicographic order
  // The weight 5 values in ascending order are the complements of the weight 3 values in descending order.
  logic [7:0] reference_column [72];
  int errors;

  task automatic build_columns();
    logic [7:0] weight_three [56];
    int count;
    count = 0;
    for (int high = 2; high < 8; high++) begin
      for (int middle = 1; middle < high; middle++) begin
        for (int low = 0; low < middle; low++) begin
          weight_three[count] = 8'((1 << high) | (1 << middle) | (1 << low));
          count++;
        end
      end
    end
    for (int j = 0; j < 56; j++) begin
      reference_column[j] = weight_three[j];
    end
    for (int j = 56; j < 64; j++) begin
      reference_column[j] = ~weight_three[55 - (j - 56)];
    end
    for (int i = 0; i < 8; i++) begin
      reference_column[64 + i] = 8'(1 << i);
    end
  endtask

  function automatic logic [7:0] reference_check(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      if (data[j]) begin
        check = check ^ reference_column[j];
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  task automatic check_encode(logic [63:0] data);
    encode_data = data;
    #1;
    if (encode_check !== reference_check(data)) begin
      $error("encode %h: check %h, expected %h", data, encode_check, reference_check(data));
      errors++;
    end
  endtask

  task automatic check_decode(logic [71:0] beat, logic [63:0] data, logic corrected, logic uncorrectable, string label);
    decode_beat = beat;
    #1;
    if (decode_corrected !== corrected || decode_uncorrectable !== uncorrectable) begin
      $error("%s: beat %h corrected %b uncorrectable %b, expected %b %b", label, beat, decode_corrected, decode_uncorrectable, corrected, uncorrectable);
      errors++;
    end else if (!uncorrectable && decode_data !== data) begin
      $error("%s: beat %h data %h, expected %h", label, beat, decode_data, data);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] word;
    logic [71:0] beat;
    logic [63:0] words [$];
    errors = 0;
    build_columns();

    // spot values of the column definition
    if (reference_column[0] != 8'h07 || reference_column[1] != 8'h0B || reference_column[55] != 8'hE0 || reference_column[56] != 8'h1F || reference_column[63] != 8'h57) begin
      $error("reference columns are wrong");
      errors++;
    end

    // word set: corners, one-hot words and random words
    words.push_back(64'd0);
    words.push_back('1);
    for (int j = 0; j < 64; j++) begin
      words.push_back(64'd1 << j);
    end
    for (int n = 0; n < RANDOM_WORDS; n++) begin
      words.push_back(random_word());
    end

    // encoder against the reference
    $display("encoder: %0d words", words.size());
    foreach (words[n]) begin
      check_encode(words[n]);
    end

    // clean beats and every single-bit error
    $display("decoder: clean beats and all 72 single-bit errors of %0d words", words.size());
    foreach (words[n]) begin
      word = words[n];
      beat = {reference_check(word), word};
      check_decode(beat, word, 1'b0, 1'b0, "clean");
      for (int position = 0; position < 72; position++) begin
        check_decode(beat ^ (72'd1 << position), word, 1'b1, 1'b0, "single");
      end
    end

    // every double-bit error
    $display("decoder: all 2556 double-bit errors of %0d words", DOUBLE_WORDS + 2);
    for (int n = 0; n < DOUBLE_WORDS + 2; n++) begin
      word = words[n < 2 ? n : 66 + n];
      beat = {reference_check(word), word};
      for (int first = 0; first < 72; first++) begin
        for (int second = first + 1; second < 72; second++) begin
          check_decode(beat ^ (72'd1 << first) ^ (72'd1 << second), word, 1'b0, 1'b1, "double");
        end
      end
    end

    if (errors == 0) begin
      $display("PASS pbc_secded_tb");
    end else begin
      $fatal(1, "FAIL pbc_secded_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
