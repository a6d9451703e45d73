set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/5_route.odb
source $::env(FLOW_DIR)/common/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The extracted parasitics are written and read back. Used straight from the
# extraction, they gave a hold WNS 35 ps worse than sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_route.spef
read_spef $result_dir/5_route.spef

set eco_report $report_dir/eco_timing.txt
tee -quiet -file $eco_report {report_worst_slack -max}
tee -quiet -append -file $eco_report {report_tns -max}
tee -quiet -append -file $eco_report {report_worst_slack -min}
tee -quiet -append -file $eco_report {report_tns -min}
tee -quiet -append -file $eco_report \
  {report_checks -path_delay max -scenes slow -group_path_count 3 -format full -fields {fanout cap slew} -digits 3}
tee -quiet -append -file $eco_report {report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3}

# slew, setup and hold on the extracted layout
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_design -slew_margin 5 -cap_margin 5

# repair_design estimates the nets that it repairs, so a net routed far longer
# than its estimate can still miss the slew limit on the extracted parasitics
# (a 64-load net at 0.325 ns in sign-off). The buffer that drives such a net
# is sized up until every sink is 5% inside the limit.
proc sink_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set slow_nets {}
foreach {line pin_name limit} [regexp -all -line -inline {^(\S+/\S+)\s+([0-9.]+)\s+[0-9.]+\s+-} $slew_report] {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  dict set slow_nets [get_full_name [get_nets -of_objects $pin]] $limit
}
dict for {net_name limit} $slow_nets {
  set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  set master [get_property [get_lib_cells -of_objects $driver] name]
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> strength flavor]} {
    error "eco: net $net_name misses the slew limit and is not driven by a buffer"
  }
  foreach size {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
    if {[sink_slew $net] < 0.95 * $limit} break
    regexp {(\d+)} $size -> larger
    if {$larger > $strength} {
      replace_cell $driver ${size}_ASAP7_75t_$flavor
    }
  }
  puts [format "eco: net %s driven by %s, worst sink slew %.1f ps" $net_name \
    [get_property [get_lib_cells -of_objects $driver] name] [sink_slew $net]]
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"
detailed_placement
check_placement -verbose

# An incremental detailed route on the old wires stopped without an access
# point for an untouched pin (DRT-1231), and after removing the wires near
# each new buffer it broke connectivity. The block is therefore routed again
# in full, from a new global route with the same settings as the first.
$block destroyRoutes
set_global_routing_layer_adjustment M2-M5 $::env(LAYER_ADJUSTMENT)
global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose
detailed_route -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1
check_antennas

global_connect
write_db $result_dir/5_3_eco.odb
