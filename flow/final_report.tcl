# After the final report

# timing on sign-off's parasitics
# The stock report reads the router's extraction once for both corners. The final layout is extracted again as
# sign-off extracts it, with a copy for each corner, and the worst paths are reported on those.
set stem $::env(RESULTS_DIR)/6_final_rc
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $stem
exec openroad -threads $::env(NUM_CORES) -exit -no_init $::env(PROJECT_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
foreach {corner side kind} {slow max setup fast min hold fast max setup slow min hold} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  puts $channel [format "worst %s slack at %s: %.3f ns" $kind $corner [expr {$worst * 1e9}]]
}
close $channel
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "final_report: timing on sign-off's parasitics in $report"
exec head -4 $report >@ stdout
