# Abstract of the routed block

set started [clock milliseconds]

proc say {text} {
  global started
  puts [format "abstract: %6.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
}

proc stop {text} {
  say "FAIL: $text"
  exit 1
}

foreach variable {VIEWS_ODB VIEWS_LEF} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
if {![file readable $::env(VIEWS_ODB)]} {
  stop "$::env(VIEWS_ODB) is missing"
}

read_db $::env(VIEWS_ODB)
say "read $::env(VIEWS_ODB)"

# pins on their own layers, every layer in use blocked over the die
# Blocking whole layers keeps the chip's wires off Metal1 to TopMetal1 over the block, and leaves TopMetal2 free.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

if {![file exists $::env(VIEWS_LEF)] || [file size $::env(VIEWS_LEF)] == 0} {
  stop "$::env(VIEWS_LEF) was not written"
}
say "wrote $::env(VIEWS_LEF) ([file size $::env(VIEWS_LEF)] bytes)"
