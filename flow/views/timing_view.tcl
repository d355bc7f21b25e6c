# Timing view of one corner and mode

set started [clock milliseconds]

proc say {text} {
  global started
  puts [format "timing_view: %6.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
}

proc stop {text} {
  say "FAIL: $text"
  exit 1
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
  return $path
}

proc written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    stop "$path was not written"
  }
  say "wrote $path ([file size $path] bytes)"
}

# inputs
foreach variable {VIEWS_CORNER VIEWS_MODE VIEWS_LIBS VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_TIMER_SDC VIEWS_LATENCY} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]
say "corner $corner, mode $mode"

# libraries of this corner alone
# With several corners loaded, a view takes the slow corner's clock-to-output at the fast corner too.
foreach library $::env(VIEWS_LIBS) {
  read_liberty [readable $library]
}

# routed layout and the corner's parasitics
read_db [readable $::env(VIEWS_ODB)]
read_spef [readable $::env(VIEWS_SPEF)]
say "read [file tail $::env(VIEWS_ODB)] and [file tail $::env(VIEWS_SPEF)]"

# constraints with the tree built, without driving cells
# A driving cell on the clock port enters every arc of a timing model, so set_driving_cell is ignored, also in the
# files that the constraints source.
rename set_driving_cell set_driving_cell_ignored
set ::ignored_drivers 0
proc set_driving_cell {args} {
  incr ::ignored_drivers
}
set ::clock_tree_built 1
read_sdc [readable $::env(VIEWS_SDC)]
say "read $::env(VIEWS_SDC), leaving out $::ignored_drivers set_driving_cell commands"

# mean clock arrival at the registers
set latency [open $::env(VIEWS_LATENCY).new w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean <= 0.0} {
    stop "$name has no propagated arrival at its registers"
  }
  puts $latency "$name [format %.4f $mean]"
  say "mean arrival of $name [format %.3f $mean] ns"
}
close $latency

# setup and hold as these constraints see them
report_worst_slack -max
report_worst_slack -min

# port margins by interface
proc worst {side ports direction} {
  if {![llength $ports]} {
    return "no ports"
  }
  set paths [find_timing_paths -path_delay $side -$direction $ports]
  if {![llength $paths]} {
    return "untimed"
  }
  format "%.3f ns" [get_property [lindex $paths 0] slack]
}
set interfaces {
  DFI {dfi_*}
  streams {s_axis_* m_axis_* credit*}
  register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  scan {scan_*}
}
dict for {interface patterns} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  say "$interface inputs: setup [worst max $inputs from], hold [worst min $inputs from]"
  say "$interface outputs: setup [worst max $outputs to], hold [worst min $outputs to]"
}

# constraints as the timer holds them
write_sdc -no_timestamp $::env(VIEWS_TIMER_SDC)
written $::env(VIEWS_TIMER_SDC)

# timing model
if {[info exists ::env(VIEWS_LIB)] && $::env(VIEWS_LIB) ne ""} {
  write_timing_model -library_name pbc_$corner -cell_name pbc $::env(VIEWS_LIB)
  written $::env(VIEWS_LIB)
}

file rename -force $::env(VIEWS_LATENCY).new $::env(VIEWS_LATENCY)
written $::env(VIEWS_LATENCY)
say "done"
