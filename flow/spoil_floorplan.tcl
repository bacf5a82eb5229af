source $::env(TME_ROOT)/flow/common.tcl

read_kit slow
read_db $build/3_2_place.odb
set block [ord::get_db_block]

# One SRAM turns its pins away from its channel, and one port moves to the
# north edge.
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list $inst [[$inst getBBox] xMin]
}]
set sram [lindex [lsort -integer -index 1 $srams] 0 0]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus LOCKED

set die [$block getDieArea]
set pin [lindex [[$block findBTerm bc_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 20000 [expr {[$die yMax] - 240}] 20024 [$die yMax]

write_db $build/bad.odb
