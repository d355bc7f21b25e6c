# Scan chain cut in a netlist copy

# usage: tclsh scan_cut_chain.tcl NETLIST CHAIN_LIST OUTPUT
lassign $argv netlist_file chain_file output_file

# the middle flop of chain 5
set chain 5
set members {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#" && [lindex [split $line] 0] == $chain} {
    lappend members [lindex [split $line] 3]
  }
}
close $file
if {[llength $members] < 3} {
  error "scan cut: chain $chain has [llength $members] flops"
}
set position [expr {[llength $members] / 2}]
set flop [string map {\\ {}} [lindex $members $position]]

# tie its scan data input low
set file [open $netlist_file]
set text [read $file]
close $file
set start [string first "\\$flop " $text]
if {$start < 0} {
  error "scan cut: $flop is not in $netlist_file"
}
set pin [string first ".SCD(" $text $start]
set end [string first ")" $text $pin]
if {$pin < 0 || [string first ";" $text $start] < $pin} {
  error "scan cut: $flop has no SCD connection"
}
puts "scan cut: chain $chain, flop $position of [llength $members], $flop, [string range $text $pin $end] tied low"
set file [open $output_file w]
puts -nonewline $file [string replace $text $pin $end ".SCD(1'b0)"]
close $file
