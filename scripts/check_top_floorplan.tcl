set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

foreach name {TOP_DB FEED_PITCH FEED_VDD FEED_VSS} {
  if {![info exists ::env($name)]} {
    puts "check_top_floorplan: FAIL, $name is not set"
    exit 1
  }
}
if {![file exists $::env(TOP_DB)]} {
  puts "check_top_floorplan: FAIL, $::env(TOP_DB) does not exist"
  exit 1
}
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

# outline
set ratio [expr {$width / $height}]
if {abs($ratio - 3.0) > 0.01} {
  fail [format "outline %.2f x %.2f um is %.3f:1, not 3:1" $width $height $ratio]
} else {
  pass [format "outline %.2f x %.2f um (%.0f um2), %.3f:1" $width $height [expr {$width * $height}] $ratio]
}

# keep-out: a square of 5% of the outline on the long axis, a third of the
# way from the west edge, the one placement blockage under obstructions on
# M1 to M7
proc blocked_layers {box} {
  set layers {}
  foreach obstruction [$::block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
        [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
      lappend layers [[$area getTechLayer] getName]
    }
  }
  return $layers
}
set keepouts {}
set others 0
foreach blockage [$block getBlockages] {
  set layers [blocked_layers [$blockage getBBox]]
  if {[llength $layers]} {
    lappend keepouts $blockage
  } else {
    incr others
  }
}
if {[llength $keepouts] != 1} {
  fail "[llength $keepouts] placement blockages under routing obstructions, expected the keep-out alone"
} else {
  set box [[lindex $keepouts 0] getBBox]
  set side_x [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set side_y [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  set share [expr {100.0 * $side_x * $side_y / ($width * $height)}]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($side_x - $side_y) > 0.1} {
    fail [format "keep-out %.2f x %.2f um is not square" $side_x $side_y]
  } elseif {abs($share - 5.0) > 0.25} {
    fail [format "keep-out holds %.2f%% of the outline, not 5%%" $share]
  } elseif {abs($center_y - $height / 2) > 1.0 || abs($center_x - $width / 3) > 1.0} {
    fail [format "keep-out centred at (%.2f, %.2f) um, not at (%.2f, %.2f)" $center_x $center_y \
      [expr {$width / 3}] [expr {$height / 2}]]
  } else {
    pass [format "keep-out %.2f um square, %.2f%% of the outline, centred at (%.2f, %.2f) um, %d other placement blockages" \
      $side_x $share $center_x $center_y $others]
  }
  set open_layers {}
  set blocked [blocked_layers $box]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} {
      lappend open_layers $layer
    }
  }
  if {[llength $open_layers]} {
    fail "the keep-out leaves $open_layers open to routing"
  } else {
    pass "the keep-out blocks M1 to M7"
  }
}

