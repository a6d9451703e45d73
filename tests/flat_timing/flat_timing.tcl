sta::set_thread_count 2

# cells of the corner
set corner $::env(CORNER)
set lib_dir $::env(LIB_DIR)
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib]] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# both levels linked flat, or the top with the partition's view
set view [expr {[info exists ::env(LANE_LIB)] && $::env(LANE_LIB) ne ""}]
if {$view} {
  read_liberty $::env(LANE_LIB)
}
read_verilog $::env(PHYSICAL_CELLS)
if {!$view} {
  read_verilog $::env(LANE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes mlse_monitor

set lanes [get_cells -filter "ref_name == mlse_lane" *]
if {[llength $lanes] != 8} {
  error "the top holds [llength $lanes] mlse_lane instances, not 8"
}

# parasitics
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach lane [expr {$view ? {} : $lanes}] {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
  }

  # A driver whose output is left open has no parasitics and needs none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  puts "[regexp -all -line {^ } $annotation] drivers have no parasitics, [llength $missing] of them with a load"
  if {[llength $missing]} {
    error "no parasitics on [lrange $missing 0 9]"
  }
} else {
  puts "parasitics are missing: wires are not timed"
}

# constraints of the mode
set sta_recovery_removal_checks_enabled 1
set mode $::env(MODE)
set propagated [expr {$::env(IDEAL_CLOCKS) eq "0"}]
set ::clock_tree_built $propagated
source [file join [file dirname [info script]] port_reference.tcl]
if {$view} {
  read_sdc constraints/mlse_monitor/$mode.sdc
  write_port_references $::env(REFERENCE_FILE)
  puts "reference registers: [join [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}] {, }]"
  exit
} elseif {$propagated} {
  read_sdc_with_references constraints/mlse_monitor/$mode.sdc $::env(REFERENCE_FILE) $::env(WORK_DIR)
} else {
  read_sdc constraints/mlse_monitor/$mode.sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's constraints have no macro of their own, so the partitions'
# typical-only histogram macros get the derate that the partition applies.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# worst paths of each check
foreach check {setup hold} delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 3
  report_tns -$delay -digits 3
  report_worst_slack -$delay -digits 3

  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts "worst $check path from [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set violators [sta::endpoint_violation_count $delay]
  puts [format "result %s %s %s slack %.3f violators %d" $check $mode $::env(CORNER) $slack $violators]
}

# Worst path of each check across the two functional clocks, for the skew
# that the integration notes allow between the clock pins. Reported only.
if {$mode eq "func"} {
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach check {setup hold} delay {max min} {
      set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        puts "crossing $check $from to $to: no path"
        continue
      }
      puts [format "crossing %s %s to %s slack %.3f from %s to %s" $check $from $to \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
