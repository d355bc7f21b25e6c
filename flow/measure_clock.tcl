# Clock insertion delay and skew

# limits in ns
set insertion_limit 3.0
set skew_limit 0.6
set port_register_limit 0.3
set judged_clocks {core_clk reg_clk}
set measured_clocks {core_clk reg_clk}

# design facts the measurement relies on
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_count 24
set sram_clock_pins {A_CLK B_CLK}
set non_data_inputs {core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode}
set pass_through_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

set misses 0
set started [clock milliseconds]

proc say {text} {
  global started
  puts [format "measure_clock: %6.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
}

proc miss {text} {
  global misses
  incr misses
  say "MISS $text"
}

proc stop {text} {
  say "FAIL, cannot measure: $text"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
  return $path
}

proc ns {value} {
  format %.3f $value
}

# corner and inputs
if {![info exists ::env(MEASURE_CORNER)]} {
  stop "MEASURE_CORNER is not set (slow or fast)"
}
set corner $::env(MEASURE_CORNER)
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
  stop "corner $corner is neither slow nor fast"
}
lassign [dict get $corner_libraries $corner] cell_library sram_suffix
if {![info exists ::env(MEASURE_DEF)]} {
  stop "MEASURE_DEF is not set"
}
set def [readable $::env(MEASURE_DEF)]
set sdc [readable [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rules [readable $platform/rcx_patterns.rules]
set output [expr {[info exists ::env(MEASURE_OUT)] ? $::env(MEASURE_OUT) : "build/measure"}]
say "corner $corner, layout $def"

# cells and SRAMs
read_lef [readable $platform/lef/sg13g2_tech.lef]
read_lef [readable $platform/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  read_lef [readable $sram_views/lef/$master.lef]
}
read_liberty [readable $platform/lib/$cell_library.lib]
foreach master $sram_masters {
  read_liberty [readable $sram_views/lib/$master$sram_suffix.lib]
}
set loaded [lmap library [get_libs *] {get_name $library}]
foreach wanted [concat $cell_library [lmap master $sram_masters {string cat $master $sram_suffix}]] {
  if {$wanted ni $loaded} {
    stop "Liberty library $wanted of the $corner corner did not load (loaded: $loaded)"
  }
}
say "Liberty of the $corner corner: [join $loaded {, }]"

# routed layout
say "reading the DEF"
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "the DEF holds no instances"
}

# parasitics from the routed wires
# The timer sees the extracted wires only once they are read back from a SPEF file.
say "extracting parasitics with [file tail $rules]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir $output
set spef $output/clock_${corner}_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef

# constraints with the tree built
set ::clock_tree_built 1
say "reading $sdc"
read_sdc $sdc
foreach clock_name $measured_clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    stop "clock $clock_name is not defined by $sdc"
  }
  if {![$clock is_propagated]} {
    stop "clock $clock_name is not propagated"
  }
}

# derated arrivals, for comparison only
set derated {}
foreach clock_name $measured_clocks {
  set pins [all_registers -clock $clock_name -clock_pins -edge_triggered]
  if {[llength $pins]} {
    set rise [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
    set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set late [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    dict set derated $clock_name [list [expr {$early - $rise}] [expr {$late - $rise}]]
  }
}

# arrivals as built
# The limits hold the clock edge as the tree delivers it, so the derates of the constraints are removed.
unset_timing_derate

# edits of a test case
if {[info exists ::env(MEASURE_CASE)]} {
  say "applying the test case [readable $::env(MEASURE_CASE)]"
  source $::env(MEASURE_CASE)
}

# unannotated clock nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated_clock_drivers 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [sta::is_clock $pin]} {
      incr unannotated_clock_drivers
    }
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no parasitic annotation report"
}
say "$unannotated unannotated drivers, $unannotated_clock_drivers of them on clock nets"
if {$unannotated_clock_drivers} {
  stop "$unannotated_clock_drivers clock net drivers have no parasitics"
}

