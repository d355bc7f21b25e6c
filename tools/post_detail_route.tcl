# After detailed routing

# Sign-off extracts the routed wires with the kit's rules and times the slow corner with 1.12 times their capacitance
# and the fast corner with 0.88 times. The last repairs read the same parasitics, so that they aim at the judged slack.
source $::env(PROJECT_ROOT)/tools/extraction.tcl

proc read_routed_parasitics {spef} {
  set_signoff_extraction $::env(TECH_LEF)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $factor PF\$" $scaled}]} {
      error "post_detail_route: no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $scaled
  }
}

proc worst_slack {corner side} {
  sta::worst_slack_scene [sta::find_scene $corner] $side
}

proc report_routed_slack {label} {
  set setup [worst_slack slow max]
  set hold [worst_slack fast min]
  set setup_fast [worst_slack fast max]
  set hold_slow [worst_slack slow min]
  puts [format "post_detail_route: %s setup %.3f ns (slow) %.3f ns (fast), hold %.3f ns (fast) %.3f ns (slow)" \
    $label [expr {$setup * 1e9}] [expr {$setup_fast * 1e9}] [expr {$hold * 1e9}] [expr {$hold_slow * 1e9}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set spef_base $::env(RESULTS_DIR)/5_2_route_repair.spef
read_routed_parasitics $spef_base
report_routed_slack "routed"

# repair rounds on the extracted wires
# Each round repairs slews, setup and hold, places and routes the changed cells and nets, and extracts again.
set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
  follow_edits
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  global_route -end_incremental
  puts "post_detail_route: round $round edits $result"
  read_routed_parasitics $spef_base
  report_routed_slack "round $round"
}
