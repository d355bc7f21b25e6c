# Floorplan of pbc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cell and SRAM area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline fixed at RTL freeze
# The core was sized for 62% utilization of the frozen netlist's cells and SRAMs at 3.5:1, and keeps that size, so that
# the chip's floorplan does not move with synthesis.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set core_width 5259.36
set core_height 1504.44
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells [format %.0f $cell_area] um2, SRAMs [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, utilization [format %.2f $utilization]%"

# Initializing again removes the rows and tracks of the first outline.
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs by master and instance name
array set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_(staging|reorder)\.gen_sram\[([0-7])\]\.} $name -> group index] && [string match *_512x32_* $master]} {
    set macros($group,$index) $inst
  } elseif {[regexp {^u_scheduler\..*\[([0-7])\]\.u_pending\.} $name -> index] && [string match *_256x32_* $master]} {
    set macros(pending,$index) $inst
  } else {
    error "floorplan: no place planned for $master $name"
  }
}
if {[array size macros] != 24} {
  error "floorplan: found [array size macros] of the 24 SRAMs"
}

# bands between the macro rows
# Back-to-back rows stand 5 um apart for NWell spacing; the logic bands share the rest as 125 : 433 : 150.
set tall 219.77
set short 136.97
set gap 5.0
set logic_height [expr {$core_height - (3 * $tall + $short + 2 * $gap)}]
set south_band [expr {$logic_height * 125.0 / 708.0}]
set middle_band [expr {$logic_height * 433.0 / 708.0}]
set lower_back [expr {$south_band + $tall}]
set upper_back [expr {$lower_back + $gap + $short + $middle_band + $tall}]

# rows: back line, pin side and the SRAM of each column
set rows [list \
  [list $upper_back north {staging 0} {staging 1} {staging 2} {reorder 0} {reorder 1} {reorder 2}] \
  [list $upper_back south {staging 3} {staging 4} {pending 0} {pending 1} {reorder 3} {reorder 4}] \
  [list $lower_back north {pending 2} {pending 3} {pending 4} {pending 5} {pending 6} {pending 7}] \
  [list $lower_back south {staging 5} {staging 6} {staging 7} {reorder 5} {reorder 6} {reorder 7}]]

# six columns of 703 um from x = 300 um with 130 um channels
set column_x 300.0
set column_width 703.0
set channel 130.0
if {$column_x + 6 * $column_width + 5 * $channel > $core_width} {
  error "floorplan: the six columns need [expr {$column_x + 6 * $column_width + 5 * $channel}] um of a [format %.2f $core_width] um core"
}

# place each SRAM against its row's back line, pins towards its band
# The pins lie on the macro's south edge, so a row with pins north is mirrored about the x axis.
set halo 10.0
foreach row $rows {
  set back [lindex $row 0]
  set side [lindex $row 1]
  set column 0
  foreach slot [lrange $row 2 end] {
    set inst $macros([join $slot ,])
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set x [expr {$margin_x + $column_x + $column * ($column_width + $channel) + ($column_width - $width) / 2}]
    if {$side eq "north"} {
      set y [expr {$margin_y + $back + $gap / 2}]
      $inst setOrient MX
    } else {
      set y [expr {$margin_y + $back - $gap / 2 - $height}]
      $inst setOrient R0
    }
    $inst setLocation [expr {round($x * 200) * 5}] [expr {round($y * 200) * 5}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {-round($halo * $units)}] [expr {-round($halo * $units)}] \
      [expr {round($halo * $units)}] [expr {round($halo * $units)}]
    puts "floorplan: [join $slot { }] at [format %.2f $x] [format %.2f $y] [$inst getOrient]"
    incr column
  }
}

# keep logic out of the channels beside the macro rows
# The channels are the only north-south routes past the macros below Metal5, so they get soft blockages.
foreach {bottom top} [list \
    [expr {$lower_back - $tall - $gap / 2}] [expr {$lower_back + $gap / 2 + $short}] \
    [expr {$upper_back - $tall - $gap / 2}] [expr {$upper_back + $gap / 2 + $tall}]] {
  for {set column 1} {$column < 6} {incr column} {
    set left [expr {$margin_x + $column_x + $column * ($column_width + $channel) - $channel}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($left * $units)}] [expr {round(($margin_y + $bottom) * $units)}] \
      [expr {round(($left + $channel) * $units)}] [expr {round(($margin_y + $top) * $units)}]]
    $blockage setSoft
  }
}