# clock pins of registers and SRAMs
say "timing the clock network"
set arrival {}
set clock_of {}
set register_of {}
set spread 0.0
foreach clock_name $measured_clocks {
  set clock [get_clocks $clock_name]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set pins [all_registers -clock $clock_name -clock_pins -edge_triggered]
  if {[llength $pins] == 0} {
    stop "no register clock pins on $clock_name"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late - $rise < 0 || $late - $rise > [get_property $clock period]} {
      stop "$name has no arrival of the rising edge of $clock_name ($late)"
    }
    set spread [expr {max($spread, $late - [get_property $pin arrival_min_rise])}]
    dict set arrival $name [expr {$late - $rise}]
    dict set clock_of $name $clock_name
    dict set register_of [get_full_name [get_cells -of_objects $pin]] $name
  }
}
say "[dict size $arrival] clock pins, early and late arrivals at most [ns $spread] ns apart"

# SRAMs from the layout
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [string map {\\ {}} [$inst getName]]
  }
}
set srams [lsort $srams]
if {[llength $srams] != $sram_count} {
  stop "[llength $srams] SRAMs in the layout, not $sram_count"
}
set sram_pins {}
foreach sram $srams {
  foreach pin_name $sram_clock_pins {
    set name $sram/$pin_name
    if {![dict exists $arrival $name]} {
      stop "$name is reached by none of $measured_clocks"
    }
    dict set sram_pins $name 1
  }
}

# arrivals per clock
puts ""
puts [format "%-9s %8s %6s %8s %8s %8s %8s %8s %8s %8s %8s" clock pins SRAM min mean max skew "reg mean" "id limit" "sk limit" verdict]
set register_mean {}
foreach clock_name $measured_clocks {
  set times {}
  set register_times {}
  set sram_pin_count 0
  dict for {name time} $arrival {
    if {[dict get $clock_of $name] ne $clock_name} {
      continue
    }
    lappend times $time
    if {[dict exists $sram_pins $name]} {
      incr sram_pin_count
    } else {
      lappend register_times $time
    }
  }
  if {![llength $register_times]} {
    stop "$clock_name reaches SRAMs only"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  dict set register_mean $clock_name [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set verdict report
  if {$clock_name in $judged_clocks} {
    set verdict pass
    if {$high > $insertion_limit} {
      set verdict fail
    }
    if {$skew > $skew_limit} {
      set verdict fail
    }
  }
  puts [format "%-9s %8d %6d %8s %8s %8s %8s %8s %8s %8s %8s" $clock_name [llength $times] $sram_pin_count \
    [ns $low] [ns $mean] [ns $high] [ns $skew] [ns [dict get $register_mean $clock_name]] \
    [ns $insertion_limit] [ns $skew_limit] $verdict]
  dict set summary $clock_name [list $low $high $skew]
}
puts ""
foreach clock_name $measured_clocks {
  lassign [dict get $summary $clock_name] low high skew
  set early_pin ""
  set late_pin ""
  dict for {name time} $arrival {
    if {[dict get $clock_of $name] eq $clock_name} {
      if {$time == $low && $early_pin eq ""} {
        set early_pin $name
      }
      if {$time == $high && $late_pin eq ""} {
        set late_pin $name
      }
    }
  }
  say "$clock_name earliest [ns $low] ns at $early_pin, latest [ns $high] ns at $late_pin"
  if {[dict exists $derated $clock_name]} {
    lassign [dict get $derated $clock_name] early late
    say "$clock_name with the constraints' derates, not judged: earliest [ns $early] ns, latest [ns $late] ns, skew [ns [expr {$late - $early}]] ns"
  }
  if {$clock_name in $judged_clocks} {
    if {$high > $insertion_limit} {
      miss "$clock_name insertion delay [ns $high] ns over [ns $insertion_limit] ns at $late_pin"
    }
    if {$skew > $skew_limit} {
      miss "$clock_name skew [ns $skew] ns over [ns $skew_limit] ns"
    }
  }
}

# capture flops behind each SRAM output, through buffers only
proc capture_flops {pin depth} {
  global register_of pass_through_cells
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $depth > 8} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set cell_name [get_full_name $cell]
    if {[dict exists $register_of $cell_name] && [get_property $load lib_pin_name] eq "D"} {
      lappend found [dict get $register_of $cell_name]
      continue
    }
    set reference [get_property $cell ref_name]
    foreach pattern $pass_through_cells {
      if {[string match $pattern $reference]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend found {*}[capture_flops $output [expr {$depth + 1}]]
        }
        break
      }
    }
  }
  return $found
}

