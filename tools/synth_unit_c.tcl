# Synthesis of one unit, revision C

# output folder, top module, file list, threads, then top-level parameters (NAME=VALUE words)
lassign $argv out_dir top file_list threads
set parameters {}
foreach setting [lrange $argv 4 end] {
  lappend parameters -parameter $setting
}
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sources
set channel [open $file_list]
set sources {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $channel
puts "synthesis: $top from [llength $sources] source files, parameters [expr {[llength $parameters] ? [lrange $argv 4 end] : {as in the RTL}}]"

# slow corner cells, then the SRAMs
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# technology wires in place of the wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# cells as for the whole block
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# design
read_rtl -top $top -arrays bits {*}$parameters {*}$sources
set_keep_hierarchy -all -across
set_thread_count $threads

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates of at most eight registers
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# constraints of a unit
read_sdc constraints/unit_c.sdc

# synthesis
synthesize
report_results

# netlist and reports
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt
report_results > $out_dir/results.txt
