set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1
check_antennas

global_connect
write_db $result_dir/5_route.odb

# The markers that the router leaves are counted and kept, and the flow goes
# on to the post-route repair, GDS and sign-off, whose DRC check judges the
# layout. A missing marker report is an error, not a count of zero.
if {![file exists $report_dir/route_drc.rpt]} {
  error "the router wrote no marker report $report_dir/route_drc.rpt"
}
set file [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set file [open $report_dir/route_markers.txt w]
puts $file "router markers after detailed routing: $markers"
close $file
puts "router markers: $markers"
if {$markers} {
  puts "WARNING: $markers router markers left, see $report_dir/route_drc.rpt"
}
