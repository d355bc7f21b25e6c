# Revision B by ECO on revision A's routed database

set_thread_count $::env(ECO_THREADS)
source eco/timing_b.tcl
set block [ord::get_db_block]

# misses of revision A against revision B's limits
census A $slow_scenes $fast_scenes

# note every cell as it stands
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start] cells before the repair"

# keep the clock tree, the registers, the SRAMs and the supply as they are
# A moved register is a moved sink of the clock tree, whose leaf net would then be routed again.
set held_nets {}
set held_cells {}
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    dict incr kept "[string tolower [$net getSigType]] nets"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set role ""
  if {[$master isBlock]} {
    set role SRAMs
  } elseif {[$master isSequential]} {
    set role registers
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set role "clock buffers and gates"
      }
    }
  }
  if {$role ne "" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
    dict incr kept $role
  }
}
dict for {role count} $kept {
  puts "eco: kept $count $role"
}

# free the scan_en tree for the transition repair
# The flow keeps the tree from its repairs and sizes it for A's limit of 1.2 ns. Moved sinks, such as the reset
# synchronizer that the reset tree places in the middle of the strip, leave some of its nets over B's 0.8 ns (up to
# 1.18 ns at sign-off), so the tree's nets and drivers lose their marks until the repairs are done.
set tree_marks {}
foreach net [$block getNets] {
  if {![string match scan_enable_tree*_out [$net getName]] && $net ne [[$block findBTerm scan_en] getNet]} {
    continue
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend tree_marks $net
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} {
    [$driver getInst] setDoNotTouch 0
    lappend tree_marks [$driver getInst]
  }
}
puts "eco: [llength $tree_marks] scan_en tree nets and drivers freed for the repair"

# open the incremental routing session and clear the rows
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
remove_fillers

# repair transitions
# The slow corner's parasitics already carry the factor of 1.12, but a net that the repair changes is estimated at
# nominal capacitance until it is routed, so the repair keeps 12% of the limit in hand.
# The modes hold scan_en constant, which leaves the tree's nets without a transition in this timer, while sign-off
# checks them too, so the repair runs with scan_en free and each mode gets its value back after it.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 12 -cap_margin 10
set_mode func
puts "eco: [dict size [slew_misses func_slow]] nets over the transition limit with scan_en free"
set_case_analysis 0 [get_ports scan_en]
set_mode shift
set_case_analysis 1 [get_ports scan_en]

# keep setup, then repair hold at both corners
# Options that only the place and route tool knows come from its make include.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap {*}$::env(ECO_SETUP_OPTIONS)
repair_timing -hold -hold_margin 0.02 -setup_margin 0.05 {*}$::env(ECO_HOLD_OPTIONS)

# mark the scan_en tree again
foreach object $tree_marks {
  $object setDoNotTouch 1
}

# sort the cells into added, removed, resized and unchanged
set added {}
set resized {}
set unchanged {}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
    incr hold_buffers [regexp {^hold[0-9]+$} $name]
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    lappend unchanged $inst
  }
}
set removed [llength [lmap name [dict keys $start] { if {[$block findInst $name] ne "NULL"} continue; set name }]]

# legalize the changed cells alone
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# count the cells that moved, resized or not
set moved {}
set shifted 0
foreach inst [concat $unchanged $resized] {
  lassign [dict get $start [$inst getName]] master location
  if {[$inst getLocation] ne $location} {
    lappend moved $inst
    incr shifted [expr {$master eq [[$inst getMaster] getName]}]
  }
}
puts "eco: [llength $added] cells added ($hold_buffers for hold), $removed removed, [llength $resized] resized, [llength $moved] moved"
puts "eco: [expr {[llength $moved] - $shifted}] of the moved cells were resized, $shifted kept their size"

# route the nets of the changed cells again
set touched {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt

# fill the rows again
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement

# give back the marks of the repair and connect the new cells to the supply
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
  $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 2]
}
global_connect

# revision B's database and its functional constraints
set_mode func
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
write_db $::env(ECO_RESULTS)/6_1_fill.odb
