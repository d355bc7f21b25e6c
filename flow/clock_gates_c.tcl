# Clock gate test enables

# scan flops, and every clock gate's test enable on scan_en
source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# nets left open by the test enables
# Synthesis leaves each gate's test enable on a net without a driver, which the swap above has emptied.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}

# check that no gate's test enable lost its source
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      error "clock gates: [$inst getName] takes its test enable from elsewhere than scan_en"
    }
  }
}
puts "clock gates: $removed empty nets removed"
