# Floorplan and scan check

# placed design from CHECK_DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

# edits from CHECK_EDITS that make a bad case of it
if {[info exists ::env(CHECK_EDITS)]} {
  puts "check: editing the design by $::env(CHECK_EDITS)"
  source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "check: MISS $text"
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set aspect [expr {$core_width / $core_height}]
puts "check: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect ratio [format %.3f $aspect]"
if {![near $aspect 3.5 0.02]} {
  miss "aspect ratio [format %.3f $aspect], not 3.5"
}

# utilization of the placed cells and SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "check: placed utilization [format %.1f [expr {100 * $placed}]]% (cells [format %.0f $cell_area] um2, SRAMs [format %.0f $macro_area] um2)"

# starting utilization from the synthesis cell counts in CHECK_CELLS
if {[info exists ::env(CHECK_CELLS)]} {
  set channel [open $::env(CHECK_CELLS)]
  set synthesized ""
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "total"} {
      set synthesized [lindex $line 2]
    }
  }
  close $channel
  set start [expr {($synthesized + $macro_area) / ($core_width * $core_height)}]
  puts "check: starting utilization [format %.1f [expr {100 * $start}]]%"
  if {![near $start 0.62 0.005]} {
    miss "starting utilization [format %.1f [expr {100 * $start}]]%, not 62%"
  }
}

# SRAM plan: row and column of each, with the side its pins face
set plan {
  1 north {staging 0} {staging 1} {staging 2} {reorder 0} {reorder 1} {reorder 2}
  2 south {staging 3} {staging 4} {pending 0} {pending 1} {reorder 3} {reorder 4}
  3 north {pending 2} {pending 3} {pending 4} {pending 5} {pending 6} {pending 7}
  4 south {staging 5} {staging 6} {staging 7} {reorder 5} {reorder 6} {reorder 7}
}
set planned {}
foreach {row side s1 s2 s3 s4 s5 s6} $plan {
  set column 1
  foreach slot [list $s1 $s2 $s3 $s4 $s5 $s6] {
    dict set planned [join $slot ,] [list $row $column $side]
    incr column
  }
}

# SRAMs by master and instance name
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_(staging|reorder)\.gen_sram\[([0-7])\]\.} $name -> group index] && [string match *_512x32_* $master]} {
    dict set found $group,$index $inst
  } elseif {[regexp {^u_scheduler\..*\[([0-7])\]\.u_pending\.} $name -> index] && [string match *_256x32_* $master]} {
    dict set found pending,$index $inst
  } else {
    miss "$master $name has no place in the plan"
  }
}
if {[dict size $found] != 24} {
  miss "[dict size $found] of the 24 SRAMs found"
}

# place, orientation and halo of each SRAM
set column_pitch [expr {703.0 + 130.0}]
set row_box {}
dict for {slot inst} $found {
  lassign [dict get $planned $slot] row column side
  set box [$inst getBBox]
  set left [expr {[$box xMin] / $units - $core_left}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2 / $units - $core_left}]
  set wanted [expr {300.0 + ($column - 1) * $column_pitch + 703.0 / 2}]
  set orient [$inst getOrient]
  set label "[join [split $slot ,] { }] ([string map {\\ {}} [$inst getName]])"
  if {![near $centre $wanted 0.5]} {
    miss "$label is centred at x = [format %.2f $centre] um, not in column $column at [format %.2f $wanted]"
  }
  if {$side eq "north" && $orient ne "MX" || $side eq "south" && $orient ne "R0"} {
    miss "$label is $orient, but its pins must face $side"
  }
  if {![$inst isFixed]} {
    miss "$label is not fixed"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] > -10 * $units || [$halo yMin] > -10 * $units} {
    miss "$label has no 10 um halo"
  }
  dict lappend row_box $row [list [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
}

# rows in back-to-back pairs 5 um apart
foreach {upper lower} {1 2 3 4} {
  if {![dict exists $row_box $upper] || ![dict exists $row_box $lower]} {
    continue
  }
  set upper_bottom [tcl::mathfunc::min {*}[lmap span [dict get $row_box $upper] {lindex $span 0}]]
  set upper_bottom_max [tcl::mathfunc::max {*}[lmap span [dict get $row_box $upper] {lindex $span 0}]]
  set lower_top [tcl::mathfunc::max {*}[lmap span [dict get $row_box $lower] {lindex $span 1}]]
  set lower_top_min [tcl::mathfunc::min {*}[lmap span [dict get $row_box $lower] {lindex $span 1}]]
  if {![near $upper_bottom $upper_bottom_max 0.01] || ![near $lower_top $lower_top_min 0.01]} {
    miss "rows $upper and $lower do not share one back line"
  }
  if {![near [expr {$upper_bottom - $lower_top}] 5.0 0.02]} {
    miss "rows $upper and $lower stand [format %.2f [expr {$upper_bottom - $lower_top}]] um apart, not 5"
  }
}

# soft blockages over the five channels
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
for {set channel 1} {$channel <= 5} {incr channel} {
  set left [expr {$core_left + 300.0 + $channel * $column_pitch - 130.0}]
  set covered 0
  foreach box $soft {
    if {[near [expr {[$box xMin] / $units}] $left 0.5] && [near [expr {[$box getDX] / $units}] 130.0 0.5]} {
      incr covered
    }
  }
  if {$covered < 2} {
    miss "channel $channel has $covered of its 2 soft blockages"
  }
}

# no cell inside a halo
set in_halo 0
set macro_boxes [lmap inst [dict values $found] {$inst getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - 10 * $units && [$box xMin] < [$macro xMax] + 10 * $units &&
        [$box yMax] > [$macro yMin] - 10 * $units && [$box yMin] < [$macro yMax] + 10 * $units} {
      incr in_halo
      break
    }
  }
}
if {$in_halo} {
  miss "$in_halo cells lie on an SRAM or its halo"
}

