# Functional mode constraints

# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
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

# test ports held functional
# Scan shift and the reset bypass are timed in the shift mode, so both controls are held inactive here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and transitions
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# port groups
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* credit[*]}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]

# chains 0 to 15 shift on core_clk, chain 16 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set core_scan_outputs [get_ports $core_scan_out]
set register_scan_input [get_ports {scan_in[16]}]
set register_scan_output [get_ports {scan_out[16]}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set register_outside [at_mean_arrival reg_clk]

# DDR2 PHY interface
set_input_delay {*}$outside -max 3.6 $dfi_inputs
set_input_delay {*}$outside -min 0.0 $dfi_inputs
set_output_delay {*}$outside -max 2.8 $dfi_outputs
set_output_delay {*}$outside -min 0.0 $dfi_outputs

# packet streams and egress credits
set_input_delay {*}$outside -max 4.4 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 4.4 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# register port
set_input_delay {*}$register_outside -max 16.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 16.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# scan and test ports
set_input_delay {*}$outside -max 4.4 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 4.4 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set_input_delay {*}$register_outside -max 4.4 $register_scan_input
set_input_delay {*}$register_outside -min 0.0 $register_scan_input
set_output_delay {*}$register_outside -max 4.4 $register_scan_output
set_output_delay {*}$register_outside -min 0.0 $register_scan_output

# crossings between core_clk and reg_clk
# The register port's request and acknowledge pass through two-stage synchronizers, and its address and data are held stable
# until the acknowledge returns, so each crossing only needs to arrive within one core_clk period and has no hold relation.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers in their own domain, so the raw inputs are
# bounded to one core_clk period and have no hold relation to either clock. The input delay of 0 only gives the paths a
# start, so that the bound also reaches the synchronizer that takes reg_rst_n as data.
set_input_delay 0.0 -clock core_clk $reset_ports
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
