set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/2_2_pdn.odb
source $::env(FLOW_DIR)/common/liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# The analysis adds the timer's own power to the figures set below, and the
# macro's typical Liberty gives 270 mW an instance at default activity. With
# no switching the timer adds only leakage.
set_power_activity -global -density 0 -duty 0.5
set_power_activity -input -density 0 -duty 0.5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply $::env(SUPPLY_V)

# Before placement the standard cells' share of the budget is spread over the
# taps and end caps, which stand evenly in every row.
set macro_power [expr {$::env(MACRO_MW) * 1e-3}]
set macros 0
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  } elseif {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend row_cells $inst
  }
}
set cell_power [expr {($::env(BLOCK_MW) - $macros * $::env(MACRO_MW)) * 1e-3}]
set share [expr {$cell_power / [llength $row_cells]}]
foreach inst $row_cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $share
}

# The top's M8 straps cross the partition in VDD and VSS rows, and its stacked
# vias land on every M5 strap of the same net in those rows.
set pitch [expr {round($::env(FEED_PITCH) * $dbu)}]
set sources [open $report_dir/power_sources.toml w]
puts $sources "# feed points on the M5 straps, written by make lane-power-sources"
puts $sources "\[power\]"
puts $sources "mode = \"func\""
set volts [dict create VDD $supply VSS 0.0]
set worst {}
foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [dict get $volts $net_name]
  set first [expr {round($::env(FEED_${net_name}) * $dbu)}]
  set points {}
  foreach bpin [[[$block findNet $net_name] getBTerms] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y $first} {$y < [$box yMax]} {incr y $pitch} {
        if {$y > [$box yMin]} {
          lappend points [list $x $y]
        }
      }
    }
  }

  set vsrc $report_dir/feed_points_$net_name.loc
  set file [open $vsrc w]
  foreach point $points {
    lassign $point x y
    puts $file [format "%.3f, %.3f, 0.2, %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $volts $net_name]]
  }
  close $file

  puts $sources "sources.$net_name = \["
  foreach point $points {
    lassign $point x y
    puts $sources [format "  \[\"M5\", %.3f, %.3f\]," [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $sources "\]"

  tee -file $report_dir/drop_$net_name.log -variable output \
    [list analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $report_dir/drop_$net_name.csv]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)} $output -> drop]} {
    error "drop: no worst-case figure for $net_name"
  }
  dict set worst $net_name [list $drop [llength $points]]
}
close $sources

set limit [expr {$::env(DROP_LIMIT_PCT) / 100.0 * $supply}]
set report [open $report_dir/drop_floorplan.txt w]
puts $report "static drop on the floorplan grid, before placement"
puts $report [format "supply %.2f V, block %.1f mW, %d macros at %.1f mW" $supply $::env(BLOCK_MW) $macros $::env(MACRO_MW)]
set failed 0
dict for {net_name figures} $worst {
  lassign $figures drop count
  set pct [expr {100.0 * $drop / $supply}]
  puts $report [format "%-4s worst %.2f mV (%.3f%%), %d feed points, limit %.2f mV" \
    $net_name [expr {$drop * 1e3}] $pct $count [expr {$limit * 1e3}]]
  if {$drop > $limit} {
    set failed 1
  }
}
close $report
puts [exec cat $report_dir/drop_floorplan.txt]
if {$failed} {
  error "drop: over the limit"
}
