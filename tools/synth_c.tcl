# Synthesis of pbc, revision C

# output folder, and a file list in place of design.json's files
set out_dir [lindex $argv 0]
set file_list [lindex $argv 1]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sources
if {$file_list ne ""} {
  set channel [open $file_list]
  set sources {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend sources $line
    }
  }
  close $channel
} else {
  set channel [open design.json]
  set design [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> quoted]} {
    error "design.json names no files"
  }
  set sources [regexp -all -inline {[^",\s]+} $quoted]
}
puts "synthesis: [llength $sources] source files"

# slow corner cells, then the SRAMs
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# technology wires in place of the wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# cells
# Only flops with a scan twin of the same pins are mapped, so that the layout can swap each one to sg13g2_sdfrbpq.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# design, with top-level parameters from SYNTH_PARAMETERS (NAME=VALUE words)
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
puts "synthesis: parameters [expr {[llength $parameters] ? [string trim $::env(SYNTH_PARAMETERS)] : {as in the RTL}}]"
# Bits of unpacked arrays are numbered over the whole array, first element highest (head_pointer[47] for
# head_pointer[0][5]), as the sign-off RTL check reads the source. Named by element, the flops of a one-bit array
# such as stage_valid paired with the mirrored element. The equivalence reference has to be read the same way.
read_rtl -top pbc -arrays bits {*}$parameters {*}$sources
set_keep_hierarchy -all -across
set_thread_count 8

# registers as written
# The sign-off RTL check pairs registers by name, so none is dropped or joined for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# Each enable gets gates of at most eight registers, the kit's fanout limit on clock nets, so that no gate needs a
# tree behind it. The layout ties every gate's test enable to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

# constraints
read_sdc -read_dir /opt/signoff constraints/func_c.sdc

# reset inputs timed as plain inputs
# Synthesis takes every register whose reset pin a bounded path reaches as untimed, and then gates none of their
# enables. The reset inputs reach the registers only through the test-mode bypass, which the functional mode holds
# off, so dropping their setup bound here changes no path that sign-off times.
unset_path_exceptions -setup -from [get_ports {core_rst_n reg_rst_n}]

# stages and hints for the equivalence check
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results

# netlist and reports
write_netlist -flat -paths $out_dir/pbc.v
report_cell_usage > $out_dir/cell_usage.txt
report_results > $out_dir/results.txt

# cells without the mapper's buffers, by unit
set units {}
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name /.] 0]
  if {![string match u_* $unit] || $unit eq $name} {
    set unit top
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 area 0.0 buffers 0 buffer_area 0.0}
  }
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[get_property $cell is_buffer]} {
    dict set units $unit buffers [expr {[dict get $units $unit buffers] + 1}]
    dict set units $unit buffer_area [expr {[dict get $units $unit buffer_area] + $area}]
  } else {
    dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
    dict set units $unit area [expr {[dict get $units $unit area] + $area}]
  }
}

set channel [open $out_dir/cell_counts.txt w]
puts $channel [format "%-14s %10s %14s %10s %14s" unit cells area_um2 buffers buffer_um2]
set total_cells 0
set total_area 0.0
set total_buffers 0
foreach unit [lsort [dict keys $units]] {
  set figures [dict get $units $unit]
  puts $channel [format "%-14s %10d %14.1f %10d %14.1f" $unit [dict get $figures cells] [dict get $figures area] \
    [dict get $figures buffers] [dict get $figures buffer_area]]
  incr total_cells [dict get $figures cells]
  incr total_buffers [dict get $figures buffers]
  set total_area [expr {$total_area + [dict get $figures area]}]
}
puts $channel [format "%-14s %10d %14.1f %10d" total $total_cells $total_area $total_buffers]
puts $channel [format "%-14s %10d %14.1f" macros $macros $macro_area]
close $channel
puts "synthesis: $total_cells cells, [format %.0f $total_area] um2, without $total_buffers buffers and $macros SRAMs"
