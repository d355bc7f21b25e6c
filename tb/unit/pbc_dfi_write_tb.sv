// DFI write path unit testbench
module pbc_dfi_write_tb;

  localparam int COMMANDS = 400;

  logic         clock;
  logic         reset_n;
  logic [3:0]   tphy_wrlat;
  logic         issue_valid;
  logic         issue_write;
  logic [7:0]   issue_slot;
  logic         staging_read;
  logic [8:0]   staging_read_address;
  logic [255:0] staging_read_data;
  logic         cell_written_valid;
  logic [7:0]   cell_written_slot;
  logic         dfi_wrdata_en_p0;
  logic         dfi_wrdata_en_p1;
  logic [143:0] dfi_wrdata_p0;
  logic [143:0] dfi_wrdata_p1;

  pbc_dfi_write u_dut (
    .clock(clock),
    .reset_n(reset_n),
    .tphy_wrlat(tphy_wrlat),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_slot(issue_slot),
    .staging_read(staging_read),
    .staging_read_address(staging_read_address),
    .staging_read_data(staging_read_data),
    .cell_written_valid(cell_written_valid),
    .cell_written_slot(cell_written_slot),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1)
  );

  initial begin
    clock = 1'b0;
    forever #4 clock = ~clock;
  end

  // staging model: eight SRAMs, read data two cycles after the read
  logic [31:0] sram [8][512];
  logic [31:0] sram_output [8];
  logic [31:0] sram_capture [8];

  always @(posedge clock) begin
    for (int s = 0; s < 8; s++) begin
      if (staging_read) begin
        sram_output[s] <= sram[s][staging_read_address];
      end
      sram_capture[s] <= sram_output[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      staging_read_data[32*s +: 32] = sram_capture[s];
    end
  end

  // reference Hsiao columns by subsets in colexicographic order
  logic [7:0] reference_column [64];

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
  endtask

  function automatic logic [71:0] reference_beat(logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      if (data[j]) begin
        check = check ^ reference_column[j];
      end
    end
    return {check, data};
  endfunction

  // DRAM beat i of a staging word: SRAM 2i low half, SRAM 2i+1 high half
  function automatic logic [71:0] expected_beat(int address, int i);
    return reference_beat({sram[2*i + 1][address], sram[2*i][address]});
  endfunction

  // expected events by cycle
  int cycle;
  int errors;
  int expected_read [int];
  int expected_written [int];
  int expected_data [int];
  int data_words;

  task automatic expect_write(int issue_cycle, int slot);
    int d;
    d = (int'(tphy_wrlat) + 1) / 2;
    if (expected_read.exists(issue_cycle + d - 1) || expected_read.exists(issue_cycle + d)) begin
      $fatal(1, "stimulus error: overlapping staging reads at cycle %0d", issue_cycle);
    end
    expected_read[issue_cycle + d - 1] = 2 * slot;
    expected_read[issue_cycle + d] = 2 * slot + 1;
    expected_written[issue_cycle + d + 1] = slot;
    expected_data[issue_cycle + d + 2] = 2 * slot;
    expected_data[issue_cycle + d + 3] = 2 * slot + 1;
  endtask

  // compare every output of this cycle
  task automatic check_cycle();
    if (expected_read.exists(cycle)) begin
      if (!staging_read || staging_read_address !== 9'(expected_read[cycle])) begin
        $error("cycle %0d: staging read %b address %0d, expected address %0d", cycle, staging_read, staging_read_address, expected_read[cycle]);
        errors++;
      end
      expected_read.delete(cycle);
    end else if (staging_read !== 1'b0) begin
      $error("cycle %0d: unexpected staging read of %0d", cycle, staging_read_address);
      errors++;
    end

    if (expected_written.exists(cycle)) begin
      if (!cell_written_valid || cell_written_slot !== 8'(expected_written[cycle])) begin
        $error("cycle %0d: cell written %b slot %0d, expected slot %0d", cycle, cell_written_valid, cell_written_slot, expected_written[cycle]);
        errors++;
      end
      expected_written.delete(cycle);
    end else if (cell_written_valid !== 1'b0) begin
      $error("cycle %0d: unexpected cell written of slot %0d", cycle, cell_written_slot);
      errors++;
    end

    if (expected_data.exists(cycle)) begin
      int address;
      address = expected_data[cycle];
      if (dfi_wrdata_en_p0 !== 1'b1 || dfi_wrdata_en_p1 !== 1'b1) begin
        $error("cycle %0d: write data enables %b %b, expected 1 1", cycle, dfi_wrdata_en_p0, dfi_wrdata_en_p1);
        errors++;
      end
      if (dfi_wrdata_p0 !== {expected_beat(address, 1), expected_beat(address, 0)}) begin
        $error("cycle %0d: phase 0 data %h, expected word %0d %h", cycle, dfi_wrdata_p0, address, {expected_beat(address, 1), expected_beat(address, 0)});
        errors++;
      end
      if (dfi_wrdata_p1 !== {expected_beat(address, 3), expected_beat(address, 2)}) begin
        $error("cycle %0d: phase 1 data %h, expected word %0d %h", cycle, dfi_wrdata_p1, address, {expected_beat(address, 3), expected_beat(address, 2)});
        errors++;
      end
      data_words++;
      expected_data.delete(cycle);
    end else if (dfi_wrdata_en_p0 !== 1'b0 || dfi_wrdata_en_p1 !== 1'b0) begin
      $error("cycle %0d: unexpected write data enables %b %b", cycle, dfi_wrdata_en_p0, dfi_wrdata_en_p1);
      errors++;
    end
  endtask

  // one cycle: drive after the falling edge, then check
  task automatic step(logic valid, logic write, logic [7:0] slot);
    @(negedge clock);
    cycle++;
    issue_valid = valid;
    issue_write = write;
    issue_slot = slot;
    if (valid && write) begin
      expect_write(cycle, int'(slot));
    end
    #1;
    check_cycle();
  endtask

  // commands at least two cycles apart, back to back or with gaps, reads mixed in
  task automatic run_latency(logic [3:0] latency, int back_to_back_percent);
    int start_words;
    tphy_wrlat = latency;
    start_words = data_words;
    for (int n = 0; n < COMMANDS; n++) begin
      logic write;
      write = ($urandom_range(99) < 80);
      step(1'b1, write, 8'($urandom()));
      step(1'b0, 1'b0, 8'($urandom()));
      if ($urandom_range(99) >= back_to_back_percent) begin
        repeat ($urandom_range(3)) begin
          step(1'b0, 1'b0, 8'($urandom()));
        end
      end
    end
    repeat (24) begin
      step(1'b0, 1'b0, 8'd0);
    end
    if (expected_read.size() != 0 || expected_written.size() != 0 || expected_data.size() != 0) begin
      $error("tphy_wrlat %0d: %0d reads, %0d written, %0d data words never seen", latency, expected_read.size(), expected_written.size(), expected_data.size());
      errors++;
    end
    $display("tphy_wrlat %0d: %0d data words checked, %0d errors so far", latency, data_words - start_words, errors);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    data_words = 0;
    build_columns();
    for (int s = 0; s < 8; s++) begin
      for (int a = 0; a < 512; a++) begin
        sram[s][a] = $urandom();
      end
    end
    for (int s = 0; s < 8; s++) begin
      sram_output[s] = '0;
      sram_capture[s] = '0;
    end
    reset_n = 1'b0;
    tphy_wrlat = 4'd3;
    issue_valid = 1'b0;
    issue_write = 1'b0;
    issue_slot = '0;
    repeat (4) @(negedge clock);

    // outputs idle in reset
    if (staging_read !== 1'b0 || cell_written_valid !== 1'b0 || dfi_wrdata_en_p0 !== 1'b0 || dfi_wrdata_en_p1 !== 1'b0 || dfi_wrdata_p0 !== '0) begin
      $error("outputs not idle in reset");
      errors++;
    end
    reset_n = 1'b1;

    // back-to-back writes only, then mixed traffic
    $display("back-to-back writes at tphy_wrlat 1, 3, 7 and 15");
    run_latency(4'd1, 100);
    run_latency(4'd3, 100);
    run_latency(4'd7, 100);
    run_latency(4'd15, 100);
    $display("mixed writes, reads and gaps");
    run_latency(4'd1, 50);
    run_latency(4'd3, 50);
    run_latency(4'd7, 50);
    run_latency(4'd5, 30);

    if (data_words == 0) begin
      $error("no write data was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pbc_dfi_write_tb: %0d data words", data_words);
    end else begin
      $fatal(1, "FAIL pbc_dfi_write_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
