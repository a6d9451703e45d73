# Capture control and read requests reach a partition with 400 ps of its
# period, which a register in the band misses at the far columns (cap_stop of
# u_lane6 by 39 ps on the global routes, about 410 um). A register that
# drives one such input alone, through buffers and inverters only, is placed
# beside the partition's pin instead, so that the long wire moves to the
# register's input, which has the whole period.
# A cell moved out of the band leaves the band's group, so that repair does
# not put its nets' buffers in the band's region.
proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
}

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
        place_beside $inst $x $pin_y
      }
      lappend moved [[lindex $chain end] getName]
    }
  }
  return $moved
}

# The column stages of the core reset, the read request and the returned
# words stand beside the west pins of their column's two partitions, in the
# middle of the pins that each register serves, with the gates between them
# and the pins. The reset stage reached u_lane7 at 691 ps in flat timing on
# V1, against the partition's 400 ps input budget, when it stood in the band.
# Timing-driven placement has already buffered the nets, so buffers between
# a register and its pins come along without counting as a level of logic.
# In P8 the buffers of column 3's reset stayed in the band, and the reset
# ran 670 ps from the test multiplexer to u_lane7/rst_n.
proc column_pins {lanes field index} {
  switch $field {
    reset_n { return [lmap lane $lanes {$lane findITerm rst_n}] }
    address { return [lmap lane $lanes {$lane findITerm "rd_addr\[$index\]"}] }
    word { return [lmap lane $lanes {$lane findITerm "rd_data\[$index\]"}] }
    request { return [list [[lindex $lanes $index] findITerm rd_req]] }
    valid { return [list [[lindex $lanes $index] findITerm rd_valid]] }
  }
  error "no partition pin for column register field $field"
}

proc logic_between {iterm depth forward} {
  set cells {}
  if {$depth == 0 || [$iterm getNet] eq "NULL"} {
    return $cells
  }
  foreach other [[$iterm getNet] getITerms] {
    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend cells $inst
    set next_depth [expr {[string match BUF* [$master getName]] ? $depth : $depth - 1}]
    foreach next [$inst getITerms] {
      if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
        lappend cells {*}[logic_between $next $next_depth $forward]
      }
    }
  }
  return $cells
}

proc place_column_registers {offset} {
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^gen_column\[(\d)\]\.(reset_n|address|request|valid|word)(?:\[(\d+)\])?} $name -> column field index]} continue
    if {![[$inst getMaster] isSequential]} continue
    set lanes [list [$block findInst u_lane[expr {2 * $column}]] [$block findInst u_lane[expr {2 * $column + 1}]]]
    set pins [column_pins $lanes $field $index]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [$pin getAvgXY] -> pin_x pin_y
      set box [[$pin getInst] getBBox]
      lappend xs [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? $pin_x - $offset : $pin_x + $offset}]
      lappend ys $pin_y
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set cells [list $inst]
    foreach iterm [$inst getITerms] {
      if {$field in {reset_n address request} && [$iterm isOutputSignal]} {
        lappend cells {*}[logic_between $iterm 3 1]
      } elseif {$field in {word valid} && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells {*}[logic_between $iterm 2 0]
      }
    }
    foreach cell [lsort -unique $cells] {
      place_beside $cell $x $y
    }
    incr placed
  }
  return $placed
}

# The result store's entries and first-level words fill the band north of
# the keep-out, and placement put the read select, the second-level select
# and the read word beside the AXI slave to the south. The read path then
# crossed the keep-out twice around its west side (-165.5 ps at placement
# in P9, six detour buffers). These registers and the second-level mux move
# to the first-level words, so that only the read word's path to the AXI
# slave, which has a whole period, goes round the keep-out.
proc place_read_registers {} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  set moving {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_result_store\.gen_column\[\d\]\.word} $name]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    } elseif {[regexp {^u_result_store\.(select|column_select|read_word)\[} $name -> field]} {
      lappend moving $inst $field
    }
  }
  if {![llength $xs] || ![llength $moving]} {
    error "no read registers of the result store"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set cells {}
  foreach {inst field} $moving {
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {$field eq "read_word" && [[$iterm getMTerm] getName] eq "D"} {
        lappend cells {*}[logic_between $iterm 2 0]
      } elseif {$field eq "column_select" && [$iterm isOutputSignal]} {
        lappend cells {*}[logic_between $iterm 1 1]
      }
    }
  }
  foreach cell [lsort -unique $cells] {
    place_beside $cell $x $y
  }
  return [llength [lsort -unique $cells]]
}

# The result store's reset register goes to the middle of the store's
# entries, since its one input has a whole period to arrive from the
# synchronizer in the middle channel while its fanout reaches 128 entries.
proc place_store_reset {} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  set register ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_result_store\.gen_entry\[} $name]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    } elseif {[regexp {^store_rst_n} $name]} {
      set register $inst
    }
  }
  if {$register eq "" || ![llength $xs]} {
    error "no reset register or entries of the result store"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  place_beside $register $x $y
  set dbu [$block getDbUnitsPerMicron]
  return "[$register getName] at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um"
}
