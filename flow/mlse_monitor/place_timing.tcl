set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl
read_db $::env(RESULT_DIR)/3_place.odb
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]] 0]
  }
}
read_liberty $::env(LANE_LIB)
read_sdc constraints/mlse_monitor/$mode.sdc
source $::env(FLOW_DIR)/mlse_monitor/wire_rc.tcl
estimate_parasitics -placement

set report $report_dir/place_timing_$mode.rpt
tee -quiet -file $report {report_worst_slack -max}
tee -quiet -append -file $report {report_worst_slack -min}
tee -quiet -append -file $report {report_tns}
tee -quiet -append -file $report {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
}
tee -quiet -append -file $report {
  report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins fanout} -digits 1
}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
