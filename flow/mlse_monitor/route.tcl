set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/4_cts.odb
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/mlse_monitor/wire_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# a site free on either side of every cell, as in placement
set_placement_padding -global -left 1 -right 1

# Placement detoured the nets that crossed the keep-out, and the tree and
# hold repair that followed may have added more.
source $::env(FLOW_DIR)/mlse_monitor/keepout.tcl
puts "route: [detour_keepout_nets keepout_route_detour] nets detoured around the keep-out"
# a detour buffer at an east corner stands in the strip, which has no rows
puts "route: [move_out_of_keepout] cells moved out of the keep-out and the strip"
detailed_placement
global_connect
estimate_parasitics -placement
# The constraints are read once parasitics are in, as sign-off reads them:
# their port budgets count from the register nearest the mean clock arrival,
# which is picked when they are read. Read before the parasitics, the ECO
# stage picked a register that the extracted clock reached 16.6 ps after
# sign-off's on V8, and the flow's extracted timing read scan_out[12] at
# +24.0 ps of setup and s_axi_wstrb[3] at +14.8 ps of hold in shift mode,
# where sign-off read -1.9 and -1.8 ps.
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# M1 to M7 around the keep-out, whose obstructions the router honours. With
# no layer adjustment, the global route promised tracks that the detailed
# router could not use (46,206 markers on M2 to M4 after its first pass), so
# the kit's usual 0.25 is kept back on the layers with cell pins. M6 and M7
# carry only long runs over the partitions, and keep back 0.10, which cut
# the overflow after 15 extra iterations from 3,274 to 1,231.
#
# A global route left with overflow is no start for the rest: R1 kept an
# overflow of 220 after 25 extra iterations, read setup -1,414.8 ps and hold
# -969.5 ps on its routes, and then spent over an hour in the first pass of
# repair_design. The route is written with its overflow for the congestion
# map, and the stage stops on any overflowing gcell.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
file delete -force $report_dir/route_congestion.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose \
  -allow_congestion -congestion_iterations 25
set overflowing 0
if {[file exists $report_dir/route_congestion.rpt]} {
  set file [open $report_dir/route_congestion.rpt]
  set overflowing [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$overflowing} {
  write_db $result_dir/5_1_grt_overflow.odb
  error "the global route left $overflowing overflowing gcells, see $report_dir/route_congestion.rpt"
}

estimate_parasitics -global_routing
set global_report $report_dir/route_global_timing.txt
tee -quiet -file $global_report {report_worst_slack -max}
tee -quiet -append -file $global_report {report_tns -max}
tee -quiet -append -file $global_report {report_worst_slack -min}
tee -quiet -append -file $global_report {report_tns -min}

# Slew, setup and hold repair on the global routes, with the routes kept up
# to date. The clock wires' global routes moved hold at FF by up to 45 ps
# from the placement estimate after the tree. Buffer removal is left out,
# because in one run it removed six buffers and left the path to
# u_lane6/cap_stop at -1.29 ns.
global_route -start_incremental
repair_design -max_wire_length 150

# Margins from D4, the last detailed route: from its global routes to its
# extraction, setup moved by up to 103 ps (u_lane7/cap_enable, -30.4 to
# -133.1 ps) and hold at FF by up to 78 ps (a dwell register behind its
# clock gate, -30.4 to -108.9 ps). Most of the hold move and 50 ps of the
# setup move were clock wires that the estimate took for M5 and the router
# laid on M3 to M7 over up to 177 um. The fitted wire values and shorter
# clock wires take part of that spread, and these margins the rest.
set setup_margin 40
set hold_margin 25
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 5 -skip_buffer_removal
}
# Hold repair reads the placement estimate: on the global routes each of
# its buffers rerouted the design's dirty nets before the next, and R5's hold
# repair of 832 endpoints was still running after 40 minutes. The routes
# are brought up to date once, below, and hold is read again on them.
estimate_parasitics -placement
if {[sta::worst_slack_cmd min] < $hold_margin * 1e-12} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
}
move_out_of_keepout
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# A second round reads the updated global routes, where the first round's
# hold buffers and the placement estimate had left setup -25.9 ps and hold
# -12.5 ps in R13. Few endpoints are left, so the reroutes are short.
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5 -skip_buffer_removal
  repair_timing -hold -hold_margin 10 -max_buffer_percent 10
  move_out_of_keepout
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair2.rpt
}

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

# Detailed routing starts only with setup at SS and hold at FF nearly met
# on the global routes, with the margins above taken by repair: within
# 25 ps of setup and 10 ps of hold, which the ECO rounds repair on the
# extraction. R17 ended at -14.1 ps on a scheduler's capture stop into
# u_lane6, and MS2 at -21.9 ps on three sample inputs of the east
# partitions, one buffer from the port, which only the partition's clock
# arrival moves; the ECO's first round delays such a partition's clock (E7
# delayed both east columns), and E5 and E6 had repaired 63 and 153 ps.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
if {$setup_wns < -25.0 || $hold_wns < -10.0} {
  error "timing on the global routes is not nearly met, so detailed routing does not start"
}
