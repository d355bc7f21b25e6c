# Flow additions to the functional constraints

# scan enable free
# Hold repair reaches the shift paths only while scan_en may toggle, so the flow times both of its values. The sign-off
# modes hold it at 0 and 1.
unset_case_analysis [get_ports scan_en]

# scan enable at the shift clock
# scan_en changes only between shifts, so its paths get the 40 ns of the shift mode, five core_clk periods, and the
# hold check stays at the launching edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# scan enable on the clock of each chain
# scan_en is timed against reg_clk at the reg_clk chain and against core_clk at the others, never as a crossing.
set_input_delay {*}$register_outside -max 4.4 -add_delay [get_ports scan_en]
set_input_delay {*}$register_outside -min 0.0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
