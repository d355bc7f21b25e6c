# Outline, hold buffers and IR drop

# limits
set start_utilization 0.62
set utilization_tolerance 0.005
set aspect_ratio 3.5
set aspect_tolerance 0.02
set hold_share_limit 0.02
set ir_drop_limit 0.03
set supply 1.2

# naming and cell classes in the routed layout
set hold_prefix hold
set delay_cells {sg13g2_dlygate*}
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set misses 0
set started [clock milliseconds]

proc say {text} {
  global started
  puts [format "measure_layout: %6.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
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

proc percent {fraction} {
  format %.2f [expr {100.0 * $fraction}]
}

# inputs
foreach variable {MEASURE_DEF MEASURE_CELLS MEASURE_LOGS} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set def [readable $::env(MEASURE_DEF)]
set cell_counts [readable $::env(MEASURE_CELLS)]
set logs $::env(MEASURE_LOGS)
set sdc [readable [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
say "layout $def"

# cells and SRAMs at the typical corner, which sets the power
read_lef [readable $platform/lef/sg13g2_tech.lef]
read_lef [readable $platform/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  read_lef [readable $sram_views/lef/$master.lef]
}
read_liberty [readable $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  read_liberty [readable $sram_views/lib/${master}_typ_1p20V_25C.lib]
}

say "reading the DEF"
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "the DEF holds no instances"
}

# edits of a test case
if {[info exists ::env(MEASURE_CASE)]} {
  say "applying the test case [readable $::env(MEASURE_CASE)]"
  source $::env(MEASURE_CASE)
}

# outline
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  stop "the core area is empty"
}

# areas by kind of instance
set cell_area 0.0
set macro_area 0.0
set filler_area 0.0
set hold_area 0.0
set hold_count 0
set delay_area 0.0
set delay_count 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set filler_area [expr {$filler_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp "^${hold_prefix}\[0-9\]+\$" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    continue
  }
  foreach pattern $delay_cells {
    if {[string match $pattern $master_name]} {
      set delay_area [expr {$delay_area + $area}]
      incr delay_count
    }
  }
}
if {$cell_area <= 0 || $macros == 0} {
  stop "no standard cells or no SRAMs in the layout"
}

# synthesized cell area that set the outline
set synthesized ""
set channel [open $cell_counts]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "total"} {
    set synthesized [lindex $line 2]
  }
}
close $channel
if {![string is double -strict $synthesized]} {
  stop "no total cell area in $cell_counts"
}

set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set start [expr {($synthesized + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]

# hold buffers that the logs report
set logged 0
set log_files [glob -nocomplain -directory $logs *.log]
if {![llength $log_files]} {
  stop "no flow logs in $logs"
}
foreach log $log_files {
  set channel [open $log]
  foreach count [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
    if {[string is integer -strict $count]} {
      incr logged $count
    }
  }
  close $channel
}
say "the flow logs report $logged hold buffers inserted, the layout has $hold_count instances named $hold_prefix<n>"
if {$logged > 0 && $hold_count == 0} {
  stop "the logs report hold buffers, but no instance is named $hold_prefix<n>"
}
set hold_share [expr {$hold_area / $cell_area}]

# power at the typical corner
# The inputs toggle at the timer's default activity, 0.1 per cycle with a duty of 0.5, since no workload activity is read.
set ::clock_tree_built 1
say "reading $sdc"
read_sdc $sdc
if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
  say "reading parasitics [readable $::env(MEASURE_SPEF)]"
  read_spef $::env(MEASURE_SPEF)
  set wires "with the wires of [file tail $::env(MEASURE_SPEF)]"
} else {
  set wires "without wire capacitance"
}
set_power_activity -input -activity 0.1 -duty 0.5
with_output_to_variable power_report {report_power}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
  stop "no total in the power report"
}
say "power [format %.1f [expr {$total * 1000}]] mW at the typical corner, $wires"

# static IR drop per rail
set drops {}
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {[$block findNet $net] eq "NULL"} {
    stop "no supply net $net"
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
  say "analyzing the grid of $net"
  tee -variable grid_report [list analyze_power_grid -net $net]
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $grid_report -> drop]} {
    stop "analyze_power_grid gave no worst drop for $net"
  }
  dict set drops $net $drop
}

# table
puts ""
puts [format "%-34s %14s %14s %8s" figure measured limit verdict]
proc row {figure measured limit verdict} {
  puts [format "%-34s %14s %14s %8s" $figure $measured $limit $verdict]
}
row "die (um)" "[format %.2f $die_width] x [format %.2f $die_height]" "" ""
row "core (um)" "[format %.2f $core_width] x [format %.2f $core_height]" "" ""
row "core area (um2)" [format %.0f $core_area] "" ""
row "SRAM area (um2), $macros SRAMs" [format %.0f $macro_area] "" ""
row "cell area (um2)" [format %.0f $cell_area] "" ""
row "fill and decap area (um2)" [format %.0f $filler_area] "" ""
row "synthesized cell area (um2)" [format %.0f $synthesized] "" ""
row "aspect ratio" [format %.3f $aspect] "[format %.2f $aspect_ratio] +- $aspect_tolerance" \
  [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance ? "pass" : "fail"}]
row "starting utilization (%)" [percent $start] "[percent $start_utilization] +- [percent $utilization_tolerance]" \
  [expr {abs($start - $start_utilization) <= $utilization_tolerance ? "pass" : "fail"}]
row "routed utilization (%)" [percent $placed] "" report
row "cells over core less SRAMs (%)" [percent $utilization] "" report
row "hold buffers" $hold_count "" ""
row "hold buffer area (um2)" [format %.1f $hold_area] "" ""
row "hold buffer share (%)" [percent $hold_share] "< [percent $hold_share_limit]" \
  [expr {$hold_share < $hold_share_limit ? "pass" : "fail"}]
row "other delay cells" "$delay_count, [format %.1f $delay_area] um2" "" report
dict for {net drop} $drops {
  set share [expr {$drop / $supply}]
  row "IR drop $net (mV, %)" "[format %.2f [expr {1000 * $drop}]], [percent $share]" "[percent $ir_drop_limit] %" \
    [expr {$share <= $ir_drop_limit ? "pass" : "fail"}]
}
puts ""

# verdict
if {abs($aspect - $aspect_ratio) > $aspect_tolerance} {
  miss "aspect ratio [format %.3f $aspect], not [format %.2f $aspect_ratio]"
}
if {abs($start - $start_utilization) > $utilization_tolerance} {
  miss "starting utilization [percent $start]%, not [percent $start_utilization]%"
}
if {$hold_share >= $hold_share_limit} {
  miss "hold buffers take [percent $hold_share]% of the cell area, not under [percent $hold_share_limit]%"
}
dict for {net drop} $drops {
  if {$drop / $supply > $ir_drop_limit} {
    miss "IR drop on $net [format %.2f [expr {1000 * $drop}]] mV, over [percent $ir_drop_limit]% of $supply V"
  }
}
if {$misses} {
  say "FAIL, $misses misses"
  exit 1
}
say "PASS"
