foreach name {TOP_DB LIMITS REPORT_DIR PLATFORM_DIR FLOW_DIR THREADS} {
  if {![info exists ::env($name)]} {
    puts "check_drop_spread: FAIL, $name is not set"
    exit 1
  }
}
foreach path [list $::env(TOP_DB) $::env(LIMITS)] {
  if {![file exists $path]} {
    puts "check_drop_spread: FAIL, $path does not exist"
    exit 1
  }
}
set spread_script [file join [file dirname [info script]] drop_spread.py]
set_thread_count $::env(THREADS)
read_db $::env(TOP_DB)
source $::env(FLOW_DIR)/mlse_monitor/drop_model.tcl

set report_dir $::env(REPORT_DIR)
set work_dir $report_dir/drop_spread
file mkdir $work_dir
file delete $report_dir/drop_spread.rpt
set limit_pct [exec python3 -c {
import sys, tomllib
print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])
} $::env(LIMITS)]

# top logic
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
    incr placed
  }
}

# write_pg_spice stops (map::at) on a placed cell that has no current, so
# every cell that the timer gives no power is set to zero first.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isPlaced] && ($placed == 0 || [llength [get_lib_cells -quiet */$master]] == 0)} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
if {$placed == 0} {
  foreach tap $taps {
    set_pdnsim_inst_power -inst $tap -power [expr {$top_mw * 1e-3 / [llength $taps]}]
  }
  set top_basis "$top_mw mW over [llength $taps] taps of the band"
} else {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set top_basis "$placed placed cells at the timer's typical power, default activity, extracted parasitics"
  } else {
    estimate_parasitics -placement
    set top_basis "$placed placed cells at the timer's typical power, default activity, placement parasitics"
  }
}

# Each partition is counted at its sign-off power, drawn in equal parts at
# every crossing of a top M8 strap with its M5 pin straps, where its own drop
# run is fed.
set lane_mw $lane_mw_signoff
if {[info exists ::env(LANE_MW)]} {
  set lane_mw $::env(LANE_MW)
}
foreach lane $lanes {
  set_pdnsim_inst_power -inst $lane -power [expr {$lane_mw * 1e-3}]
}

set nets {VDD VSS}
if {[info exists ::env(NETS)]} {
  set nets $::env(NETS)
}
set failures {}
set lines {}
foreach net $nets {
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc $work_dir/$net.vsrc
  write_feed_points $net $nominal $vsrc

  # crossings
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set file [open $work_dir/${net}_crossings.txt w]
  foreach lane $lanes {
    set count 0
    foreach geometry [[[$block findInst $lane] findITerm $net] getGeometries] {
      lassign $geometry layer pin
      if {[$layer getName] ne "M5"} continue
      foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        set x_min [expr {max($x_min, [$pin xMin])}]
        set x_max [expr {min($x_max, [$pin xMax])}]
        set y_min [expr {max($y_min, [$pin yMin])}]
        set y_max [expr {min($y_max, [$pin yMax])}]
        if {$x_min < $x_max && $y_min < $y_max} {
          puts $file "$lane $x_min $y_min $x_max $y_max"
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend failures "$net: no top strap crosses a pin strap of $lane"
    }
  }
  close $file

  # solver network, with one node a partition
  check_power_grid -net $net
  set_pdnsim_net_voltage -net $net -voltage $nominal
  tee -file $work_dir/${net}_psm.log -variable output \
    [list analyze_power_grid -net $net -vsrc $vsrc -voltage_file $work_dir/${net}_psm.csv]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)} $output -> psm_drop]} {
    lappend failures "$net: no worst-case figure from the grid analysis"
    continue
  }
  write_pg_spice -net $net -vsrc $vsrc $work_dir/${net}_network.sp

  if {[catch {exec python3 $spread_script --net $net \
      --deck $work_dir/${net}_network.sp --psm-voltages $work_dir/${net}_psm.csv \
      --crossings $work_dir/${net}_crossings.txt --lane-current [expr {$lane_mw * 1e-3 / $supply}] \
      --dbu $dbu --out $work_dir} output]} {
    if {![regexp -line {^drop_spread: FAIL, (.*)$} $output -> reason]} {
      set reason [lindex [split $output \n] end]
    }
    lappend failures "$net: $reason"
    continue
  }
  if {![regexp -line {^result \S+ (\S+) (\S+)$} $output -> spread_mv single_mv]} {
    lappend failures "$net: no result line from drop_spread.py"
    continue
  }
  scan [lindex [split $psm_drop e] 1] %d exponent
  if {abs($single_mv - $psm_drop * 1e3) > 0.5e3 * pow(10, $exponent - 2) + 2e-3} {
    lappend failures [format "%s: %.3f mV from ngspice on the unmodified network against %.2f mV from the grid analysis" \
      $net $single_mv [expr {$psm_drop * 1e3}]]
  }
  lappend lines {*}[lrange [split $output \n] 0 end-1]
  set pct [expr {100.0 * $spread_mv / 1e3 / $supply}]
  lappend lines [format "%s: worst drop %.2f mV (%.2f%% of %.2f V), limit %.1f%%" $net $spread_mv $pct $supply $limit_pct]
  if {$pct > $limit_pct} {
    lappend failures [format "%s: %.2f%% exceeds the top's limit of %.1f%%" $net $pct $limit_pct]
  }
}

set report [open $report_dir/drop_spread.rpt w]
puts $report "database: $::env(TOP_DB)"
puts $report "partitions: [llength $lanes] at $lane_mw mW, top logic: $top_basis"
foreach line $lines {
  puts $report $line
}
if {[lsort -unique $nets] ne {VDD VSS}} {
  lappend failures "only $nets solved"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  puts $report "check_drop_spread: FAIL"
} else {
  puts $report "check_drop_spread: PASS"
}
close $report
puts [exec cat $report_dir/drop_spread.rpt]
exit [expr {[llength $failures] > 0}]
