# Scan stitching with the transition limit of revision C

# chains and the scan_en tree as for revision A
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# loads of a net over a transition, with their worst
proc slow_loads {net aim} {
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $aim} {
      lappend loads $iterm
    }
  }
  list $worst $loads
}

# scan_en tree nets that a load's transition puts over the aim
# C's limit is 0.8 ns, and the routed tree read up to 25% slower than this placement estimate in the first run, so the
# aim is 0.55 ns. A driver is sized up first; a net that the largest buffer drives gets a repeater half way to its slow
# loads on each side of the driver. The tree is kept from the repairs, which would rebuild it, so it is mended here.
set slew_aim 0.55
set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set repeaters 0
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  set resized 0
  set added 0
  foreach net [concat [list $scan_enable] $tree_nets] {
    lassign [slow_loads $net $slew_aim] worst loads
    if {$worst <= $slew_aim} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch c: [$net getName] is over [format %.3f $worst] ns and has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    puts [format "scan stitch c: %s of %s (%s) at %.3f ns, %d loads over the aim" \
      [$net getName] [$inst getName] $master $worst [llength $loads]]
    if {[dict exists $larger $master]} {
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster [dict get $larger $master]]
      $inst setDoNotTouch 1
      incr resized
      continue
    }

    # split the slow loads at the driver along their longer spread
    # Loads on both sides of the driver, such as the rows north and south of an SRAM row, leave their centre near the
    # driver, so each side gets its own repeater.
    lassign [centre $inst] x0 y0
    set xs [lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [dict create]
    foreach iterm $loads x $xs y $ys {
      set side [expr {$x_spread >= $y_spread ? $x >= $x0 : $y >= $y0}]
      dict lappend groups $side [list $iterm $x $y]
    }

    # repeater half way from the driver to the centre of each side's loads
    $net setDoNotTouch 0
    foreach group [dict values $groups] {
      set x [expr {($x0 + [tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]] / [llength $group]) / 2}]
      set y [expr {($y0 + [tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 2}]] / [llength $group]) / 2}]
      incr repeaters
      set output [add_buffer sg13g2_buf_8 scan_enable_tree_repeater_c_$repeaters $net $x $y]
      foreach load $group {
        set iterm [lindex $load 0]
        set load_inst [$iterm getInst]
        set kept [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $load_inst setDoNotTouch $kept
      }
      $output setDoNotTouch 1
      [[$output getFirstOutput] getInst] setDoNotTouch 1
      lappend tree_nets $output
      incr added
    }
    $net setDoNotTouch 1
  }
  puts "scan stitch c: round $round, $resized scan_en tree buffers sized up, $added repeaters added"
  if {$resized == 0 && $added == 0} {
    break
  }
}

# check the tree against the aim
estimate_parasitics -placement
set worst_slew 0.0
foreach net [concat [list $scan_enable] $tree_nets] {
  set worst_slew [expr {max($worst_slew, [lindex [slow_loads $net $slew_aim] 0])}]
}
# A wire across an SRAM row takes no repeater, since a buffer cannot stand on the macro, so the check allows such a
# span a little over the aim.
set slew_ceiling 0.62
puts [format "scan stitch c: scan_en tree worst slew %.3f ns, %d repeaters added" $worst_slew $repeaters]
if {$worst_slew > $slew_ceiling} {
  error "scan stitch c: the scan_en tree stays over $slew_ceiling ns"
}