# pin sides by interface
set west_half [list [expr {$core_left + 300.0}] [expr {$core_left + 300.0 + 3 * $column_pitch - 130.0}]]
set centre_channel [list [lindex $west_half 1] [expr {$core_left + 300.0 + 3 * $column_pitch}]]
set east_half [list [lindex $centre_channel 1] [expr {$core_left + 300.0 + 6 * $column_pitch - 130.0}]]
set rules [list \
  dfi_wrdata_* north $west_half \
  dfi_rddata_* north $east_half \
  dfi_* north $centre_channel \
  s_axis_* south $west_half \
  m_axis_* south $east_half \
  credit* south $centre_channel \
  * west [list 0 $die_height]]
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } else {
    set edge east
    set along $x
  }
  foreach {pattern side span} $rules {
    if {[string match $pattern $name]} {
      if {$edge ne $side || $along < [lindex $span 0] || $along > [lindex $span 1]} {
        miss "$name is on the $edge edge at [format %.2f $along] um, not on the $side edge within [format %.0f [lindex $span 0]] to [format %.0f [lindex $span 1]] um"
      }
      break
    }
  }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    miss "$name is on $layer"
  }
  incr pins_checked
}
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
if {![near [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2 / $units}] [expr {$die_height / 2}] 5.0]} {
  miss "core_clk is not at the middle of the west edge"
}
puts "check: $pins_checked pins on their sides"

# routing layers: settings, special wires and the grid
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach {variable wanted} {MAX_ROUTING_LAYER Metal5} {
  if {![regexp "export $variable = (\\S+)" $settings -> value] || $value ne $wanted} {
    miss "$variable is not $wanted in flow/config.mk"
  }
}
if {[regexp {export MIN_ROUTING_LAYER = (\S+)} $settings -> value] && $value ni {Metal1 Metal2}} {
  miss "MIN_ROUTING_LAYER is $value"
}
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set top_supply [[$tech findLayer TopMetal1] getRoutingLevel]
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        miss "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set pins [[$block findBTerm $name] getBPins]
  set layers [lsort -unique [lmap bpin $pins {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
  if {$layers ne "TopMetal1"} {
    miss "$name has pins on $layers, not on TopMetal1 alone"
  }
}

# every flop a scan flop, and every flop and clock gate with its test enable from scan_en
set flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    incr flops
    if {![string match sg13g2_sdfrbpq_* $master]} {
      miss "[$inst getName] is a $master"
      continue
    }
  } elseif {![string match sg13g2_slgcp_* $master]} {
    continue
  }
  # follow the enable back through buffers and inverters to the port
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  set steps 0
  while {$net ne "NULL" && $net ne $scan_enable && [incr steps] < 64} {
    set driver [$net getFirstOutput]
    set kind [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sg13g2_inv_* $kind]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $kind]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable || $inversions % 2} {
    miss "[$inst getName] takes SCE from elsewhere than scan_en"
  }
}
puts "check: $flops flops"
if {$flops == 0} {
  miss "no flops found"
}

if {$misses} {
  puts "check: FAIL, $misses misses"
  exit 1
}
puts "check: PASS"
