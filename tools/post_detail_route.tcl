# After detailed routing

# Sign-off extracts the routed wires with OpenROAD and the kit's rules, and times the slow corner with 1.12 times
# their capacitance and the fast corner with 0.88 times. The router's own extraction read about 1% more capacitance
# and up to 55 ps less setup slack, so the last repairs read the same extraction as sign-off.
proc read_routed_parasitics {stem} {
  write_def $stem.def
  set ::env(EXTRACT_DEF) $stem.def
  set ::env(EXTRACT_SPEF) $stem
  exec openroad -threads $::env(NUM_CORES) -exit -no_init $::env(PROJECT_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc worst_slack {corner side} {
  sta::worst_slack_scene [sta::find_scene $corner] $side
}

proc report_routed_slack {label} {
  set ::routed_setup [worst_slack slow max]
  set ::routed_hold [worst_slack fast min]
  puts [format "post_detail_route: %s setup %.3f ns (slow) %.3f ns (fast), hold %.3f ns (fast) %.3f ns (slow)" \
    $label [expr {$::routed_setup * 1e9}] [expr {[worst_slack fast max] * 1e9}] [expr {$::routed_hold * 1e9}] \
    [expr {[worst_slack slow min] * 1e9}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set stem $::env(RESULTS_DIR)/5_2_route_rc
read_routed_parasitics $stem
report_routed_slack "routed"

# repair rounds on the extracted wires
# Each round repairs slews, setup and hold, places and routes the changed cells and nets, and extracts again. A second
# round runs only if the first leaves setup or hold more than 20 ps short of its margin.
for {set round 1} {$round <= 2} {incr round} {
  follow_edits
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  set result [follow_edits -detailed]
  global_route -end_incremental
  puts "post_detail_route: round $round routed the changes, [dict get $result violations] violations"
  read_routed_parasitics $stem
  report_routed_slack "round $round"
  if {$::routed_setup * 1e9 >= $::env(ROUTED_SETUP_MARGIN) - 0.02 && $::routed_hold * 1e9 >= $::env(ROUTED_HOLD_MARGIN) - 0.02} {
    break
  }
}
