# Before global routing

# antenna diodes at the SRAMs
# The SRAMs' abstracts carry no antenna values, so the router's antenna check misses long wires that end at their inputs
# or start at their outputs. Each SRAM input and each gate input that an SRAM output drives gets a diode beside it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
  }
}

set count 0
foreach iterm $targets {
  set box [$iterm getBBox]
  set cell [odb::dbInst_create $block $diode "sram_antenna_$count"]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  incr count
}
puts "antenna diodes: $count beside SRAM pins and the gates that SRAMs drive"

# supply and legal places for the diodes
global_connect
detailed_placement
check_placement -verbose
