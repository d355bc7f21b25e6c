# Reset buffer trees

# The flow sources this inside a procedure, so the variables that the procedures below share are made global.
global block db units core fanout buffer_by_height keepouts buffer_count repeat_length repeater repeater_count wide_leaf
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The Liberty fanout limit of 8 holds on every net, so no tree driver takes more than 8 loads.
set fanout 8

# buffer of a node by the number of tree levels below it
set buffer_by_height {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan data inputs do not count as loads, since a flop's own output or the chain shares the net.
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend result $iterm
    }
  }
  return $result
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# loads through any buffers that placement has put on the net
proc collect_sinks {net removed_name} {
  upvar $removed_name removed
  set sinks {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend removed $inst
      lappend sinks {*}[collect_sinks [output_net $inst] removed]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# SRAM keep-out boxes, with the halo that the floorplan gives them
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

proc inside {x y box} {
  lassign $box left bottom right top
  expr {$x > $left && $x < $right && $y > $bottom && $y < $top}
}

# move a point out of the SRAMs to the nearest free edge, inside the core
proc free_point {x y} {
  global keepouts core units
  set margin [expr {2 * $units}]
  foreach box $keepouts {
    if {![inside $x $y $box]} {
      continue
    }
    lassign $box left bottom right top
    set best {}
    foreach point [list [list [expr {$left - $margin}] $y] [list [expr {$right + $margin}] $y] \
        [list $x [expr {$bottom - $margin}]] [list $x [expr {$top + $margin}]]] {
      lassign $point px py
      if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
        continue
      }
      set blocked 0
      foreach other $keepouts {
        if {[inside $px $py $other]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $px $py $distance]
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  lassign [free_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# split points into parts of near-equal size, cutting the longer side each time
proc split_points {points parts} {
  if {$parts <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_points [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# A leaf whose sinks spread wider than this takes the next larger buffer, to keep its slew under 0.8 ns.
set wide_leaf [expr {150 * $units}]

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Edges longer than this get repeaters, so that no tree wire runs further unbuffered.
set repeat_length [expr {400 * $units}]
set repeater sg13g2_buf_8

# drive a point from a net at another point, through repeaters along the L-shaped path
proc repeated_net {prefix net from to} {
  global block db repeat_length repeater repeater_count
  lassign $from x0 y0
  lassign $to x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($distance / $repeat_length)}]
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {double($step) * $distance / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]
    }
    incr repeater_count
    set name "${prefix}_repeater_$repeater_count"
    set buffer [odb::dbInst_create $block [$db findMaster $repeater] $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    place_at $buffer $x $y
    set net $output
  }
  return $net
}

# tree levels below a node of this many sinks
proc height {count} {
  global fanout
  set levels 0
  set reach 1
  while {$reach < $count} {
    set reach [expr {$reach * $fanout}]
    incr levels
  }
  expr {max($levels - 1, 0)}
}

# one node: a buffer at the centroid of its sinks, driving them or its child nodes
# A node splits its sinks into the fewest parts that keep every level at the same depth, so the tree stays balanced.
proc build_node {prefix points input_net from} {
  global block db buffer_by_height fanout buffer_count wide_leaf
  set levels [height [llength $points]]
  set cell [lindex $buffer_by_height $levels]
  if {$levels == 0 && [span $points] > $wide_leaf} {
    set cell [lindex $buffer_by_height 1]
  }
  set master [$db findMaster $cell]
  dict incr buffer_count $levels
  set name "${prefix}_${levels}_[dict get $buffer_count $levels]"
  set location [free_point {*}[centroid $points]]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect [repeated_net $prefix $input_net $from $location]
  [$buffer findITerm X] connect $output
  place_at $buffer {*}$location

  if {$levels == 0} {
    foreach point $points {
      [lindex $point 2] connect $output
    }
    return
  }
  set parts [expr {int(ceil(pow([llength $points], 1.0 / ($levels + 1)) - 1e-9))}]
  set parts [expr {min(max($parts, 2), $fanout)}]
  foreach part [split_points $points $parts] {
    if {[llength $part] > 0} {
      build_node $prefix $part $output $location
    }
  }
}

# replace the buffers on a net by a balanced tree over its sinks
proc build_tree {net prefix} {
  global block buffer_count buffer_by_height repeater_count
  set removed {}
  set sinks [collect_sinks $net removed]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $removed {
    set out [output_net $inst]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }

  set points {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set buffer_count {}
  set repeater_count 0
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  build_node $prefix $points $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # keep the repairs off the tree
  # The repairs would buffer these nets again against crosstalk, in chains that more than doubled the tree's delay.
  foreach tree_net [$block getNets] {
    if {[string match ${prefix}_* [$tree_net getName]]} {
      $tree_net setDoNotTouch 1
      [[$tree_net getFirstOutput] getInst] setDoNotTouch 1
    }
  }

  set levels {}
  set total 0
  foreach level [lsort -integer -decreasing [dict keys $buffer_count]] {
    lappend levels [dict get $buffer_count $level]
    incr total [dict get $buffer_count $level]
  }
  puts "reset tree: $prefix on [$net getName], [llength $sinks] sinks, [llength $removed] buffers removed, $total placed and $repeater_count repeaters"
  puts "reset tree: $prefix buffers a level from the root: [join $levels {, }]"
}

# core reset synchronizer
set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_resets.u_core.u_sync.*} [$inst getName]]} {
    lappend sync_flops $inst
  }
}
set sync_output [lsearch -inline -glob [lmap inst $sync_flops {list [$inst getName] $inst}] {*data_out*}]
if {$sync_output eq ""} {
  error "reset tree: no flop u_resets.u_core.u_sync.data_out"
}
set sync_output [lindex $sync_output 1]

# follow its output through the test-mode mux to the net of the reset pins
set net [output_net $sync_output]
set chain {}
while 1 {
  set passed {}
  set next_loads [collect_sinks $net passed]
  if {[llength $next_loads] != 1} {
    break
  }
  set next [[lindex $next_loads 0] getInst]
  if {[[$next getMaster] isSequential] || [output_net $next] eq "NULL"} {
    break
  }
  lappend chain $next
  set net [output_net $next]
}
set core_reset_net $net

# place the synchronizer and the mux at the centre of the strip
# The tree then reaches both ends alike, and the raw reset input, bounded to one period, takes the long wire instead.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [concat $sync_flops $chain] {
  place_at $inst $centre_x $centre_y
}
puts "reset tree: [llength $sync_flops] synchronizer cells and [llength $chain] gates to the centre of the core"

build_tree $core_reset_net core_reset_tree

# other nets that reach more reset pins than one driver may take
# Each reset pin is traced back through buffers to the gate that drives it (the register port's reset, for one).
set roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  while {[$net getName] ne [$core_reset_net getName]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr roots [$net getName]
}
set index 0
foreach name [dict keys $roots] {
  set net [$block findNet $name]
  if {$name eq [$core_reset_net getName] || [dict get $roots $name] <= $fanout || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  incr index
  build_tree $net reset_tree_$index
}

global_connect
