set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/5_3_eco.odb

# Every row is filled and the taps stay. Plain fillers only, because decap
# cells added after routing can break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Database and DEF are written before extraction, which drops the router's patches.
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog -remove_cells {FILLER*} $result_dir/6_final.v

# parasitics and reports
source $::env(FLOW_DIR)/common/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read_constraints.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/6_final.spef

set timing_report $report_dir/final_timing.txt
tee -quiet -file $timing_report {report_worst_slack -max}
tee -quiet -append -file $timing_report {report_tns -max}
tee -quiet -append -file $timing_report {report_worst_slack -min}
tee -quiet -append -file $timing_report {report_tns -min}
tee -quiet -append -file $timing_report {report_clock_skew -setup -scenes slow}
tee -quiet -append -file $timing_report {report_clock_skew -hold -scenes fast}
tee -quiet -append -file $timing_report \
  {report_checks -path_delay max -scenes slow -group_path_count 3 -format full -fields {fanout cap slew} -digits 3}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3}
tee -quiet -file $report_dir/final_design.txt {report_design_area}
tee -quiet -append -file $report_dir/final_design.txt {report_cell_usage}
tee -quiet -append -file $report_dir/final_design.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
