# Damaged layout for the routed layout check

set block [ord::get_db_block]

# move a staging SRAM 1 nm off the grid
set sram [$block findInst {u_staging.gen_sram\[1\].u_sram.u_macro}]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + 1}] $y
$sram setPlacementStatus FIRM

# turn a reorder SRAM of a row with pins north to R0
set sram [$block findInst {u_reorder.gen_sram\[0\].u_sram.u_macro}]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# push pending table 2 onto pending table 3
set sram [$block findInst {u_scheduler.gen_bank\[2\].u_pending.u_macro}]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + 400000}] $y
$sram setPlacementStatus FIRM

# drop a staging SRAM of the south row below the core
set sram [$block findInst {u_staging.gen_sram\[5\].u_sram.u_macro}]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y - 300000}]
$sram setPlacementStatus FIRM

# take the array supply of pending table 0 off VDD
[[$block findInst {u_scheduler.gen_bank\[0\].u_pending.u_macro}] findITerm VDDARRAY!] disconnect

# lift a fill cell half a row off its rails
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 1890}]
    break
  }
}

# remove the wiring of one output net
odb::dbWire_destroy [[$block findNet m_axis_tvalid] getWire]

# slide the driver of s_axis_tready 20 sites along its row, away from its wires
set driver [[[$block findNet s_axis_tready] getFirstOutput] getInst]
lassign [$driver getLocation] x y
$driver setLocation [expr {$x + 9600}] $y

# add an output port that the constraints do not know
set port [odb::dbBTerm_create [$block findNet s_axis_tready] spare_ready]
$port setIoType OUTPUT
