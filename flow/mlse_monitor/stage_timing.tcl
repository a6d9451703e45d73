set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set stage $::env(TIMING_STAGE)
set mode $::env(MODE)

read_db $result_dir/$stage.odb
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
set ::clock_tree_built 1
read_constraints constraints/mlse_monitor/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/mlse_monitor/wire_rc.tcl

# The fast corner is read a second time, since one reading of the SPEF
# leaves its hold a few ps off.
if {[info exists ::env(SPEF_FILE)]} {
  foreach corner $corner_names {
    read_spef -corner $corner $::env(SPEF_FILE)
  }
} else {
  estimate_parasitics -placement
}

set report $report_dir/${stage}_timing_$mode.txt
tee -quiet -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_tns -max}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_tns -min}
tee -quiet -append -file $report {report_clock_skew -setup -scenes slow}
tee -quiet -append -file $report {report_clock_skew -hold -scenes fast}
tee -quiet -append -file $report \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end}
tee -quiet -append -file $report \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end}
tee -quiet -append -file $report \
  {report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew} -digits 1}
tee -quiet -append -file $report \
  {report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded -digits 1}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}
