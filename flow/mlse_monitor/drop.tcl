set platform $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl
read_db $result_dir/2_2_pdn.odb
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

# The top logic is not placed yet, so its power is spread evenly over the
# well taps of the band between columns 0 and 1, which sit on every row.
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
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power [expr {$top_mw * 1e-3 / [llength $taps]}]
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

# The sign-off configuration must list the same points.
set file [open $report_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  set lines [lmap fed [dict get $pads $net] {
    string cat "  " [join [lmap point $fed {format {["M9", %s, %s]} {*}$point}] ", "] ,
  }]
  puts $file [string trimright [join $lines "\n"] ,]
  puts $file "\]"
}
close $file
set configured [exec python3 -c {
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
for net in ("VDD", "VSS"):
    print(net, " ".join(f"{x:.3f},{y:.3f}" for layer, x, y in sorted(sources[net])))
} $::env(SIGNOFF_CONFIG)]
foreach net {VDD VSS} {
  set derived [join [lmap point [lsort -real -index 0 [lsort -real -index 1 [dict get $points $net]]] {join $point ,}] " "]
  if {[lindex [regexp -inline -line "^$net (.*)\$" $configured] 1] ne $derived} {
    error "the feed points of $net in $::env(SIGNOFF_CONFIG) differ from the grid's, see $report_dir/power_sources.toml"
  }
}

# The limit holds at the specification's planned 34 mW a partition. Sign-off
# counts a partition at its abstract Liberty power plus 3 mW a macro, which
# comes to 80.6 mW with the current views, and that figure is reported beside
# it.
set lane_mw_planned 34.0
set lane_mw_signoff 80.6

# typical supply, as in sign-off's drop check
set supply 0.70
set limit_pct 2.0
set worst_pct 0.0
set report [open $report_dir/drop.rpt w]
foreach lane_mw [list $lane_mw_planned $lane_mw_signoff] {
  foreach lane $lanes {
    set_pdnsim_inst_power -inst $lane -power [expr {$lane_mw * 1e-3}]
  }
  puts $report "lanes: [llength $lanes] at $lane_mw mW, top logic: $top_mw mW over [llength $taps] taps"

  foreach net {VDD VSS} {
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc $result_dir/$net.vsrc
    set file [open $vsrc w]
    foreach point [dict get $points $net] {
      puts $file "[join $point {, }], 0.5, $nominal"
    }
    close $file
    set count [llength [dict get $points $net]]

    check_power_grid -net $net
    set_pdnsim_net_voltage -net $net -voltage $nominal
    set voltages $report_dir/drop_${net}_${lane_mw}mW.csv
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
    set worst_mv 0.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
      set drop [expr {abs([lindex [split $line ,] end] - $nominal) * 1e3}]
      set worst_mv [expr {max($worst_mv, $drop)}]
    }
    close $file
    set pct [expr {100.0 * $worst_mv / 1e3 / $supply}]
    if {$lane_mw == $lane_mw_planned} {
      set worst_pct [expr {max($worst_pct, $pct)}]
    }
    puts $report [format "%s: %d feed points, worst drop %.2f mV (%.2f%% of %.2f V)" $net $count $worst_mv $pct $supply]
  }
}
close $report
puts [exec cat $report_dir/drop.rpt]

if {$worst_pct > $limit_pct} {
  error [format "static drop %.2f%% at %.1f mW a partition exceeds the top's share of %.1f%%" $worst_pct $lane_mw_planned $limit_pct]
}
