# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every flop to its scan twin
# The twin has two pins more, so each flop is rebuilt under its own name with its nets and place.
# Until the chains are stitched after global placement, SCD takes the flop's own Q, so that a flop holds its value in shift.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq_(\d+)$} $master -> drive]} {
    if {[regexp {^sg13g2_(dfrbp|sdfrbp)_} $master]} {
      error "scan swap: [$inst getName] is a $master, which has no scan twin of the same pins"
    }
    continue
  }
  set twin [$db findMaster sg13g2_sdfrbpq_$drive]
  if {$twin eq "NULL"} {
    error "scan swap: no sg13g2_sdfrbpq_$drive for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets Q] eq "NULL"} {
    dict set nets Q [odb::dbNet_create $block "${name}_q"]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

# clock gates take the test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable
    incr gates
  }
}
puts "scan swap: $swapped flops to sg13g2_sdfrbpq, $gates clock gates on scan_en"
