set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set stage $::env(TIMING_STAGE)
set mode $::env(MODE)

read_db $result_dir/$stage.odb
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
set ::clock_tree_built 1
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
# The constraints are read once parasitics are in, as sign-off reads them:
# their port budgets count from the register nearest the mean clock arrival,
# which is picked when they are read. Read before the parasitics, the ECO
# stage picked a register that the extracted clock reached 16.6 ps after
# sign-off's on V8, and the flow's extracted timing read scan_out[12] at
# +24.0 ps of setup and s_axi_wstrb[3] at +14.8 ps of hold in shift mode,
# where sign-off read -1.9 and -1.8 ps.
read_constraints constraints/mlse_monitor/$mode.sdc
set_propagated_clock [all_clocks]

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
