# Routed layout check

set started [clock seconds]
set results {}
set failures 0

# keep one row of the table
proc record {check figure pass} {
  global results failures
  set status [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  lappend results [list $check $figure $status]
  puts "check_route: $check: $figure, $status"
}

# run one check, and fail it when it cannot run
proc run_check {check body} {
  if {[catch {uplevel 1 $body} message]} {
    record $check "cannot run: [lindex [split $message \n] 0]" 0
  }
}

# setting from the environment, which check_route.mk fills
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_route: $name is not set"
    exit 2
  }
  return $::env($name)
}

# seconds since the start
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

set def_file [setting ROUTE_DEF]
set slow_spef [setting ROUTE_SLOW_SPEF]
set fast_spef [setting ROUTE_FAST_SPEF]
set drc_report [setting ROUTE_DRC_REPORT]
set sdc_files [setting ROUTE_SDC]
set pending_file [setting ROUTE_PENDING]
set mode [setting ROUTE_MODE]
set_thread_count [setting ROUTE_THREADS]

# kit views at both corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set slow slow_1p08V_125C
set fast fast_1p32V_m40C
define_corners $slow $fast
read_liberty -corner $slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner $fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach name $srams {
  read_liberty -corner $slow $sram/lib/${name}_slow_1p08V_125C.lib
  read_liberty -corner $fast $sram/lib/${name}_fast_1p32V_m55C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach name $srams {
  read_lef $sram/lef/$name.lef
}

# routed layout
puts "check_route: reading $def_file"
if {[catch {read_def $def_file} message]} {
  puts "check_route: cannot read $def_file: $message"
  exit 1
}
set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]
puts "check_route: [llength [$block getInsts]] instances, [llength [$block getNets]] nets ([elapsed])"

# edits that make a failing case of the layout
if {[info exists ::env(ROUTE_EDITS)] && $::env(ROUTE_EDITS) ne ""} {
  puts "check_route: editing the layout by $::env(ROUTE_EDITS)"
  source $::env(ROUTE_EDITS)
}

# SRAMs on the manufacturing grid, inside the core, apart, and turned as their row
# The floorplan stands the rows in back-to-back pairs 5 um apart. An SRAM whose partner row lies just south of it has
# its pins north and must be mirrored (MX), and one whose partner lies just north has its pins south (R0).
run_check "SRAM placement" {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  set index 0
  foreach inst $macros {
    incr index
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend illegal "$name is not placed"
      continue
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
      lappend illegal "$name at ([expr {double([$box xMin]) / $units}], [expr {double([$box yMin]) / $units}]) is off the $grid nm grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "$name lies outside the core"
    }
    set below 0
    set above 0
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set near [$other getBBox]
      if {[lsearch -exact [lrange $macros $index end] $other] >= 0 &&
          [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
      if {[$near xMin] >= [$box xMax] || [$box xMin] >= [$near xMax]} {
        continue
      }
      set gap_below [expr {[$box yMin] - [$near yMax]}]
      set gap_above [expr {[$near yMin] - [$box yMax]}]
      if {$gap_below >= 0 && $gap_below <= 10 * $units} {
        set below 1
      }
      if {$gap_above >= 0 && $gap_above <= 10 * $units} {
        set above 1
      }
    }
    set orient [$inst getOrient]
    if {$below == $above} {
      lappend illegal "$name is not in a back-to-back pair of rows"
    } elseif {$below && $orient ne "MX"} {
      lappend illegal "$name is $orient in a row with pins north, not MX"
    } elseif {$above && $orient ne "R0"} {
      lappend illegal "$name is $orient in a row with pins south, not R0"
    }
  }
  foreach line [lrange $illegal 0 19] {
    puts "check_route:   $line"
  }
  if {![llength $macros]} {
    record "SRAM placement" "no SRAM found" 0
  } else {
    record "SRAM placement" "[llength $illegal] faults on [llength $macros] SRAMs" [expr {![llength $illegal]}]
  }
}

# every cell and SRAM supply pin on VDD or VSS
run_check "supply pins" {
  set supply_pins 0
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $wanted"
      }
    }
  }
  foreach line [lrange $loose 0 19] {
    puts "check_route:   $line"
  }
  record "supply pins" "[llength $loose] of $supply_pins off VDD and VSS" [expr {$supply_pins > 0 && ![llength $loose]}]
}
puts "check_route: supply pins done ([elapsed])"

