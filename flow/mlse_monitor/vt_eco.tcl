set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# Threshold swap on the routed top. A routed layout's timing moves when it is
# routed again: the post-route repair of E3 read -36.4 ps of setup in its own
# view, and the top's final layout, routed again after it, read -137.1 ps.
# An LVT or RVT logic cell on a failing setup path is given its SLVT twin,
# which has the same outline and pins, so every wire stays and no routing is
# needed. A swapped cell on a path whose hold at the fast corner is under
# 5 ps is taken back. Registers, clock gates and the clock network keep their cells.
#
# Extraction drops the router's patches from the database (5_3_eco.odb had
# 69,411 patch rectangles in its DEF, V1's 5_4_vt.odb written in this
# session 425), so this session writes only the list of swaps, and
# vt_apply.tcl makes them on the routed database in a session of its own.
read_db $result_dir/5_3_eco.odb
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $result_dir/5_4_vt_before.spef
foreach corner $corner_names {
  read_spef -corner $corner $result_dir/5_4_vt_before.spef
}
# The constraints are read once parasitics are in, as sign-off reads them:
# their port budgets count from the register nearest the mean clock arrival,
# which is picked when they are read. Read before the parasitics, the ECO
# stage picked a register that the extracted clock reached 16.6 ps after
# sign-off's on V8, and the flow's extracted timing read scan_out[12] at
# +24.0 ps of setup and s_axi_wstrb[3] at +14.8 ps of hold in shift mode,
# where sign-off read -1.9 and -1.8 ps.
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# the clock arrivals that the ECO stage set, as extracted
source $::env(FLOW_DIR)/mlse_monitor/clock_balance.tcl
set file [open $report_dir/vt_balance.txt w]
puts $file [clock_summary "extracted, after the ECO"]
close $file

set hold_margin 5.0
set passes 8
set paths_per_pass 300

proc ps {value} {
  return [sta::time_sta_ui $value]
}

# The SLVT twin of a logic cell, or "" for a cell that keeps its threshold.
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {$twin eq ""} {
    return ""
  }
  return [get_full_name [lindex $twin 0]]
}

set block [ord::get_db_block]
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set start_setup [ps [sta::worst_slack_cmd max]]
set start_hold [ps [sta::worst_slack_cmd min]]
puts [format "vt_eco: before, setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

set swapped 0
set reverted 0
set swap_log {}
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {[sta::worst_slack_cmd max] >= 0} break
  set setup_before [ps [sta::worst_slack_cmd max]]
  set changes {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths_per_pass \
                  -endpoint_path_count 1 -slack_max 0] {
    # The data path only: the points after the launching register or port.
    set points [get_property $path points]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set twin [slvt_twin $inst]
      if {$twin eq ""} continue
      set master [[$inst getMaster] getName]
      replace_cell [get_cells $name] [get_lib_cells $twin]
      lappend changes [list $name $master]
    }
  }
  if {![llength $changes]} break
  # A pass that leaves setup worse is taken back whole, and the swaps end.
  set setup_after [ps [sta::worst_slack_cmd max]]
  if {$setup_after < $setup_before} {
    foreach change $changes {
      lassign $change name master
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    puts [format "vt_eco: pass %d took setup from %.1f to %.1f ps and was taken back: %s" \
      $pass $setup_before $setup_after $changes]
    break
  }
  foreach change $changes {
    lappend swap_log "pass $pass: [lindex $change 0] [lindex $change 1] -> [[[$block findInst [lindex $change 0]] getMaster] getName]"
  }
  incr swapped [llength $changes]
  # Hold at the fast corner: a swap on a failing hold path is taken back.
  foreach change $changes {
    lassign $change name master
    set worst [get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slack_min]
    if {$worst < $hold_margin} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      incr reverted
    }
  }
  puts [format "vt_eco: pass %d, %d cells swapped, setup %.1f ps, hold %.1f ps" $pass \
    [llength $changes] [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]]
}

set end_setup [ps [sta::worst_slack_cmd max]]
set end_hold [ps [sta::worst_slack_cmd min]]
set file [open $report_dir/vt_eco.txt w]
puts $file [format "before: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]
puts $file [format "after: setup %.1f ps, hold %.1f ps" $end_setup $end_hold]
puts $file "cells given their SLVT twin: [expr {$swapped - $reverted}] ($swapped swapped, $reverted taken back for hold)"
puts $file [join $swap_log \n]
close $file
puts [format "vt_eco: after, setup %.1f ps, hold %.1f ps, %d swapped, %d taken back" \
  $end_setup $end_hold $swapped $reverted]
set file [open $result_dir/5_4_vt_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] ne [[$inst getMaster] getName]} {
    puts $file "$name [[$inst getMaster] getName]"
  }
}
close $file
