# Scan shift mode constraints

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# clocks as built, once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift with the reset synchronizers bypassed
# The shift mode times only the chains and the reset pins that test mode connects straight to the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and transitions
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# port groups
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set register_names [lmap port [concat $register_inputs $register_outputs] {get_full_name $port}]
set core_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_clk reg_clk core_rst_n reg_rst_n} && $name ni $register_names} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $register_names} {
    lappend core_outputs $port
  }
}

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set register_outside [at_mean_arrival reg_clk]

# every port on its own clock
set_input_delay {*}$outside -max 16.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_input_delay {*}$register_outside -max 16.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 16.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# crossings between core_clk and reg_clk
# The two chains of different clocks never meet, and the register port's functional crossings pass through synchronizers or
# held data, so each crossing only needs to arrive within one core_clk period of the functional mode and has no hold relation.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# asynchronous resets
# Test mode connects both reset inputs straight to the flops, and they stay inactive while the chains shift, so the raw
# inputs are bounded like the functional ones and have no hold relation to either clock. The input delay of 0 only gives
# the paths a start, so that the bound also reaches the reset synchronizer that takes reg_rst_n as data.
set_input_delay 0.0 -clock core_clk $reset_ports
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
