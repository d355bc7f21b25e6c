// Enable duty probe
module pbc_power_probe;
  timeunit 1ns;
  timeprecision 1ps;

  pbc_tb bench ();

  longint unsigned edges = 0;
  longint unsigned reset_edges = 0;

  // counters of the netlist's enable terms, at each core_clk rising edge
  `include "power_terms.svh"

  always @(posedge bench.core_clk) begin
    edges += 1;
    if (!bench.core_rst_n) begin
      reset_edges += 1;
    end
  end

  // counts for the sizing
  final begin
    string path;
    int file;
    if (!$value$plusargs("power_counts=%s", path)) begin
      path = "power_counts.txt";
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("power probe: cannot write %s", path);
      $fatal(1);
    end
    $fwrite(file, "edges %0d\n", edges);
    $fwrite(file, "reset_edges %0d\n", reset_edges);
    for (int index = 0; index < TERMS; index++) begin
      $fwrite(file, "term %0d %0d\n", index, high[index]);
    end
    $fwrite(file, "end %0d\n", TERMS);
    $fclose(file);
    $display("power probe: %0d core_clk edges, %0d terms in %s", edges, TERMS, path);
  end

endmodule
