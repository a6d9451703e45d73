set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [[lindex [$block getBlockages] 0] getBBox]
# Ground without rows: the keep-out, and the strip between it and column 1,
# which the floorplan leaves without rows at the keep-out's height and in its
# mouths beyond the keep-out's ends.
source $::env(FLOW_DIR)/mlse_monitor/strip.tcl
set strip_east [[[$block findInst u_lane2] getBBox] xMin]
set strip_mouth [expr {round($strip_mouth_um * $dbu)}]
set cleared [list \
  [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] \
  [list [$keepout xMax] [expr {[$keepout yMin] - $strip_mouth}] $strip_east [expr {[$keepout yMax] + $strip_mouth}]]]
set detour_margin [expr {2 * $dbu}]
# The east corners lead into the strip, 15.5 um wide, while the west corners
# lead into the band west of the keep-out, 63 um wide. Chosen by length
# alone, 284 detours of run N1 took the south-east corner and 181 the
# north-east one, and their buffers and nets filled the strip's mouths,
# where the global route overflowed. A detour by an east corner therefore
# counts 150 um more, so that only nets that start or end beside the strip
# take it.
set detour_strip_cost [expr {150 * $dbu}]
set detour_corners [list \
  [list [expr {[$keepout xMin] - $detour_margin}] [expr {[$keepout yMin] - $detour_margin}]] \
  [list [expr {[$keepout xMax] + $detour_margin}] [expr {[$keepout yMin] - $detour_margin}]] \
  [list [expr {[$keepout xMin] - $detour_margin}] [expr {[$keepout yMax] + $detour_margin}]] \
  [list [expr {[$keepout xMax] + $detour_margin}] [expr {[$keepout yMax] + $detour_margin}]]]

proc crosses_keepout {x0 y0 x1 y1} {
  set box $::keepout
  return [expr {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax] &&
                max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]}]
}

# both L-shaped routes between the points run through the keep-out
proc keepout_blocks {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {([crosses_keepout $x0 $y0 $x1 $y0] || [crosses_keepout $x1 $y0 $x1 $y1]) &&
                ([crosses_keepout $x0 $y0 $x0 $y1] || [crosses_keepout $x0 $y1 $x1 $y1])}]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Global placement, repair and the tree leave cells on ground without rows,
# more than a row search away from the nearest row. Each one moves straight
# out of the cleared box that holds it, by the shortest way that ends outside
# every cleared box and not on a partition, where legalization then finds it
# a site.
proc in_cleared {x y} {
  foreach box $::cleared {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

proc move_out_of_keepout {} {
  set step [expr {round(0.5 * $::dbu)}]
  set moved 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set bbox [$inst getBBox]
    set dx [$bbox getDX]
    set dy [$bbox getDY]
    set x [expr {[$bbox xMin] + $dx / 2}]
    set y [expr {[$bbox yMin] + $dy / 2}]
    if {![in_cleared $x $y]} continue
    set moves {}
    foreach box $::cleared {
      lassign $box x_min y_min x_max y_max
      if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
      foreach {cost new_x new_y} [list \
          [expr {$x - $x_min}] [expr {$x_min - $step - $dx}] [$bbox yMin] \
          [expr {$x_max - $x}] [expr {$x_max + $step}] [$bbox yMin] \
          [expr {$y - $y_min}] [$bbox xMin] [expr {$y_min - $step - $dy}] \
          [expr {$y_max - $y}] [$bbox xMin] [expr {$y_max + $step}]] {
        set centre_x [expr {$new_x + $dx / 2}]
        set centre_y [expr {$new_y + $dy / 2}]
        if {[in_cleared $centre_x $centre_y] || $centre_x >= $::strip_east} continue
        lappend moves [list $cost $new_x $new_y]
      }
    }
    if {![llength $moves]} {
      error "no way out of the row-less ground for [$inst getName]"
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
  }
  return $moved
}

# A net whose sinks its driver reaches only through the keep-out gets a
# buffer just outside the corner with the shortest detour, which drives those
# sinks. A net with several sinks also hands over every sink whose box with
# the driver overlaps the keep-out, since a Steiner point inside the keep-out
# blocks both ways. Clock nets are left to the tree builder and the router,
# because a buffer would skew the tree.
proc detour_keepout_nets {prefix} {
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set detours 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] -> x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [list $iterm [list $x $y]]
      }
    }
    if {$driver eq ""} continue
    if {[lsearch -exact [lmap sink $sinks {[[lindex $sink 0] getMTerm] getName}] CLK] >= 0 ||
        [lsearch -exact [lmap sink $sinks {[[lindex $sink 0] getMTerm] getName}] clk] >= 0} continue
    set multiple [expr {[llength $sinks] > 1}]
    set behind {}
    foreach sink $sinks {
      lassign $driver x0 y0
      lassign [lindex $sink 1] x1 y1
      if {[keepout_blocks $driver [lindex $sink 1]] || ($multiple && [crosses_keepout $x0 $y0 $x1 $y1])} {
        lappend behind $sink
      }
    }
    if {![llength $behind]} continue

    set best ""
    foreach corner $::detour_corners {
      if {[keepout_blocks $driver $corner]} continue
      set cost [manhattan $driver $corner]
      if {[lindex $corner 0] > [$::keepout xMax]} {
        set cost [expr {$cost + $::detour_strip_cost}]
      }
      foreach sink $behind {
        if {[keepout_blocks $corner [lindex $sink 1]]} {
          set cost ""
          break
        }
        set cost [expr {$cost + [manhattan $corner [lindex $sink 1]]}]
      }
      if {$cost ne "" && ($best eq "" || $cost < [lindex $best 1])} {
        set best [list $corner $cost]
      }
    }
    if {$best eq ""} continue

    set name ${prefix}_$detours
    while {[$::block findInst $name] ne "NULL"} {
      incr detours
      set name ${prefix}_$detours
    }
    set buffer [odb::dbInst_create $::block $master $name]
    set detour_net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $detour_net
    foreach sink $behind {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $detour_net
    }
    $buffer setLocation {*}[lindex $best 0]
    $buffer setPlacementStatus PLACED
    incr detours
  }
  return $detours
}