# grid reaches every cell
run_check "power grid" {
  set unreached {}
  foreach net {VDD VSS} {
    sta::redirect_string_begin
    set code [catch {check_power_grid -net $net} connected]
    set text [sta::redirect_string_end]
    set lines [split [string trim $text] \n]
    foreach line [lrange $lines 0 9] {
      puts "check_route:   $line"
    }
    set instances [llength [lsearch -all $lines {*PSM-0039*}]]
    if {$code || $connected != 1} {
      lappend unreached "$net broken ($instances instances unconnected)"
    }
  }
  record "power grid" [expr {[llength $unreached] ? [join $unreached ", "] : "VDD and VSS reach every cell"}] [expr {![llength $unreached]}]
}
puts "check_route: power grid done ([elapsed])"

# rectangles of a via by routing layer, from its origin
proc via_boxes {via} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

# root of a node among the joined shapes
proc find_root {parents node} {
  upvar $parents parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# pins of a net that its wiring leaves apart from its first pin
# Pins and wire shapes are joined where they touch on one layer, and a via joins its layers.
proc pins_apart {net iterator path path_shape} {
  array set parent {}
  set boxes {}
  set node 0
  foreach iterm [$net getITerms] {
    set parent($node) $node
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [$layer getName] $node [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    set parent($node) $node
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [[$box getTechLayer] getName] $node [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    incr node
  }
  set pins $node

  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set parent($node) $node
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach {layer x1 y1 x2 y2} [via_boxes $via] {
          lappend boxes $layer $node [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
      } else {
        lappend boxes [[$shape getTechLayer] getName] $node [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr node
    }
  }

  foreach {layer owner x1 y1 x2 y2} $boxes {
    lappend on_layer($layer) [list $owner $x1 $y1 $x2 $y2]
  }
  foreach layer [array names on_layer] {
    set sorted [lsort -integer -index 1 $on_layer($layer)]
    set count [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sorted $i] a ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $sorted $j] b bx1 by1 bx2 by2
        if {$bx1 > $ax2} {
          break
        }
        if {$by1 <= $ay2 && $ay1 <= $by2} {
          set root_a [find_root parent $a]
          set root_b [find_root parent $b]
          if {$root_a != $root_b} {
            set parent($root_a) $root_b
          }
        }
      }
    }
  }

  set first [find_root parent 0]
  set apart 0
  for {set pin 1} {$pin < $pins} {incr pin} {
    if {[find_root parent $pin] != $first} {
      incr apart
    }
  }
  return $apart
}

# every signal net of two pins or more routed, and its pins joined by its wiring
run_check "unrouted nets" {
  set routed_nets 0
  set unrouted {}
  set opens {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr routed_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set apart [pins_apart $net $iterator $path $path_shape]
    if {$apart} {
      lappend opens "[$net getName] ($apart pins apart)"
    }
  }
  foreach name [lrange $unrouted 0 19] {
    puts "check_route:   unrouted $name"
  }
  foreach name [lrange $opens 0 19] {
    puts "check_route:   open $name"
  }
  record "unrouted nets" "[llength $unrouted] of $routed_nets signal nets without wiring" [expr {$routed_nets > 0 && ![llength $unrouted]}]
  record "open nets" "[llength $opens] of $routed_nets signal nets with pins apart" [expr {$routed_nets > 0 && ![llength $opens]}]
}
puts "check_route: routing done ([elapsed])"

# router DRC report, empty when clean
run_check "router DRC" {
  if {![file exists $drc_report]} {
    record "router DRC" "$drc_report is missing" 0
  } elseif {[file size $drc_report] == 0} {
    record "router DRC" "0 violations" 1
  } else {
    set channel [open $drc_report]
    set violations [regexp -all -nocase -line {^\s*violation type} [read $channel]]
    close $channel
    record "router DRC" "$violations violations, report not empty" 0
  }
}

# parasitics of the routed layout at both corners
# The flow writes one extraction and a copy of it for each corner with the capacitance scaled as sign-off scales it.
# Unused SRAM outputs drive nets without loads, which have no parasitics, so only drivers with loads count.
set timed 0
run_check "parasitics" {
  puts "check_route: reading $slow_spef at $slow and $fast_spef at $fast"
  sta::redirect_string_begin
  set code [catch {
    read_spef -corner $slow $slow_spef
    read_spef -corner $fast $fast_spef
  } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    error $message
  }
  set warnings [regexp -all -line {^\[WARNING} $text]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $line]
    if {[regexp {^Found } $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  foreach name [lrange $missing 0 19] {
    puts "check_route:   no parasitics at $name"
  }
  record "parasitics" "[llength $missing] drivers with loads unannotated, $warnings warnings" [expr {![llength $missing] && !$warnings}]
  set timed 1
}
puts "check_route: parasitics read ([elapsed])"

# constraints, with every warning of the reading kept
# Names that match nothing are only warnings in the timer, so the reading is captured and its warnings counted.
set not_found {}
if {$timed} {
  set ::clock_tree_built 1
  run_check "constraints matching nothing" {
    set timed 0
    foreach sdc $sdc_files {
      puts "check_route: reading $sdc"
      sta::redirect_string_begin
      set code [catch {read_sdc $sdc} message]
      set text [sta::redirect_string_end]
      puts -nonewline $text
      foreach line [split $text \n] {
        if {[regexp {not found|no valid objects} $line]} {
          lappend not_found $line
        }
      }
      if {$code} {
        error "$sdc: $message"
      }
    }
    record "constraints matching nothing" "[llength $not_found] warnings of names not found" [expr {![llength $not_found]}]
    set timed 1
  }
}
puts "check_route: constraints read ([elapsed])"

# every endpoint and input constrained
if {$timed} {
  run_check "unconstrained endpoints" {
    set endpoints 0
    set inputs 0
    foreach problem [sta::check_timing_cmd 1 0 0 0 1 0 0] {
      puts "check_route:   [lindex $problem 0] [lrange $problem 1 10]"
      if {[string match {*unconstrained endpoint*} [lindex $problem 0]]} {
        incr endpoints [llength [lrange $problem 1 end]]
      } else {
        incr inputs [llength [lrange $problem 1 end]]
      }
    }
    record "unconstrained endpoints" "$endpoints endpoints, $inputs inputs without set_input_delay" [expr {!$endpoints && !$inputs}]
  }
}

# rows of the pending list that name this check
set pending_rows {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*([^\s#]\S*)} $line -> key]} {
      continue
    }
    lassign [split $key :] name check
    set item [join [lrange [split $key :] 2 end] :]
    if {$check ne "slack"} {
      continue
    }
    lappend pending_rows [list $key $name $item]
  }
  close $channel
}

# pending row that lists an item of the slack check
# Only * is a wildcard in the list, so other pattern characters are escaped.
proc listed {item} {
  foreach row $::pending_rows {
    lassign $row key name pattern
    set name [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $name]
    set pattern [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
    if {[string match $name $::design] && ($pattern eq "" || [string match $pattern $item])} {
      return $key
    }
  }
  return ""
}

# worst slack of one side at one corner, by the items of the sign-off slack check
proc slack_check {label side corner} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  if {$worst > 1e20} {
    record $label "no path is timed at $corner" 0
    return
  }
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set kinds_by_role {recovery recovery removal removal {clock gating setup} gating_setup {clock gating hold} gating_hold}
  set kinds {}
  foreach end $ends {
    set slack [$end slack]
    if {$slack >= 0} {
      continue
    }
    set role [$end check_role]
    if {[dict exists $kinds_by_role $role]} {
      set kind [dict get $kinds_by_role $role]
    } else {
      set kind [expr {[[$end pin] is_top_level_port] ? "output_" : ""}][expr {$side eq "max" ? "setup" : "hold"}]
    }
    dict lappend kinds $kind $slack
  }
  set parts {}
  set pass 1
  dict for {kind slacks} $kinds {
    set item $kind/$::mode/$corner
    set key [listed $item]
    set text "$item [llength $slacks] endpoints, worst [format %.3f [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]] ns"
    if {$key ne ""} {
      append text " (listed as $key)"
    } else {
      set pass 0
    }
    lappend parts $text
  }
  if {$worst < 0 && ![dict size $kinds]} {
    set pass 0
  }
  set figure "worst [format %.3f [expr {$worst * 1e9}]] ns"
  if {[llength $parts]} {
    append figure "; [join $parts {; }]"
  }
  record $label $figure $pass
}

# setup at the slow corner and hold at the fast corner
if {$timed} {
  run_check "setup slack" {
    slack_check "setup slack" max $slow
  }
  puts "check_route: setup done ([elapsed])"
  run_check "hold slack" {
    slack_check "hold slack" min $fast
  }
  puts "check_route: hold done ([elapsed])"
}

# checks that an earlier failure kept from running
foreach check {"SRAM placement" "supply pins" "power grid" "unrouted nets" "open nets" "router DRC" parasitics
    "constraints matching nothing" "unconstrained endpoints" "setup slack" "hold slack"} {
  if {[lsearch -exact -index 0 $results $check] < 0} {
    record $check "cannot run: an earlier step failed" 0
  }
}

# table
puts ""
puts [format "%-30s %-6s %s" check result figure]
foreach row $results {
  lassign $row check figure status
  puts [format "%-30s %-6s %s" $check $status $figure]
}
puts ""
puts "check_route: [llength $results] checks, $failures failed, [elapsed]"
if {$failures} {
  exit 1
}
