# After the final report

# timing on sign-off's parasitics
# The stock report reads the extraction once for both corners. Sign-off times the slow corner with 1.12 times the
# extracted capacitance and the fast one with 0.88 times, so the worst paths are reported again on those.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $factor PF\$" $scaled}]} {
    error "final_report: no capacitance unit to scale in $spef"
  }
  read_spef -corner $corner $scaled
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
foreach {corner side kind} {slow max setup fast min hold fast max setup slow min hold} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  puts $channel [format "worst %s slack at %s: %.3f ns" $kind $corner [expr {$worst * 1e9}]]
}
close $channel
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "final_report: timing on sign-off's parasitics in $report"
exec head -4 $report >@ stdout
