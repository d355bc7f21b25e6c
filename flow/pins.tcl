# Pin placement of pbc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {double([$die yMax]) / $units}]
set core_left [expr {double([$core xMin]) / $units}]

# ports by interface
set names [lsort -dictionary [lmap bterm [$block getBTerms] { string map {\\ {}} [$bterm getName] }]]
set write_data [lsearch -all -inline $names dfi_wrdata_*]
set read_data [lsearch -all -inline $names dfi_rddata_*]
set command [lsearch -all -inline -not [lsearch -all -inline $names dfi_*] dfi_*data_*]
set ingress [lsearch -all -inline $names s_axis_*]
set egress [lsearch -all -inline $names m_axis_*]
set credits [lsearch -all -inline $names credit*]
set register_port [concat reg_clk core_rst_n reg_rst_n reg_req reg_write reg_ack [lsearch -all -inline $names reg_addr*] \
  [lsearch -all -inline $names reg_wdata*] [lsearch -all -inline $names reg_rdata*]]
set scan [concat scan_en test_mode [lsearch -all -inline $names scan_in*] [lsearch -all -inline $names scan_out*]]

# columns of the SRAM rows and the channels between them
set column_x [expr {$core_left + 300.0}]
set column_pitch [expr {703.0 + 130.0}]
set west_half [list $column_x [expr {$column_x + 3 * $column_pitch - 130.0}]]
set centre_channel [list [lindex $west_half 1] [expr {$column_x + 3 * $column_pitch}]]
set east_half [list [lindex $centre_channel 1] [expr {$column_x + 6 * $column_pitch - 130.0}]]

# spread pins in name order over a stretch of one edge, on the routing tracks
proc spread {pins edge from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { place_pin -pin_name $pin -layer Metal2 -pin_size {0.2 0.8} -force_to_die_boundary \
                -location [list [expr {round($along / 0.48) * 0.48}] [expr {double([$die yMax]) / $units}]] }
      south { place_pin -pin_name $pin -layer Metal2 -pin_size {0.2 0.8} -force_to_die_boundary \
                -location [list [expr {round($along / 0.48) * 0.48}] 0] }
      west  { place_pin -pin_name $pin -layer Metal3 -pin_size {0.8 0.2} -force_to_die_boundary \
                -location [list 0 [expr {round($along / 0.42) * 0.42}]] }
    }
    incr index
  }
}

# DFI on the north edge, write data over the staging half, read data over the reorder half
spread $write_data north {*}$west_half
spread $command north {*}$centre_channel
spread $read_data north {*}$east_half

# streams on the south edge, credits at the centre
spread $ingress south {*}$west_half
spread $credits south {*}$centre_channel
spread $egress south {*}$east_half

# clock entry at the middle of the west edge, the register port above it and scan below
set middle [expr {$die_height / 2}]
place_pin -pin_name core_clk -layer Metal3 -pin_size {0.8 0.2} -force_to_die_boundary \
  -location [list 0 [expr {round($middle / 0.42) * 0.42}]]
spread $register_port west [expr {$middle + 20.0}] [expr {$die_height - 20.0}]
spread $scan west 20.0 [expr {$middle - 20.0}]

# hold the pins where they are through the placer's own pin step
set fixed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
    incr fixed
  }
}
puts "pins: $fixed placed, [llength $write_data] write data and [llength $read_data] read data north, [llength $register_port] register port and [llength $scan] scan west"
