# Scan chain stitching

# The flow sources this inside a procedure, so the variables that the procedures below share are made global.
global block db units keepouts
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# scan flops and clock gates
set flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[$master findMTerm SCE] ne "NULL"} {
    lappend clock_gates $inst
  }
}
puts "scan stitch: [llength $flops] scan flops, [llength $clock_gates] clock gates"

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port behind a clock net, through clock gates, buffers and inverters
proc clock_port {net} {
  set start [$net getName]
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net $start has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock net $start leads to $master [$inst getName]"
    }
  }
}

# sort the flops by clock domain
set domains {core_clk {} reg_clk {}}
set port_of_net {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [$flop getName] has no clock"
  }
  if {![dict exists $port_of_net [$net getName]]} {
    dict set port_of_net [$net getName] [clock_port $net]
  }
  set port [dict get $port_of_net [$net getName]]
  if {![dict exists $domains $port]} {
    error "scan stitch: [$flop getName] is clocked from $port, which has no chain"
  }
  dict lappend domains $port $flop
}
dict for {port members} $domains {
  puts "scan stitch: [llength $members] flops on $port"
}

# split points into parts of near-equal count, cutting the longer side each time
proc split_points {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

# order points in horizontal lanes from the south, east and west in turn
proc snake {points lane_height} {
  set bottom [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set lanes {}
  foreach point $points {
    dict lappend lanes [expr {([lindex $point 1] - $bottom) / $lane_height}] $point
  }
  set order {}
  set eastward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set sorted [lsort -integer -index 0 [dict get $lanes $lane]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap point $sorted {lindex $point 2}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc is_first_stage {flop} {
  string match {*first_stage*} [$flop getName]
}

# chain order
# Each domain is cut into regions of equal flop count by halving the longer side, and each region is walked in
# horizontal lanes of six rows, alternately east and west. Lanes of six rows gave the shortest chains on this
# placement (four rows: 6% longer, ten rows: 5% longer). The feeds from the scan ports on the west edge to the
# eastern regions are about a fifth of the chain wire.
set lane_height [expr {6 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach {port count} {core_clk 16 reg_clk 1} {
  set points [lmap flop [dict get $domains $port] {concat [centre $flop] [list $flop]}]

  # number the chains from west to east
  set regions {}
  foreach region [split_points $points $count] {
    lappend regions [list [tcl::mathfunc::min {*}[lmap point $region {lindex $point 0}]] $region]
  }
  foreach entry [lsort -integer -index 0 $regions] {
    set order [snake [lindex $entry 1] $lane_height]

    # A chain that ends on a synchronizer's first stage shows an unsynchronized signal at scan_out.
    set last [llength $order]
    while {$last > 0 && [is_first_stage [lindex $order $last-1]]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan stitch: a chain of $port holds only synchronizer first stages"
    }
    set flop [lindex $order $last-1]
    set order [concat [lreplace $order $last-1 $last-1] [list $flop]]
    lappend chains [list $port $order]
  }
}

# balance
set lengths [lmap chain [lrange $chains 0 15] {llength [lindex $chain 1]}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan stitch: core_clk chains of $lengths flops are not balanced"
}

# stitch one chain: scan_in to SCD, each Q to the next SCD, the last Q to scan_out
proc stitch {index flops} {
  global block
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # The RTL ties scan_out low, so its tie cell is removed and the port moves to the last flop's output.
  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [llength [$old getBTerms]] == 0 \
        && [string match sg13g2_tie* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
}

set index 0
foreach chain $chains {
  stitch $index [lindex $chain 1]
  incr index
}

# check every chain by walking it back from scan_out through the netlist
set seen {}
set walked {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set members {}
  while {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] < 0} {
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" \
        || [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL"} {
      error "scan stitch: chain $index breaks after [llength $members] flops from scan_out"
    }
    set flop [$driver getInst]
    if {[dict exists $seen [$flop getName]]} {
      error "scan stitch: [$flop getName] is reached twice, in chain $index"
    }
    dict set seen [$flop getName] $index
    lappend members $flop
    set net [[$flop findITerm SCD] getNet]
  }
  if {[llength $members] == 0} {
    error "scan stitch: chain $index is empty"
  }
  if {[is_first_stage [lindex $members 0]]} {
    error "scan stitch: chain $index ends on the synchronizer first stage [[lindex $members 0] getName]"
  }
  set ports [lsort -unique [lmap flop $members {dict get $port_of_net [[[$flop findITerm CLK] getNet] getName]}]]
  if {[llength $ports] != 1 || $ports ne [lindex $chains $index 0]} {
    error "scan stitch: chain $index mixes clocks: $ports"
  }
  lappend walked [lreverse $members]
}
foreach flop $flops {
  if {![dict exists $seen [$flop getName]]} {
    error "scan stitch: [$flop getName] is on no chain"
  }
}

# chain list and summary
set list_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set file [open $list_file w]
puts $file "# chain clock position instance"
set total_wire 0.0
for {set index 0} {$index < [llength $walked]} {incr index} {
  set members [lindex $walked $index]
  set port [lindex $chains $index 0]
  set position 0
  set previous [port_centre "scan_in\[$index\]"]
  set wire 0
  foreach flop $members {
    puts $file "$index $port $position [$flop getName]"
    incr position
    set here [centre $flop]
    incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  set here [port_centre "scan_out\[$index\]"]
  incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
  set total_wire [expr {$total_wire + double($wire) / $units}]
  puts [format "scan stitch: chain %2d on %s, %4d flops, %6.0f um" $index $port [llength $members] \
    [expr {double($wire) / $units}]]
}
close $file
puts [format "scan stitch: %d flops in %d chains, %.0f um of chain wire, list in %s" [dict size $seen] \
  [llength $walked] $total_wire $list_file]

# scan enable sinks, through the buffers and inverters that placement put on the net
set scan_enable [[$block findBTerm scan_en] getNet]
set old_buffers {}
set sinks {}
set pending [list $scan_enable 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      lappend old_buffers $inst
      lappend pending [output_net $inst] [expr {$kind eq "inv" ? !$inverted : $inverted}]
    } elseif {$inverted} {
      error "scan stitch: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "scan stitch: scan_en has [llength $sinks] loads, [llength $old_buffers] buffers and inverters removed"

# SRAM keep-out boxes, with their halos
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}

# place a buffer at a point, moved off any SRAM to the nearest side of it
proc place_buffer {inst x y} {
  global keepouts units block
  set core [$block getCoreArea]
  set margin [expr {2 * $units}]
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set best {}
    foreach point [list [list [expr {$left - $margin}] $y] [list [expr {$right + $margin}] $y] \
        [list $x [expr {$bottom - $margin}]] [list $x [expr {$top + $margin}]]] {
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $px $py $distance]
      }
    }
    lassign $best x y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {cell name input x y} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  place_buffer $buffer $x $y
  return $output
}

# drive a node from a point further away through repeaters, at most 400 um apart
proc repeat {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  global units
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($distance / (400 * $units))}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {double($step) * $distance / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set net [add_buffer sg13g2_buf_8 ${name}_repeater_$step $net $x $y]
  }
  return $net
}

# one tree node: a buffer at the centroid of its sinks, driving up to 8 sinks or child nodes
# Levels are counted from the leaves, so every sink sits at the same depth and each part gets an equal share.
proc build_node {points input from name} {
  global units
  set levels 0
  while {pow(8, $levels + 1) < [llength $points]} {
    incr levels
  }

  # A node whose sinks spread wide takes a larger buffer, since the wire is most of its load.
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  set size [expr {$levels + ($span > 150) + ($span > 400) + ($span > 800)}]
  set cell [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($size, 3)}]]
  set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
  set output [add_buffer $cell $name [repeat $input $from [list $x $y] $name] $x $y]
  if {$levels == 0} {
    foreach point $points {
      [lindex $point 2] connect $output
    }
    return
  }
  set parts [expr {min(8, max(2, int(ceil(pow([llength $points], 1.0 / ($levels + 1)) - 1e-9))))}]
  set part_index 0
  foreach part [split_points $points $parts] {
    build_node $part $output [list $x $y] ${name}_$part_index
    incr part_index
  }
}

# scan enable tree from the port
set points [lmap iterm $sinks {concat [centre [$iterm getInst]] [list $iterm]}]
build_node $points $scan_enable [port_centre scan_en] scan_enable_tree

# keep the repairs off the tree
# The repairs would rebuild it against crosstalk, as they did the placement's own chain of 43 buffer levels.
set tree_nets {}
foreach net [$block getNets] {
  if {[string match scan_enable_tree* [$net getName]]} {
    lappend tree_nets $net
    $net setDoNotTouch 1
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
}

# check fanout and slew of the tree
estimate_parasitics -placement
set worst_fanout 0
set worst_slew 0.0
set worst_pin none
foreach net [concat [list $scan_enable] $tree_nets] {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]
  set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "scan stitch: scan_en tree of %d buffers, largest fanout %d, worst slew %.3f ns at %s" \
  [llength $tree_nets] $worst_fanout $worst_slew $worst_pin]
if {$worst_fanout > 8 || $worst_slew > 1.2} {
  error "scan stitch: the scan_en tree breaks the fanout limit of 8 or the slew limit of 1.2 ns"
}

# a buffer at every scan port
# Timing repair leaves ports with a set delay and driver unbuffered, and a port must not meet a flop or a chain's wire
# directly, so each scan port gets a fixed buffer of its own beside it.
set port_buffer [$db findMaster sg13g2_buf_2]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set port_net [$input getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  place_buffer $buffer {*}[port_centre "scan_in\[$index\]"]
  $buffer setDoNotTouch 1

  set output [$block findBTerm "scan_out\[$index\]"]
  set chain_end [$output getNet]
  $output disconnect
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm X] connect $port_net
  $output connect $port_net
  place_buffer $buffer {*}[port_centre "scan_out\[$index\]"]
  $buffer setDoNotTouch 1
}
puts "scan stitch: [expr {2 * [llength $chains]}] scan port buffers"
