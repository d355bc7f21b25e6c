# Clock gate test enables

# scan flops, and every clock gate's test enable on scan_en
source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# tie cells and buffers left without loads
# Synthesis ties each gate's test enable low through buffer trees, which the swap above has emptied.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(buf_\d+|tielo|tiehi)$} [$master getName]]} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
}

# check that every gate takes its test enable from scan_en
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      error "clock gates: [$inst getName] takes its test enable from elsewhere than scan_en"
    }
  }
}
puts "clock gates: $removed tie cells and buffers without loads removed"
