# Damaged constraints for the routed layout check

# a port that does not exist
set_false_path -from [get_ports no_such_port]

# margins that no layout meets
set_clock_uncertainty -setup 1.0 [get_clocks core_clk]
set_clock_uncertainty -hold 0.3 [get_clocks core_clk]
