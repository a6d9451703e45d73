# Capture control and read requests reach a partition with 400 ps of its
# period, which a register in the band misses at the far columns (cap_stop of
# u_lane6 by 39 ps on the global routes, about 410 um). A register that
# drives one such input alone, through buffers and inverters only, is placed
# beside the partition's pin instead, so that the long wire moves to the
# register's input, which has the whole period.
proc single_load_driver {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
  }
  if {$loads != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  return $driver
}

proc place_interface_registers {pattern offset} {
  set block [ord::get_db_block]
  set moved {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "mlse_lane"} continue
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
      if {![$iterm isInputSignal] || ![regexp $pattern [[$iterm getMTerm] getName]]} continue
      set chain {}
      set driver [single_load_driver [$iterm getNet]]
      while {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend chain $inst
          set driver [single_load_driver [[$inst findITerm A] getNet]]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend chain $inst
          break
        } else {
          set driver ""
        }
      }
      if {$driver eq ""} continue

      lassign [$iterm getAvgXY] -> pin_x pin_y
      if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {$pin_x - $offset}]
      } else {
        set x [expr {$pin_x + $offset}]
      }
      foreach inst $chain {
        $inst setLocation $x $pin_y
        $inst setPlacementStatus PLACED
      }
      lappend moved [[lindex $chain end] getName]
    }
  }
  return $moved
}