# SRAM clock against its capture flops
say "tracing the SRAMs' read data to their capture flops"
puts ""
puts [format "%-44s %7s %7s %5s %6s %8s %9s" SRAM A_CLK B_CLK port flops "flop mean" "SRAM-flop"]
set leads {}
foreach sram $srams {
  set a_clock [dict get $arrival $sram/A_CLK]
  set b_clock [dict get $arrival $sram/B_CLK]
  set measured 0
  foreach port {A B} {
    set flops {}
    foreach pin [get_pins -quiet $sram/${port}_DOUT*] {
      lappend flops {*}[capture_flops $pin 0]
    }
    set flops [lsort -unique $flops]
    if {![llength $flops]} {
      continue
    }
    set flop_mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {dict get $arrival $flop}]] / [llength $flops]}]
    set lead [expr {[dict get $arrival $sram/${port}_CLK] - $flop_mean}]
    lappend leads $lead
    puts [format "%-44s %7s %7s %5s %6d %8s %9s" $sram [ns $a_clock] [ns $b_clock] $port [llength $flops] [ns $flop_mean] [ns $lead]]
    incr measured
  }
  if {!$measured} {
    stop "$sram has no capture flops on its read data"
  }
}
say "SRAM clock minus capture flops: [ns [tcl::mathfunc::min {*}$leads]] to [ns [tcl::mathfunc::max {*}$leads]] ns (the plan aims at about -0.3)"

# port registers
# A register on a port path takes an input port's data at its D pin through any logic, or drives an output port.
say "finding the port registers"
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $non_data_inputs} {
    lappend data_inputs $port
  }
}
if {![llength $data_inputs]} {
  stop "no data input ports"
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  set cell_name [get_full_name [get_cells -quiet -of_objects $pin]]
  if {[dict exists $register_of $cell_name] && [get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers [dict get $register_of $cell_name] input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name $pin]
  if {[dict exists $arrival $name] && ![dict exists $sram_pins $name]} {
    dict set port_registers $name [expr {[dict exists $port_registers $name] ? "both" : "output"}]
  }
}

puts ""
puts [format "%-9s %8s %8s %10s %10s %10s %8s %8s" clock inputs outputs "reg mean" earliest latest limit verdict]
set port_misses {}
foreach clock_name $measured_clocks {
  set counts {input 0 output 0 both 0}
  set offsets {}
  set clock_misses 0
  dict for {name side} $port_registers {
    if {[dict get $clock_of $name] ne $clock_name} {
      continue
    }
    dict incr counts $side
    set offset [expr {[dict get $arrival $name] - [dict get $register_mean $clock_name]}]
    lappend offsets $offset
    if {$clock_name in $judged_clocks && abs($offset) > $port_register_limit} {
      lappend port_misses [list [expr {abs($offset)}] $offset $name $side]
      incr clock_misses
    }
  }
  if {![llength $offsets]} {
    stop "no port registers found on $clock_name"
  }
  set verdict [expr {$clock_name ni $judged_clocks ? "report" : ($clock_misses ? "fail" : "pass")}]
  puts [format "%-9s %8d %8d %10s %10s %10s %8s %8s" $clock_name \
    [expr {[dict get $counts input] + [dict get $counts both]}] [expr {[dict get $counts output] + [dict get $counts both]}] \
    [ns [dict get $register_mean $clock_name]] [ns [tcl::mathfunc::min {*}$offsets]] [ns [tcl::mathfunc::max {*}$offsets]] \
    [ns $port_register_limit] $verdict]
}
puts ""

# worst port registers first
set shown 0
foreach entry [lsort -real -decreasing -index 0 $port_misses] {
  lassign $entry distance offset name side
  if {[incr shown] <= 20} {
    miss "port register $name ($side) [ns $offset] ns from the mean"
  } else {
    incr misses
  }
}
if {$shown > 20} {
  say "[expr {$shown - 20}] more port registers off the mean"
}

if {$misses} {
  say "FAIL ($corner), $misses misses"
  exit 1
}
say "PASS ($corner)"
