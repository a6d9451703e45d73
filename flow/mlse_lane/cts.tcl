set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/3_place.odb
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The clock is routed on M4 and M5, so its wires are estimated with M5 rather
# than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# histogram macros off the clock net
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $clock_net} {
      error "cts: [$inst getName]/$pin_name is not on the clock net"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_db $result_dir/4_1_tree.odb

# The macros hang on the register tree about 30 ps ahead of the registers
# that launch into them. Their 50 ps hold time exceeds a scan flop's clock to
# output at the fast corner, and the early clock covers most of it without
# delay cells on over a thousand macro inputs.
proc driven_buffers {net} {
  set buffers {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {[$sink isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

set tree_buffers {}
set pending [driven_buffers $clock_net]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_buffers $inst
  lappend pending {*}[driven_buffers [output_net $inst]]
}
puts "cts: [llength $tree_buffers] buffers on the ungated tree"

# Registers that launch into each macro, found before its clock pins are
# connected, since the paths are unconstrained then.
set launch_pins {}
foreach iterm $macro_clock_pins {
  set inst_name [[$iterm getInst] getName]
  if {[dict exists $launch_pins $inst_name]} continue
  set pins {}
  foreach path [find_timing_paths -to [get_pins "$inst_name/waddr_in* $inst_name/raddr_in*"] \
                  -path_delay max -group_path_count 48 -endpoint_path_count 4 -unconstrained] {
    set cell [get_cells -of_objects [get_property $path startpoint]]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "cts: no register launches into $inst_name"
  }
  dict set launch_pins $inst_name $pins
}

proc launch_arrival {inst_name property} {
  set arrivals {}
  foreach pin [dict get $::launch_pins $inst_name] {
    lappend arrivals [get_property $pin $property]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc macro_offset {iterm} {
  set inst_name [[$iterm getInst] getName]
  set pin [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
  set slow [expr {[launch_arrival $inst_name arrival_max_rise] - [get_property $pin arrival_max_rise]}]
  set fast [expr {[launch_arrival $inst_name arrival_min_rise] - [get_property $pin arrival_min_rise]}]
  return [list $slow $fast]
}

# Each macro clock pin loads 25 fF, so it gets a buffer of its own below the
# macro, fed from the input of the nearest register leaf buffer.
set leaves {}
foreach buffer $tree_buffers {
  foreach sink [[output_net $buffer] getITerms] {
    if {[string match "SDF*" [[[$sink getInst] getMaster] getName]]} {
      lappend leaves $buffer
      break
    }
  }
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
}

set macro_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set macro_buffers {}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach iterm $macro_clock_pins {
  set macro [[$iterm getInst] getBBox]
  set x [expr {[$macro xMin] + $index % 2 * 2 * $dbu}]
  set y [expr {[$macro yMin] - 2 * $dbu}]
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [input_net $best_leaf]
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer
  incr index
}

# move a buffer's input one level up the tree until its macro is early enough
set macro_offset_ps 25.0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set climbed 0
  foreach iterm $macro_clock_pins buffer $macro_buffers {
    if {[tcl::mathfunc::min {*}[macro_offset $iterm]] >= $macro_offset_ps} continue
    set source_net [input_net $buffer]
    set driver ""
    foreach net_iterm [$source_net getITerms] {
      if {[$net_iterm isOutputSignal]} { set driver [$net_iterm getInst] }
    }
    if {$driver eq "" || $driver ni $tree_buffers} continue
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [input_net $driver]
    incr climbed
  }
  puts "cts: round $round moved $climbed macro clock buffers up the tree"
  if {!$climbed} break
}
detailed_placement

# Port budgets follow the tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_report $report_dir/cts_tree.txt
tee -quiet -file $tree_report {report_clock_skew -setup -scenes slow}
tee -quiet -append -file $tree_report {report_clock_skew -hold -scenes fast}
tee -quiet -append -file $tree_report {report_clock_latency}

# macro clock offset against the registers that launch into each macro
set offsets [open $report_dir/cts_macro_offset.txt w]
foreach iterm $macro_clock_pins {
  lassign [macro_offset $iterm] slow fast
  puts $offsets [format "%s/%s on %s early by %.1f ps at SS, %.1f ps at FF" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName] $slow $fast]
}
close $offsets

tee -quiet -file $report_dir/cts_before_repair.txt {report_worst_slack -max}
tee -quiet -append -file $report_dir/cts_before_repair.txt {report_worst_slack -min}
tee -quiet -append -file $report_dir/cts_before_repair.txt {report_tns -max}

# repair after the tree
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 12 -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $result_dir/4_cts.odb

estimate_parasitics -placement
set timing_report $report_dir/cts_timing.txt
tee -quiet -file $timing_report {report_worst_slack -max}
tee -quiet -append -file $timing_report {report_tns -max}
tee -quiet -append -file $timing_report {report_worst_slack -min}
tee -quiet -append -file $timing_report {report_tns -min}
tee -quiet -append -file $timing_report \
  {report_checks -path_delay max -scenes slow -group_path_count 3 -format full -fields {fanout cap slew} -digits 3}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3}
tee -quiet -file $report_dir/cts_design.txt {report_design_area}
tee -quiet -append -file $report_dir/cts_design.txt {report_cell_usage}
