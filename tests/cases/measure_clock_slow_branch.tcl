# Slow clock branch for the clock measurement

# the two buffers above the B_CLK pin of staging SRAM 0
set pin [get_pins {u_staging.gen_sram[0].u_sram.u_macro/B_CLK}]
set buffers {}
for {set level 0} {$level < 2} {incr level} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "slow branch: no single driver above [get_full_name $pin]"
  }
  set buffer [get_cells -of_objects $driver]
  lappend buffers $buffer
  set pin [get_pins -of_objects $buffer -filter "direction == input"]
}

# delay cells in their place hold back the SRAM's clock, on the extracted wires
foreach buffer $buffers {
  puts "slow branch: [get_full_name $buffer] turned from [get_property $buffer ref_name] into sg13g2_dlygate4sd3_1"
  replace_cell $buffer sg13g2_dlygate4sd3_1
}
