# Judges a placed or tree database of the top by its global route alone: the
# route stage's detours and moves out of the row-less ground, legalization,
# and the route stage's layers and adjustments, with overflow allowed, ITER
# extra iterations and four threads, without timing data. Writes the
# congestion report and the routed database to OUT.
# usage: DB=... OUT=... ITER=3 FLOW_DIR=flow openroad -no_init -exit scripts/grt_judge.tcl
set_thread_count 4
read_db $::env(DB)
source $::env(FLOW_DIR)/mlse_monitor/keepout.tcl
puts "judge: [detour_keepout_nets keepout_route_detour] nets detoured around the keep-out"
puts "judge: [move_out_of_keepout] cells moved out of the keep-out and the strip"
detailed_placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
file mkdir $::env(OUT)
file delete -force $::env(OUT)/congestion.rpt
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose -allow_congestion \
  -congestion_iterations $::env(ITER)
write_db $::env(OUT)/judge.odb
