set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/4_cts.odb
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Repair buffers that placement put on a straight line across the keep-out
# were legalized to its west and east edges, so thousands of short nets ran
# straight through it, and the global router had not removed the overflow
# after 15 of its 50 extra iterations (17 minutes). A net gets a buffer
# just outside the corner that gives the shortest detour, driving the sinks
# that its driver reaches only through the keep-out. A net with several
# sinks also hands over every sink whose box with the driver overlaps the
# keep-out, since a Steiner point inside the keep-out blocks both ways.
# Clock nets are left to the router, because a buffer would skew the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set margin [expr {2 * $dbu}]
set corners [list \
  [list [expr {[$keepout xMin] - $margin}] [expr {[$keepout yMin] - $margin}]] \
  [list [expr {[$keepout xMax] + $margin}] [expr {[$keepout yMin] - $margin}]] \
  [list [expr {[$keepout xMin] - $margin}] [expr {[$keepout yMax] + $margin}]] \
  [list [expr {[$keepout xMax] + $margin}] [expr {[$keepout yMax] + $margin}]]]

proc crosses {x0 y0 x1 y1} {
  set box $::keepout
  return [expr {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax] &&
                max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]}]
}

proc blocked {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {([crosses $x0 $y0 $x1 $y0] || [crosses $x1 $y0 $x1 $y1]) &&
                ([crosses $x0 $y0 $x0 $y1] || [crosses $x0 $y1 $x1 $y1])}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

set detour_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set detours 0
foreach net [$block getNets] {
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
  set multiple [expr {[llength $sinks] > 1}]
  set behind {}
  foreach sink $sinks {
    lassign $driver x0 y0
    lassign [lindex $sink 1] x1 y1
    if {[blocked $driver [lindex $sink 1]] || ($multiple && [crosses $x0 $y0 $x1 $y1])} {
      lappend behind $sink
    }
  }
  if {![llength $behind]} continue

  set best ""
  foreach corner $corners {
    if {[blocked $driver $corner]} continue
    set cost [distance $driver $corner]
    foreach sink $behind {
      if {[blocked $corner [lindex $sink 1]]} {
        set cost ""
        break
      }
      set cost [expr {$cost + [distance $corner [lindex $sink 1]]}]
    }
    if {$cost ne "" && ($best eq "" || $cost < [lindex $best 1])} {
      set best [list $corner $cost]
    }
  }
  if {$best eq ""} continue

  set buffer [odb::dbInst_create $block $detour_master keepout_detour_$detours]
  set detour_net [odb::dbNet_create $block keepout_detour_net_$detours]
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
puts "route: $detours nets detoured around the keep-out"
detailed_placement
global_connect
estimate_parasitics -placement

# M1 to M7 around the keep-out, whose obstructions the router honours
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
set global_report $report_dir/route_global_timing.txt
tee -quiet -file $global_report {report_worst_slack -max}
tee -quiet -append -file $global_report {report_tns -max}
tee -quiet -append -file $global_report {report_worst_slack -min}
tee -quiet -append -file $global_report {report_tns -min}

# Slew and setup repair on the global routes, with the routes kept up to
# date. Hold was repaired after the tree, and a hold round here is slow
# because every buffer updates the routes of its nets.
global_route -start_incremental
repair_design
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

estimate_parasitics -global_routing
tee -quiet -append -file $global_report {report_worst_slack -max}
tee -quiet -append -file $global_report {report_tns -max}
tee -quiet -append -file $global_report {report_worst_slack -min}
tee -quiet -append -file $global_report {report_tns -min}
tee -quiet -append -file $global_report \
  {report_checks -path_delay max -scenes slow -group_path_count 3 -format full -fields {fanout cap slew} -digits 1}
tee -quiet -append -file $global_report {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1}
tee -quiet -append -file $global_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# The kit defines no antenna rules and no diode, so this only confirms it.
repair_antennas
global_connect
write_db $result_dir/5_1_grt.odb

# Detailed routing starts only with timing nearly met on the global routes.
# The router itself stops on any overflow.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < -25.0 || $hold_wns < -25.0} {
  error "timing on the global routes is too far from closure for detailed routing"
}
