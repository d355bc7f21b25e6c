# Netlist of the routed block

set started [clock milliseconds]

proc say {text} {
  global started
  puts [format "netlist: %6.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
}

proc stop {text} {
  say "FAIL: $text"
  exit 1
}

foreach variable {VIEWS_ODB VIEWS_NETLIST} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
if {![file readable $::env(VIEWS_ODB)]} {
  stop "$::env(VIEWS_ODB) is missing"
}

read_db $::env(VIEWS_ODB)
say "read $::env(VIEWS_ODB)"

# cells without a signal pin
# The flow's own netlist also leaves out the antenna diodes, which the extracted parasitics and the GDS hold, so
# only cells that connect to no signal (fill) are left out here.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set unconnected {}
set kept 0
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals} {
    incr kept $count
  } else {
    lappend unconnected $name
    say "leaving out $count $name"
  }
}

write_verilog -remove_cells $unconnected $::env(VIEWS_NETLIST)
if {![file exists $::env(VIEWS_NETLIST)] || [file size $::env(VIEWS_NETLIST)] == 0} {
  stop "$::env(VIEWS_NETLIST) was not written"
}
say "wrote $::env(VIEWS_NETLIST) with $kept instances ([file size $::env(VIEWS_NETLIST)] bytes)"
