# Before the final report

# extraction as sign-off reads it
source $::env(PROJECT_ROOT)/tools/extraction.tcl
set_signoff_extraction $::env(TECH_LEF)
