set_thread_count 1
set result_dir $::env(RESULT_DIR)

read_db $result_dir/6_final.odb
source $::env(FLOW_DIR)/common/corners.tcl
read_spef $result_dir/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/mlse_lane/$::env(MODE).sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
write_sdc -no_timestamp $::env(SDC_OUT)