# partitions: lane i in column i / 2, even lanes in the south row, column 0 mirrored
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_lane" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  fail "partitions found for lanes [lsort -integer [dict keys $lanes]], expected 0 to 7"
} else {
  set placement_faults 0
  foreach index [dict keys $lanes] {
    set inst [dict get $lanes $index]
    set expected [expr {$index < 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] is [$inst getOrient], not $expected"
      incr placement_faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is not fixed"
      incr placement_faults
    }
    if {$index % 2 == 0} {
      set north [dict get $lanes [expr {$index + 1}]]
      if {[[$north getBBox] yMin] <= [[$inst getBBox] yMin] ||
          [[$north getBBox] xMin] != [[$inst getBBox] xMin]} {
        fail "[$north getName] does not stand north of [$inst getName]"
        incr placement_faults
      }
    }
    if {$index >= 2 && [[$inst getBBox] xMin] <= [[[dict get $lanes [expr {$index - 2}]] getBBox] xMin]} {
      fail "[$inst getName] does not stand east of lane [expr {$index - 2}]"
      incr placement_faults
    }
  }
  if {!$placement_faults} {
    pass "eight partitions in four columns and two rows, column 0 mirrored"
  }

  # Every gap between facing partitions is a plain channel of at most 10 um,
  # except the band between columns 0 and 1, which holds the top logic.
  set channels {}
  set wide 0
  set band ""
  foreach first [dict keys $lanes] {
    foreach second [dict keys $lanes] {
      if {$second <= $first} continue
      set a [[dict get $lanes $first] getBBox]
      set b [[dict get $lanes $second] getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_y > 0 && $second - $first == 2} {
        set gap [expr {(max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])) / double($dbu)}]
      } elseif {$overlap_x > 0 && $second - $first == 1 && $first % 2 == 0} {
        set gap [expr {(max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])) / double($dbu)}]
      } else {
        continue
      }
      if {$first < 2 && $second - $first == 2} {
        set band $gap
        continue
      }
      lappend channels $gap
      if {$gap > 10.0 || $gap < 0} {
        incr wide
        fail [format "channel between lanes %d and %d is %.2f um" $first $second $gap]
      }
    }
  }
  if {[llength $channels] != 8} {
    fail "[llength $channels] plain channels found, expected 8"
  } elseif {!$wide} {
    pass [format "%d plain channels, %.2f to %.2f um wide" [llength $channels] \
      [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
  }
  if {$band eq ""} {
    fail "no band between columns 0 and 1"
  } else {
    pass [format "band between columns 0 and 1 is %.2f um wide" $band]
  }
}

# The partitions' drop runs are fed where these M8 straps cross them, so the
# rows must be the ones that the lane's feed points assume. The north row
# stands on a coarser grid than the strap pitch, which leaves its straps
# 10 nm off, well inside their 0.6 um width.
if {[dict size $lanes] == 8} {
  set lane_box [[dict get $lanes 0] getBBox]
  set lane_height [expr {[$lane_box yMax] - [$lane_box yMin]}]
  foreach net_name {VDD VSS} {
    set expected {}
    for {set y $::env(FEED_$net_name)} {$y * $dbu < $lane_height} {set y [expr {$y + $::env(FEED_PITCH)}]} {
      lappend expected [format %.3f $y]
    }
    set net [$block findNet $net_name]
    set mismatched {}
    foreach index [dict keys $lanes] {
      set box [[dict get $lanes $index] getBBox]
      set rows {}
      if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
          foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} continue
            if {[$shape xMax] - [$shape xMin] < [$shape yMax] - [$shape yMin]} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$y > [$box yMin] && $y < [$box yMax]} {
              lappend rows [format %.3f [expr {($y - [$box yMin]) / double($dbu)}]]
            }
          }
        }
      }
      set rows [lsort -real -unique $rows]
      if {[llength $rows] != [llength $expected]} {
        lappend mismatched $index
        continue
      }
      foreach row $rows feed $expected {
        if {abs($row - $feed) > 0.05} {
          lappend mismatched $index
          break
        }
      }
    }
    if {[llength $mismatched]} {
      fail "M8 $net_name rows over lanes $mismatched differ from the partition's feed rows $expected"
    } else {
      pass "M8 $net_name rows over every partition within 50 nm of [lindex $expected 0] um plus multiples of $::env(FEED_PITCH) um"
    }
  }
}

# pins: lane ports on the south edge in lane order, AXI and the interrupt on the west edge
set lane_x {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[string match lane_* $name]} {
    if {[$box yMin] != [$die yMin]} {
      lappend misplaced $name
    }
    if {[regexp {^lane_(data|valid|ready)\[(\d+)\]$} $name -> kind bit]} {
      set index [expr {$kind eq "data" ? $bit / 24 : $bit}]
      dict lappend lane_x $index [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  } elseif {[string match s_axi_* $name] && $name ni {s_axi_aclk s_axi_aresetn} || $name eq "irq"} {
    if {[$box xMin] != [$die xMin]} {
      lappend misplaced $name
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] ports off their edge, first [lindex $misplaced 0]"
} else {
  pass "lane ports on the south edge, AXI ports and irq on the west edge"
}
set previous_east -1
set ordered 1
foreach index [lsort -integer [dict keys $lane_x]] {
  set xs [dict get $lane_x $index]
  if {[tcl::mathfunc::min {*}$xs] <= $previous_east} {
    fail "lane $index ports are not east of lane [expr {$index - 1}]'s"
    set ordered 0
  }
  set previous_east [tcl::mathfunc::max {*}$xs]
}
if {[dict size $lane_x] != 8} {
  fail "lane ports found for [dict size $lane_x] lanes, expected 8"
} elseif {$ordered} {
  pass "lane ports in lane order from west to east"
}

if {[llength $failures]} {
  puts "check_top_floorplan: FAIL, [llength $failures] problems"
  exit 1
}
puts "check_top_floorplan: PASS"
