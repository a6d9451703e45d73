# column 2 moved 8 um east and irq moved to the north edge
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_lane4 u_lane5} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 8 * $dbu}] $y
  $inst setPlacementStatus FIRM
}
set die [$block getDieArea]
foreach bpin [[$block findBTerm irq] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set depth [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMin] + 100 * $dbu}] [expr {[$die yMax] - $depth}] \
    [expr {[$die xMin] + 100 * $dbu + $width}] [$die yMax]
}
write_db $::env(OUT_DB)
