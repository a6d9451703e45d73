# Prints the die, the keep-out and each partition of a top database as
# "name x0 y0 x1 y1" lines in um, for scripts/overflow_map.py.
# usage: openroad -no_init -exit scripts/overflow_boxes.tcl (env DB, OUT)
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(OUT) w]
proc box_line {name box} {
  return [format "%s %.2f %.2f %.2f %.2f" $name [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
puts $file [box_line die [$block getDieArea]]
puts $file [box_line keepout [[lindex [$block getBlockages] 0] getBBox]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_lane"} {
    puts $file [box_line [$inst getName] [$inst getBBox]]
  }
}
close $file
