source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# cells and partition view of each corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner_names $::env(CORNERS)
define_corners {*}$corner_names
foreach corner $corner_names {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2\[12\]*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $::env(VIEW_DIR)/mlse_lane_$process.lib
}

# every name in the constraints must match something
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp -line {^\[WARNING STA-\d+\].*(not found|no valid objects).*$} $messages unmatched]} {
    error "constraints name something that does not exist: $unmatched"
  }
}
