# Parasitics of the routed block

set started [clock milliseconds]

proc say {text} {
  global started
  puts [format "parasitics: %6.1f s  %s" [expr {([clock milliseconds] - $started) / 1000.0}] $text]
}

proc stop {text} {
  say "FAIL: $text"
  exit 1
}

foreach variable {VIEWS_ODB VIEWS_RULES VIEWS_TECH_LEF VIEWS_SPEF} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
foreach path [list $::env(VIEWS_ODB) $::env(VIEWS_RULES)] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}
set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 4}]

read_db $::env(VIEWS_ODB)
say "read $::env(VIEWS_ODB)"

# one extraction with the kit's rules, at typical, with the engine and via resistances that sign-off reads
source tools/extraction.tcl
set_signoff_extraction $::env(VIEWS_TECH_LEF)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
say "extracted with [file tail $::env(VIEWS_RULES)]"

write_spef $::env(VIEWS_SPEF)
if {![file exists $::env(VIEWS_SPEF)] || [file size $::env(VIEWS_SPEF)] == 0} {
  stop "$::env(VIEWS_SPEF) was not written"
}
say "wrote $::env(VIEWS_SPEF) ([file size $::env(VIEWS_SPEF)] bytes)"
