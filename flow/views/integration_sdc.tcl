# Constraints for chip integration

proc stop {text} {
  puts "integration_sdc: FAIL: $text"
  exit 1
}

if {[llength $argv] != 7} {
  stop "usage: tclsh integration_sdc.tcl TIMER_SDC LATENCY SOURCE_SDC LAYOUT MODE CORNER OUTPUT"
}
lassign $argv timer_sdc latency_file source_sdc layout mode corner output
foreach path [list $timer_sdc $latency_file] {
  if {![file readable $path] || [file size $path] == 0} {
    stop "$path is missing or empty"
  }
}

# measured latencies, one clock a line
set latency {}
set file [open $latency_file]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set latency {*}$line
  }
}
close $file
if {![dict size $latency]} {
  stop "$latency_file names no clock"
}

# header
set out [open $output.new w]
puts $out "# pbc constraints for chip integration, mode $mode, $corner corner"
puts $out "#"
puts $out "# Written by flow/views/integration_sdc.tcl from $source_sdc, as the timer read it on"
puts $out "# $layout at the $corner corner."
puts $out "#"
puts $out "# The block's port budgets count from the mean clock arrival at its registers. That arrival is given"
puts $out "# below as a number for each clock, measured on the routed layout at this corner from an ideal edge at"
puts $out "# the clock pin, midway between early and late. An input delay is the budget plus the latency, and an"
puts $out "# output delay the budget less the latency. Sign-off counts from one register's arrival with the derates"
puts $out "# below applied to it, so a port path reads up to the derate's share of the latency more slack here."
puts $out "# No driving cell is set, as in the timing views."
puts $out ""
puts $out "# clock latency at the registers, ns"
dict for {clock value} $latency {
  puts $out "set ${clock}_latency $value"
}

# timer's constraints, port delays against the latency
# write_sdc gives each port delay on a line of its own, so a line with a reference pin is one whole command.
set pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
set replaced 0
set file [open $timer_sdc]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp $pattern $line -> command direction budget clock middle rest]} {
    if {![dict exists $latency $clock]} {
      stop "no latency measured for $clock"
    }
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set line "$command \[expr {$budget $sign \$${clock}_latency}\] -clock \[get_clocks {$clock}\]$middle$rest"
    incr replaced
  } elseif {[string first "-reference_pin" $line] >= 0} {
    stop "a reference pin outside a single-line port delay: $line"
  }
  puts $out $line
}
close $file
close $out
if {!$replaced} {
  stop "$timer_sdc has no port delay that counts from a register's clock arrival"
}

# every budget must now be a number
set file [open $output.new]
set text [read $file]
close $file
foreach word {-reference_pin mean_clock_arrival at_mean_arrival clock_arrival /opt/signoff} {
  if {[string first $word $text] >= 0} {
    stop "$output.new still holds $word"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  stop "$output.new sources another file"
}
file rename -force $output.new $output
puts "integration_sdc: wrote $output, $replaced port delays against [join [dict keys $latency] {, }]"
