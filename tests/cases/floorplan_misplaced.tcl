# Misplaced floorplan for the floorplan check

set block [ord::get_db_block]

# turn a staging SRAM of row 1 to face south
set sram [$block findInst {u_staging.gen_sram\[1\].u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# move a write data pin to the south edge
set pin [lindex [[$block findBTerm {dfi_wrdata_p0[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 500000 0 500200 800

# add a flop without scan
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] plain_flop
