set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib]] 0]
  }
}

# The platform gives M8 and M9 no resistance, so they take the extraction
# rules' values here (capacitance plays no part in the drop).
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mlse_lane" ? [$inst getName] : [continue]}
}]]

# Before placement the top logic's power is spread evenly over the well taps
# of the band between columns 0 and 1, which sit on every row.
set top_mw 18.0
set band_west [[[$block findInst [lindex $lanes 0]] getBBox] xMax]
set band_east [[[$block findInst [lindex $lanes 2]] getBBox] xMin]
set taps {}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set x [[$inst getBBox] xMin]
  if {$x > $band_west && $x < $band_east} {
    lappend taps [$inst getName]
  }
}

# Bumps alternate between VDD and VSS every 25 um in both directions, so each
# rail has a 50 um grid, in a lattice centred on the block with VDD in the
# middle. A 16 um pad is fed level with its centre on each M9 strap of its net
# that lies under it.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pad 16.0
set points {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box getDX] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  dict set points $net {}
  dict set pads $net {}
  for {set column [expr {-int($die_width / 50)}]} {$column <= int($die_width / 50)} {incr column} {
    for {set row [expr {-int($die_height / 50)}]} {$row <= int($die_height / 50)} {incr row} {
      if {($column + $row) % 2 != ($net eq "VDD" ? 0 : 1)} continue
      set pad_x [expr {$die_width / 2 + 25.0 * $column}]
      set pad_y [expr {$die_height / 2 + 25.0 * $row}]
      if {$pad_x <= 0 || $pad_x >= $die_width || $pad_y <= 0 || $pad_y >= $die_height} continue
      set fed {}
      foreach strap $straps {
        lassign $strap x width bottom top
        if {abs($x - $pad_x) <= ($pad - $width) / 2 && $pad_y > $bottom && $pad_y < $top} {
          lappend fed [list [format %.3f $x] [format %.3f $pad_y]]
        }
      }
      if {[llength $fed]} {
        dict lappend pads $net $fed
        dict lappend points $net {*}$fed
      }
    }
  }
}

proc write_feed_points {net nominal path} {
  set file [open $path w]
  foreach point [dict get $::points $net] {
    puts $file "[join $point {, }], 0.5, $nominal"
  }
  close $file
}

# The limit holds at the specification's planned 34 mW a partition. Sign-off
# counts a partition at its abstract Liberty power plus 3 mW a macro, which
# comes to 80.6 mW with the current views, and that figure is reported beside
# it.
set lane_mw_planned 34.0
set lane_mw_signoff 80.6

# typical supply, as in sign-off's drop check
set supply 0.70
