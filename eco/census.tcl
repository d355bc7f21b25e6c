# Transition and hold misses by class and unit

# unit of an instance: its top module, or for a cell that the flow added, that of the nearest named load
proc unit_of {inst} {
  set front [list $inst]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach cell $front {
      if {[regexp {^(u_[a-z_]+)\.} [$cell getName] -> unit]} {
        return $unit
      }
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set front $next
  }
  return top
}

proc net_class {net} {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK"} { return clock }
  if {[string match scan_enable_tree* $name] || $name eq "scan_en"} { return scan_enable }
  if {[string match *reset_tree* $name]} { return reset }
  if {[llength [$net getBTerms]]} { return port }
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} { return sram_output }
  set master [[$driver getInst] getMaster]
  if {[$master isSequential]} { return register_output }
  if {[regexp {^(rebuffer|fanout|split|wire|load_slew|hold)[0-9]+$} [[$driver getInst] getName]]} { return repair_buffer }
  return gate
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} { return sram }
  return register
}

# nets over the transition limit at one scene, read from the timer's own report
proc slew_misses {scene} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} continue
    set slash [string last / $name]
    if {$slash < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[$block findITerm $name] getNet]
    }
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
      dict set nets $net $slew
    }
  }
  return $nets
}

proc print_counts {label counts} {
  foreach key [lsort [dict keys $counts]] {
    puts [format "census: %-44s %-34s %5d" $label $key [dict get $counts $key]]
  }
}

# print every miss of revision B by class and unit
proc census {stage slow_scenes fast_scenes} {
  set totals {}
  foreach scene $slow_scenes {
    set nets [slew_misses $scene]
    set counts {}
    dict for {net slew} $nets {
      set driver [$net getFirstOutput]
      set unit [expr {$driver eq "NULL" ? "top" : [unit_of [$driver getInst]]}]
      dict incr counts "[net_class $net] $unit"
    }
    print_counts "$stage $scene nets over 0.8 ns" $counts
    puts [format "census: %s %s %d nets over the transition limit" $stage $scene [dict size $nets]]
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $scene -no_line_splits -digits 4
    set text [sta::redirect_string_end]
    if {[regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> pin limit slew slack]} {
      puts [format "census: %s %s worst transition %.3f ns at %s" $stage $scene $slew $pin]
      dict set totals worst_slew_$scene $slew
    }
    dict set totals slew_$scene [dict size $nets]
  }
  foreach scene $fast_scenes {
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set counts {}
    foreach end $ends {
      set to [get_property $end endpoint]
      set from [get_property $end startpoint]
      set unit [expr {[$to is_top_level_port] ? "top" : [unit_of [sta::sta_to_db_inst [$to instance]]]}]
      dict incr counts "[pin_kind $from] to [pin_kind $to] $unit"
    }
    print_counts "$stage $scene hold ends under 60 ps" $counts
    puts [format "census: %s %s %d hold ends miss" $stage $scene [llength $ends]]
    dict set totals hold_$scene [llength $ends]
  }
  set checks [lmap scene $slow_scenes {list $scene max setup}]
  lappend checks {*}[lmap scene [concat $fast_scenes $slow_scenes] {list $scene min hold}]
  foreach check $checks {
    lassign $check scene side kind
    set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    puts [format "census: %s %s worst %s slack %.3f ns at %s" $stage $scene $kind \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    dict set totals ${kind}_$scene [get_property $worst slack]
  }
  return $totals
}
