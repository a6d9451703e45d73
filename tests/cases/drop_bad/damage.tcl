# VDD's M9 straps in the east third removed, with their vias and pins
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set east [expr {[$die xMax] - ([$die xMax] - [$die xMin]) / 3}]
set net [$block findNet VDD]
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMin] < $east} continue
    if {[$box isVia]} {
      set top [[[$box getBlockVia] getTopLayer] getName]
    } else {
      set top [[$box getTechLayer] getName]
    }
    if {$top eq "M9"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] >= $east} {
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
}
puts "removed $removed shapes"
write_db $::env(OUT_DB)
