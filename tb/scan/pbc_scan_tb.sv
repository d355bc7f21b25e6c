// Scan shift test
module pbc_scan_tb;

  localparam int CHAINS = 17;
  localparam int OBSERVED = 64;
  localparam int MARKER = 8;

  // clocks and resets
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b1;

  // register port
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [9:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  // scan
  logic          scan_en = 1'b1;
  logic          test_mode = 1'b1;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  // DFI command
  logic [13:0]   dfi_address_p0;
  logic [13:0]   dfi_address_p1;
  logic [2:0]    dfi_bank_p0;
  logic [2:0]    dfi_bank_p1;
  logic          dfi_cs_n_p0;
  logic          dfi_cs_n_p1;
  logic          dfi_ras_n_p0;
  logic          dfi_ras_n_p1;
  logic          dfi_cas_n_p0;
  logic          dfi_cas_n_p1;
  logic          dfi_we_n_p0;
  logic          dfi_we_n_p1;
  logic          dfi_cke_p0;
  logic          dfi_cke_p1;
  logic          dfi_odt_p0;
  logic          dfi_odt_p1;
  logic          dfi_init_start;
  logic          dfi_init_complete = 1'b0;

  // DFI write data
  logic          dfi_wrdata_en_p0;
  logic          dfi_wrdata_en_p1;
  logic [143:0]  dfi_wrdata_p0;
  logic [143:0]  dfi_wrdata_p1;

  // DFI read data
  logic          dfi_rddata_en_p0;
  logic          dfi_rddata_en_p1;
  logic [143:0]  dfi_rddata_w0 = '0;
  logic [143:0]  dfi_rddata_w1 = '0;
  logic          dfi_rddata_valid_w0 = 1'b0;
  logic          dfi_rddata_valid_w1 = 1'b0;

  // ingress stream
  logic [127:0]  s_axis_tdata = '0;
  logic [15:0]   s_axis_tkeep = '0;
  logic          s_axis_tlast = 1'b0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic [2:0]    s_axis_tid = '0;
  logic [2:0]    s_axis_tdest = '0;

  // egress stream
  logic [127:0]  m_axis_tdata;
  logic [15:0]   m_axis_tkeep;
  logic          m_axis_tlast;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b0;
  logic [2:0]    m_axis_tid;
  logic [2:0]    m_axis_tdest;
  logic          m_axis_tuser;

  // egress credits
  logic [7:0]    credit = '0;

  pbc dut (.*);

  // The pattern repeats 0011 with one inverted bit, at a different place on each chain, so that a chain that is
  // stuck, cut, longer or shorter by any count, or crossed with another, shows a wrong bit at scan_out.
  function automatic logic pattern_bit(int chain, int index);
    return logic'((index % 4) >= 2) ^ logic'(index == MARKER + chain);
  endfunction

  int length [CHAINS];
  int errors [CHAINS];
  int longest;
  int cycles;
  int flops;
  int failed;

  string chain_list;
  string line;
  int file;
  int chain_index;

  initial begin
    // chain lengths from the chain list, one line a flop
    if (!$value$plusargs("chain_list=%s", chain_list)) begin
      $display("SCAN FLUSH FAIL: no chain list given (+chain_list=FILE)");
      $fatal(1);
    end
    file = $fopen(chain_list, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot read %s", chain_list);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      errors[chain] = 0;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[0] != "#") begin
        if ($sscanf(line, "%d", chain_index) != 1 || chain_index < 0 || chain_index >= CHAINS) begin
          $display("SCAN FLUSH FAIL: bad line in %s: %s", chain_list, line);
          $fatal(1);
        end
        length[chain_index]++;
      end
    end
    $fclose(file);

    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FLUSH FAIL: chain %0d is not in %s", chain, chain_list);
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
    end
    cycles = longest + OBSERVED;
    $display("scan flush: %0d chains, %0d flops, longest %0d, %0d shift cycles at 40 ns", CHAINS, flops, longest,
      cycles);

    // shift, with scan_in set while both clocks are low and scan_out read before the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < length[chain] + OBSERVED) ? pattern_bit(chain, cycle) : 1'b0;
      end
      #10;
      core_clk = 1'b1;
      reg_clk = 1'b1;
      #20;
      core_clk = 1'b0;
      reg_clk = 1'b0;
      #5;

      // after rising edge cycle + 1, a chain of length L shows the bit that went in at edge cycle + 1 - L
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle + 1 - length[chain];
        if (index >= 0 && index < OBSERVED && scan_out[chain] !== pattern_bit(chain, index)) begin
          if (errors[chain] < 4) begin
            $display("scan flush: chain %0d bit %0d after %0d shifts is %b, expected %b", chain, index, cycle + 1,
              scan_out[chain], pattern_bit(chain, index));
          end
          errors[chain]++;
        end
      end
      #5;
      if ((cycle + 1) % 256 == 0) begin
        $display("scan flush: %0d of %0d shifts", cycle + 1, cycles);
      end
    end

    // result per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %2d, %4d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
        OBSERVED);
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    $display("scan flush: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains broken", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d flops", CHAINS, flops);
    $finish;
  end

endmodule
