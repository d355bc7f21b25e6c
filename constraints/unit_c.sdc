# Unit constraints, revision C

# clock
# The SEC-DED units have no clock port, so their clock is virtual and times them from input to output.
set clock_port [get_ports -quiet clock]
if {[llength $clock_port] > 0} {
  create_clock -name clock -period 8.0 $clock_port
} else {
  create_clock -name clock -period 8.0
}
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]

# test enable held functional
set_case_analysis 0 [get_ports -quiet test_enable]

# drivers, loads and transitions
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_transition 0.8 [current_design]

# inputs and outputs at the clock edge
# Inside pbc a unit's ports meet registers of other units and of the reset synchronizers. The reset input is timed
# as a plain input with no bound of its own, because synthesis gates no enable behind a reset under a path exception.
set_input_delay 0.0 -clock clock [all_inputs -no_clocks]
set_output_delay 0.0 -clock clock [all_outputs]
