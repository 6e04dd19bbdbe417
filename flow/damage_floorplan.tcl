# ============================================================================
# damage_floorplan.tcl
# Damaged copy of the placed partition for the check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $::env(BUILD_DIR)/4_place.odb
set block [ord::get_db_block]

# Turn one sample SRAM upside down, which faces its pins away from the logic.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    break
  }
}

# Move a sample pin from the south edge to the north edge.
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {sw_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

write_db $::env(DAMAGED_DIR)/4_place.odb
