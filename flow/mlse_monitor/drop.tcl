set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

read_db $result_dir/2_2_pdn.odb
source $::env(FLOW_DIR)/mlse_monitor/drop_model.tcl
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power [expr {$top_mw * 1e-3 / [llength $taps]}]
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
    write_feed_points $net $nominal $vsrc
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
