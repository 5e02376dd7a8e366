# ============================================================================
# move_result_pin.tcl -- deliberate test bug: result pin on the west side
# ============================================================================
source [file dirname [info script]]/../../flow/config.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set bterm [$block findBTerm result_valid]
set die   [$block getDieArea]
foreach bpin [$bterm getBPins] {
  foreach shape [$bpin getBoxes] {
    set height [$shape getDY]
    set width  [$shape getDX]
    set layer  [$shape getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
$bpin setPlacementStatus PLACED

write_db $::env(FAULT_DB)
