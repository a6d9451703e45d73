set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/5_route.odb
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# a site free on either side of every cell, as in placement
set_placement_padding -global -left 1 -right 1

# extracted parasitics, written and read back as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route.spef
foreach corner $corner_names {
  read_spef -corner $corner $result_dir/5_route.spef
}

file delete -force $report_dir/eco_drc.rpt
set eco_report $report_dir/eco_timing.txt
tee -quiet -file $eco_report {report_worst_slack -max}
tee -quiet -append -file $eco_report {report_tns -max}
tee -quiet -append -file $eco_report {report_worst_slack -min}
tee -quiet -append -file $eco_report {report_tns -min}
tee -quiet -append -file $eco_report \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end}
tee -quiet -append -file $eco_report \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end}
tee -quiet -append -file $eco_report {report_check_types -max_slew -max_capacitance -violators}

# No repair here. E3 repaired on the extracted layout and then had to route
# the whole top again, which moved setup from -36.4 ps in the repair's own
# view to -137.1 ps. Timing is closed with margin before detailed routing,
# and what is left is taken by the threshold swap of the next stage, which
# moves no wire.
set block [ord::get_db_block]

# The markers left by the router are counted: the report of this stage if it
# routed, else that of the route stage. A missing report is an error, not a
# count of zero.
proc marker_count {report} {
  if {![file exists $report]} {
    error "no router marker report $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# The signal nets that a report's markers name. A name that the block does
# not hold stops the stage, since its marker could then not be repaired.
proc marker_nets {block report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "a marker names net $name, which the block does not hold"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Markers that the router leaves at the end of its iterations sit where its
# own rip-up kept choosing the same tracks (D4 ended with one, a wire beside
# the keep-out's edge). The signal nets they name lose their wires and are
# routed again from their guides, once, in three iterations: on D4's
# database the router kept every other wire and swept the whole top in each
# iteration (about eight minutes), so a longer search is not affordable in
# the flow. Supply rails and obstructions stay.
set marker_report $report_dir/route_drc.rpt
set markers [marker_count $marker_report]
for {set round 1} {$round <= 1 && $markers > 0} {incr round} {
  set nets [marker_nets $block $marker_report]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round of rip-up, $markers markers, [llength $nets] signal nets routed again"
  set round_report $report_dir/eco_drc_ripup$round.rpt
  file delete -force $round_report
  detailed_route -output_drc $round_report -save_guide_updates -verbose 1 \
    -droute_end_iter 3
  global_connect
  set round_markers [marker_count $round_report]
  puts "eco: round $round of rip-up left $round_markers markers"
  set marker_report $round_report
  if {$round_markers >= $markers} {
    set markers $round_markers
    break
  }
  set markers $round_markers
}
check_antennas
write_db $result_dir/5_3_eco.odb
set file [open $report_dir/eco_markers.txt w]
puts $file "router markers after the ECO: $markers"
close $file
puts "router markers after the ECO: $markers"
if {$markers} {
  puts "WARNING: $markers router markers left, see $marker_report"
}
