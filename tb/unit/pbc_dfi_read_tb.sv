// DFI read path unit testbench
`timescale 1ns / 1ps

module pbc_dfi_read_tb;

  // clock and reset
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #4 clock = ~clock;

  // design under test
  logic [3:0]   trddata_en;
  logic         issue_valid;
  logic         issue_write;
  logic [7:0]   issue_slot;
  logic         issue_header;
  logic         dfi_rddata_en_p0;
  logic         dfi_rddata_en_p1;
  logic [143:0] dfi_rddata_w0;
  logic [143:0] dfi_rddata_w1;
  logic         dfi_rddata_valid_w0;
  logic         dfi_rddata_valid_w1;
  logic         reorder_write;
  logic [8:0]   reorder_write_address;
  logic [255:0] reorder_write_data;
  logic         cell_arrived_valid;
  logic [7:0]   cell_arrived_slot;
  logic         cell_arrived_error;
  logic         header_valid;
  logic [7:0]   header_slot;
  logic         header_good;
  logic [5:0]   header_cells;
  logic [10:0]  header_bytes;
  logic [2:0]   header_source;
  logic [2:0]   ecc_corrected_count;
  logic [2:0]   ecc_uncorrectable_count;

  pbc_dfi_read dut (.*);

  // Hsiao columns, built here apart from the design
  logic [7:0] column [64];

  initial begin
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        column[count] = 8'(value);
        count++;
      end
    end
    for (int value = 0; value < 256 && count < 64; value++) begin
      if ($countones(value) == 5) begin
        column[count] = 8'(value);
        count++;
      end
    end
  end

  function automatic logic [71:0] encode(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      if (data[j]) begin
        check ^= column[j];
      end
    end
    return {check, data};
  endfunction

  // expected results
  typedef struct {
    logic [8:0]   address;
    logic [255:0] data;
    logic [3:0]   known;
    int           corrected;
    int           uncorrectable;
    logic         second;
    logic         error;
    logic         header;
    logic         good;
    logic [10:0]  bytes;
    logic [2:0]   source;
  } word_t;

  typedef struct {
    logic [143:0] w0;
    logic [143:0] w1;
  } phy_word_t;

  word_t     expected_words [$];
  phy_word_t read_data [$];
  int        enable_cycles [$];
  int        cycle;
  int        errors;
  int        reads_issued;
  int        words_checked;
  int        headers_checked;
  int        headers_good;
  int        singles;
  int        doubles;

  // make one cell, inject errors, and queue what the DUT must produce
  task automatic make_cell(logic [7:0] slot, logic header);
    logic [63:0]  data [8];
    logic [71:0]  beat [8];
    int           kind [8];
    logic [63:0]  half [2];
    logic [1:0]   half_valid;
    logic         good;
    logic         error;
    int           scenario;
    logic [10:0]  length;
    logic [2:0]   source;
    logic [2:0]   destination;
    word_t        word;

    for (int b = 0; b < 8; b++) begin
      data[b] = {$urandom, $urandom};
    end

    // buffer header halves, sometimes broken
    if (header) begin
      scenario = $urandom_range(11);
      case ($urandom_range(5))
        0: length = 11'd1;
        1: length = 11'd2032;
        2: length = 11'd48 + 11'($urandom_range(1));
        default: length = 11'($urandom_range(2032, 1));
      endcase
      source = 3'($urandom);
      destination = 3'($urandom);
      for (int h = 0; h < 2; h++) begin
        data[h] = {32'd0, 8'hA5, 7'd0, destination, source, length};
      end
      case (scenario)
        0: data[0][31:24] = 8'h5A;
        1: data[1][10:0] = 11'd0;
        2: data[0][10:0] = 11'd2033 + 11'($urandom_range(14));
        3: data[1][10:0] = length ^ 11'd4;
        4: begin
          data[0][31:24] = 8'h00;
          data[1][31:24] = 8'hA4;
        end
        5: data[1][16:14] = destination ^ 3'(1 << $urandom_range(2));
        6: data[0][13:11] = source ^ 3'(1 << $urandom_range(2));
        default: ;
      endcase
    end

    // single and double errors
    for (int b = 0; b < 8; b++) begin
      int first;
      int second;
      beat[b] = encode(data[b]);
      kind[b] = 0;
      case ($urandom_range(19))
        0, 1: begin
          first = $urandom_range(71);
          beat[b][first] = !beat[b][first];
          kind[b] = 1;
          singles++;
        end
        2: begin
          first = $urandom_range(71);
          do second = $urandom_range(71); while (second == first);
          beat[b][first] = !beat[b][first];
          beat[b][second] = !beat[b][second];
          kind[b] = 2;
          doubles++;
        end
        default: ;
      endcase
    end

    // header verdict of the design's rules
    for (int h = 0; h < 2; h++) begin
      half[h] = data[h];
      half_valid[h] = kind[h] != 2 && half[h][31:24] == 8'hA5
                   && half[h][10:0] != 0 && half[h][10:0] <= 2032;
    end
    good = (|half_valid) && (!(&half_valid) || half[0][16:0] == half[1][16:0]);

    error = 1'b0;
    for (int b = header ? 2 : 0; b < 8; b++) begin
      error |= kind[b] == 2;
    end

    for (int w = 0; w < 2; w++) begin
      word.address = {slot, 1'(w)};
      word.corrected = 0;
      word.uncorrectable = 0;
      for (int i = 0; i < 4; i++) begin
        word.data[64*i +: 64] = data[4*w + i];
        word.known[i] = kind[4*w + i] != 2;
        word.corrected += kind[4*w + i] == 1;
        word.uncorrectable += kind[4*w + i] == 2;
      end
      word.second = w == 1;
      word.error = error;
      word.header = header && w == 0;
      word.good = good;
      word.bytes = half_valid[0] ? half[0][10:0] : half[1][10:0];
      word.source = half_valid[0] ? half[0][13:11] : half[1][13:11];
      expected_words.push_back(word);
      read_data.push_back('{w0: {beat[4*w + 1], beat[4*w]}, w1: {beat[4*w + 3], beat[4*w + 2]}});
    end
  endtask

  // PHY model: in order, after a random latency
  int phy_latency_max;
  int enable_count;
  int return_cycle [$];
  int next_free_cycle;
  int word_gap;

  always @(posedge clock) begin
    if (!reset_n) begin
      dfi_rddata_valid_w0 <= 1'b0;
      dfi_rddata_valid_w1 <= 1'b0;
      enable_count = 0;
      next_free_cycle = 0;
      return_cycle.delete();
    end else begin
      if (dfi_rddata_en_p0) begin
        enable_count++;
        if (enable_count % 2 == 0) begin
          // first word at most phy_latency_max cycles after the first rddata_en
          int start;
          int latest;
          latest = cycle - 1 + phy_latency_max;
          start = cycle - 1 + $urandom_range(phy_latency_max, 2);
          if (start < next_free_cycle) begin
            start = next_free_cycle;
          end
          word_gap = $urandom_range(3) == 0 ? $urandom_range(2) : 0;
          if (start + word_gap > latest) begin
            word_gap = 0;
          end
          return_cycle.push_back(start);
          return_cycle.push_back(start + 1 + word_gap);
          next_free_cycle = start + 2 + word_gap;
        end
      end
      if (return_cycle.size() > 0 && return_cycle[0] == cycle + 1) begin
        phy_word_t word;
        void'(return_cycle.pop_front());
        word = read_data.pop_front();
        dfi_rddata_w0 <= word.w0;
        dfi_rddata_w1 <= word.w1;
        dfi_rddata_valid_w0 <= 1'b1;
        dfi_rddata_valid_w1 <= 1'b1;
      end else begin
        dfi_rddata_w0 <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
        dfi_rddata_w1 <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
        dfi_rddata_valid_w0 <= 1'b0;
        dfi_rddata_valid_w1 <= 1'b0;
      end
    end
  end

  // checks on every cycle
  int    header_expected_cycle;
  word_t header_expected;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] FAIL %s", cycle, message);
    end
  endtask

  always @(posedge clock) begin
    if (!reset_n) begin
      header_expected_cycle = -1;
    end else begin
      // rddata_en timing
      logic enable_expected;
      if (issue_valid && !issue_write) begin
        reads_issued++;
        enable_cycles.push_back(cycle + 2 + int'(trddata_en) / 2);
        enable_cycles.push_back(cycle + 3 + int'(trddata_en) / 2);
        make_cell(issue_slot, issue_header);
      end
      enable_expected = enable_cycles.size() > 0 && enable_cycles[0] == cycle;
      if (enable_expected) begin
        void'(enable_cycles.pop_front());
      end
      if (dfi_rddata_en_p0 !== enable_expected || dfi_rddata_en_p1 !== enable_expected) begin
        fail($sformatf("rddata_en %b%b, expected %b", dfi_rddata_en_p1, dfi_rddata_en_p0, enable_expected));
      end

      // header one cycle after its first word
      if (header_valid) begin
        if (header_expected_cycle != cycle) begin
          fail("header_valid out of place");
        end else begin
          headers_checked++;
          headers_good += header_expected.good;
          if (header_slot !== header_expected.address[8:1] || header_good !== header_expected.good) begin
            fail($sformatf("header slot %0d good %b, expected slot %0d good %b", header_slot,
                           header_good, header_expected.address[8:1], header_expected.good));
          end else if (header_good && (header_bytes !== header_expected.bytes
                                       || header_source !== header_expected.source
                                       || header_cells !== 6'((int'(header_expected.bytes) + 79) / 64))) begin
            fail($sformatf("header bytes %0d cells %0d source %0d, expected %0d source %0d",
                           header_bytes, header_cells, header_source, header_expected.bytes,
                           header_expected.source));
          end
        end
        header_expected_cycle = -1;
      end else if (header_expected_cycle == cycle) begin
        fail("header_valid missing");
        header_expected_cycle = -1;
      end

      // corrected words in command order
      if (reorder_write) begin
        word_t word;
        if (expected_words.size() == 0) begin
          fail("unexpected reorder write");
        end else begin
          word = expected_words.pop_front();
          words_checked++;
          if (reorder_write_address !== word.address) begin
            fail($sformatf("write address %h, expected %h", reorder_write_address, word.address));
          end
          for (int i = 0; i < 4; i++) begin
            if (word.known[i] && reorder_write_data[64*i +: 64] !== word.data[64*i +: 64]) begin
              fail($sformatf("word %h beat %0d data %h, expected %h", word.address, i,
                             reorder_write_data[64*i +: 64], word.data[64*i +: 64]));
            end
          end
          if (int'(ecc_corrected_count) != word.corrected
              || int'(ecc_uncorrectable_count) != word.uncorrectable) begin
            fail($sformatf("counts %0d/%0d, expected %0d/%0d", ecc_corrected_count,
                           ecc_uncorrectable_count, word.corrected, word.uncorrectable));
          end
          if (cell_arrived_valid !== word.second) begin
            fail("cell_arrived not with the second word");
          end else if (word.second && (cell_arrived_slot !== word.address[8:1]
                                       || cell_arrived_error !== word.error)) begin
            fail($sformatf("cell_arrived slot %0d error %b, expected %0d %b", cell_arrived_slot,
                           cell_arrived_error, word.address[8:1], word.error));
          end
          if (word.header) begin
            header_expected = word;
            header_expected_cycle = cycle + 1;
          end
        end
      end else begin
        if (cell_arrived_valid) begin
          fail("cell_arrived without a write");
        end
        if (ecc_corrected_count != 0 || ecc_uncorrectable_count != 0) begin
          fail("counts without a word");
        end
      end
    end
  end

  // cycle count
  always @(posedge clock) begin
    cycle <= reset_n ? cycle + 1 : 0;
  end

  // command stream
  task automatic run_phase(int enable_value, int latency, int commands, int load, int write_percent);
    int spacing;
    trddata_en = 4'(enable_value);
    phy_latency_max = latency;
    reset_n = 1'b0;
    issue_valid = 1'b0;
    issue_write = 1'b0;
    issue_slot = '0;
    issue_header = 1'b0;
    repeat (3) @(posedge clock);
    reset_n <= 1'b1;
    @(posedge clock);
    for (int n = 0; n < commands; n++) begin
      // a column command at most every two cycles
      spacing = $urandom_range(100) < load ? 2 : 2 + $urandom_range(6);
      issue_valid <= 1'b1;
      issue_write <= $urandom_range(99) < write_percent;
      issue_slot <= 8'($urandom);
      issue_header <= $urandom_range(2) == 0;
      @(posedge clock);
      issue_valid <= 1'b0;
      repeat (spacing - 1) @(posedge clock);
    end
    repeat (60) @(posedge clock);
    if (expected_words.size() != 0 || enable_cycles.size() != 0) begin
      fail($sformatf("%0d words and %0d enables left over", expected_words.size(), enable_cycles.size()));
      expected_words.delete();
      enable_cycles.delete();
      read_data.delete();
    end
    $display("phase trddata_en %0d, PHY latency up to %0d: totals %0d reads, %0d words, %0d headers (%0d good), %0d errors",
             enable_value, latency, reads_issued, words_checked, headers_checked, headers_good, errors);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("pbc_dfi_read_tb seed %0d", seed);
    errors = 0;
    run_phase(2, 2, 300, 50, 20);
    run_phase(4, 8, 600, 80, 20);
    run_phase(6, 4, 300, 30, 20);
    run_phase(8, 16, 600, 90, 20);
    run_phase(14, 20, 800, 100, 20);
    run_phase(12, 3, 300, 60, 20);

    // reads back to back at the longest latency that 16 entries cover
    run_phase(14, 21, 600, 100, 0);
    $display("single errors %0d, double errors %0d", singles, doubles);
    if (errors == 0 && headers_good > 0 && headers_checked > headers_good && doubles > 0) begin
      $display("PASS pbc_dfi_read_tb");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL pbc_dfi_read_tb: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
