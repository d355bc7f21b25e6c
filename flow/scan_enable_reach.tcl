# Scan enable sinks far from their tree drivers

# Each scan_en sink more than 200 um from its driver moves to the nearest tree net that has a free load. The caller
# names the step that moved the cells in scan_enable_step.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {200 * $units}]

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tree nets with their driver's place and their load count
set tree {}
foreach net [$block getNets] {
  if {![string match scan_enable_tree*_out [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan enables: [$net getName] has no driver"
  }
  dict set tree [$net getName] [list $net [cell_centre [$driver getInst]] [expr {[llength [$net getITerms]] - 1}]]
}

# far sinks, and the nearest net with room
set moved 0
dict for {name entry} $tree {
  lassign $entry net origin
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "SCE"} {
      continue
    }
    set sink [$iterm getInst]
    lassign [cell_centre $sink] x y
    if {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]) <= $reach} {
      continue
    }
    set best ""
    set best_distance 0
    dict for {other candidate} $tree {
      lassign $candidate other_net place loads
      if {$other eq $name || $loads >= 8} {
        continue
      }
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan enables: no tree net with a free load for [$sink getName]"
    }
    set target [lindex [dict get $tree $best] 0]
    foreach object [list $net $target $sink] {
      $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $target
    foreach object [list $net $target] {
      $object setDoNotTouch 1
    }
    dict set tree $best [lreplace [dict get $tree $best] 2 2 [expr {[lindex [dict get $tree $best] 2] + 1}]]
    puts [format "scan enables: %s to %s, %.0f um from its driver" [$sink getName] $best [expr {double($best_distance) / $units}]]
    incr moved
  }
}

# check the tree's transitions again
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin none
foreach net [concat [list [[$block findBTerm scan_en] getNet]] [lmap entry [dict values $tree] {lindex $entry 0}]] {
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "scan enables: %d sinks moved, worst transition %.3f ns at %s" $moved $worst_slew $worst_pin]
if {$worst_slew > 0.62} {
  error "scan enables: the scan_en tree is over 0.62 ns after $scan_enable_step"
}
