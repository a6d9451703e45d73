set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

read_db $result_dir/3_place.odb
source $::env(FLOW_DIR)/mlse_monitor/keepout.tcl
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
read_constraints $::env(TOP_SDC)
source $::env(FLOW_DIR)/mlse_monitor/wire_rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# a site free on either side of every cell, as in placement
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_insts [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mlse_lane" ? $inst : [continue]}
}]

proc unbuffered {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The core reset's synchronizer masks every lane_ready port and feeds the
# column stages, so its output stage moves to the middle channel, halfway
# between the west and east partition pins. In the band, placement left
# lane_ready[7] at -174 ps.
set reset_flop ""
foreach inst [$block getInsts] {
  if {[string match {u_core_reset_sync.stage\\\[1\\\]*} [$inst getName]]} {
    set reset_flop $inst
  }
}
if {$reset_flop eq ""} {
  error "cts: no output stage of the core reset synchronizer"
}
set reset_pins [lmap inst $lane_insts {$inst findITerm rst_n}]
set pin_xs [lmap pin $reset_pins {lindex [$pin getAvgXY] 1}]
set middle_x [expr {round(([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0)}]
set south_top [tcl::mathfunc::min {*}[lmap inst $lane_insts {[$inst getBBox] yMax}]]
set north_bottom [tcl::mathfunc::max {*}[lmap inst $lane_insts {[$inst getBBox] yMin}]]
set middle_y [expr {($south_top + $north_bottom) / 2}]
$reset_flop setLocation $middle_x $middle_y
$reset_flop setPlacementStatus PLACED

# Each lane_ready port is the partition's smp_ready gated by the core reset.
# Placement put the gate in the band, so the path crossed the die twice. The
# gate moves beside the partition's pin and drives the port's buffer
# directly. Its reset input leaves the buffers of the top's reset tree and
# joins the tree's root, beside the synchronizer in the middle channel: at
# the tree's leaves the far ports missed by 715 ps after the tree.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach lane $lane_insts {
  set ready_pin [$lane findITerm smp_ready]
  regexp {(\d+)$} [$lane getName] -> index
  set port_net [[$block findBTerm "lane_ready\[$index\]"] getNet]
  set port_buffer [net_driver $port_net]
  set gate [net_driver [unbuffered [[$port_buffer findITerm A] getNet]]]
  if {$gate eq "" || [[$gate getMaster] getType] ne "CORE"} {
    error "cts: no gate between [$lane getName]/smp_ready and lane_ready\[$index\]"
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [unbuffered [$iterm getNet]] eq [$ready_pin getNet]} {
      $iterm disconnect
      $iterm connect [$ready_pin getNet]
    } elseif {[$iterm isInputSignal]} {
      set reset_root [unbuffered [$iterm getNet]]
      $iterm disconnect
      $iterm connect $reset_root
    }
    if {[$iterm isOutputSignal]} {
      set gate_net [$iterm getNet]
    }
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $gate_net
  lassign [$ready_pin getAvgXY] -> pin_x pin_y
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
}
# The test bypass and the buffers between the synchronizer and the tree's
# root move with them. Left in the band, they took the reset from the
# middle channel round the keep-out and back, and lane_ready[1] missed by
# 250 ps after the tree in C20.
set root_driver [net_driver $reset_root]
proc path_back {inst target depth} {
  if {$inst eq $target} {
    return [list $target]
  }
  if {$depth == 0 || $inst eq "" || [[$inst getMaster] isSequential]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set found [path_back [net_driver [$iterm getNet]] $target [expr {$depth - 1}]]
    if {[llength $found]} {
      return [linsert $found 0 $inst]
    }
  }
  return {}
}
set chain [lrange [path_back $root_driver $reset_flop 24] 0 end-1]
if {$root_driver ne $reset_flop && ![llength $chain]} {
  error "cts: no path from the core reset synchronizer to the reset tree's root"
}
foreach cell $chain {
  $cell setLocation $middle_x $middle_y
  $cell setPlacementStatus PLACED
}
puts "cts: [llength $chain] cells between the reset synchronizer and the reset tree's root moved beside it"

# buffers that only fed the partitions
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
detailed_placement
global_connect

# The partitions come off the clock net while the registers' tree is built.
# Taken as sinks with their insertion delay, they were clustered with the
# clock gates into one tree across the die, which put the top's registers
# 930 ps after the clock pin.
set clock_net [$block findNet clk]
set lane_clock_pins [lmap inst $lane_insts {$inst findITerm clk}]
foreach pin $lane_clock_pins {
  $pin disconnect
}

# The column registers come off it too, and are clocked from a leaf beside
# their column's partitions. On the core tree the far column's registers
# were clocked at 1,036 ps, against 870 ps at the partitions' registers, and
# the reset stage missed u_lane7/rst_n by 41.6 ps in C16. The capture
# control registers beside each partition's pin stay on the core tree: on
# the column's leaf they were 440 ps of clock wire away from it (C18).
set column_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {^gen_column\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> column]} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $clock_net} continue
  $pin disconnect
  dict lappend column_clock_pins $column $pin
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Sink clusters of 25 um and 12 registers made the result store's gated
# branches deeper, and spread the core registers' clock from 440 to 948 ps
# at SS (V1: 412 to 745 ps), with 3,903 hold misses down to -236 ps after
# the tree. The default clusters stay, and the clock wires are cut below.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay

# The partitions get a tree of their own from a buffer beside the clock
# port. Each column of two partitions has a driver there and a leaf halfway
# between its two clock pins, and each leaf is then delayed to the latest.
proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 3 * $::dbu}]]
}

set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set lane_root [odb::dbInst_create $block $strong_master lane_clock_root]
set lane_clock [odb::dbNet_create $block lane_clk]
$lane_clock setSigType CLOCK
[$lane_root findITerm A] connect $clock_net
[$lane_root findITerm Y] connect $lane_clock
$lane_root setLocation {*}[port_location clk]
$lane_root setPlacementStatus PLACED

# A column's 66 to 79 registers stand in one strip up to 60 um long. From
# one leaf buffer their clock pins read up to 92 ps of slew at TT in S-top4
# (V4), 188 of the 234 pins over the 60 ps limit. They are split by location
# into groups of at most 16, each driven by a buffer at its centre from the
# column's register leaf, which the balance below still delays as a whole.
source $::env(FLOW_DIR)/mlse_monitor/fanout_tree.tcl
proc column_sub_leaves {column pins register_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set index 0
  foreach group [fanout_tree_split [lmap pin $pins {fanout_tree_item $pin}] 16] {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set buffer [odb::dbInst_create $block $master column_clock_sub_${column}_$index]
    set net [odb::dbNet_create $block column_clk_sub_${column}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $register_net
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "cts: column $column's [llength $pins] registers on $index sub-leaves"
}

set columns {}
foreach pin $lane_clock_pins {
  lassign [$pin getAvgXY] -> pin_x pin_y
  dict lappend columns $pin_x $pin
}
set lane_leaves {}
set register_leaves [dict create]
set column 0
foreach pin_x [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $pin_x]
  set lane_box [[[lindex $pins 0] getInst] getBBox]
  set outside [expr {($pin_x < ([$lane_box xMin] + [$lane_box xMax]) / 2 ? -3 : 2) * $dbu}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set leaf_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

  set driver [odb::dbInst_create $block $strong_master lane_clock_column_$column]
  set column_net [odb::dbNet_create $block lane_clk_column_$column]
  $column_net setSigType CLOCK
  [$driver findITerm A] connect $lane_clock
  [$driver findITerm Y] connect $column_net
  $driver setLocation {*}[port_location clk]
  $driver setPlacementStatus PLACED

  set leaf [odb::dbInst_create $block $strong_master lane_clock_leaf_$column]
  set leaf_net [odb::dbNet_create $block lane_clk_leaf_$column]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $column_net
  [$leaf findITerm Y] connect $leaf_net
  foreach pin $pins {
    $pin connect $leaf_net
  }
  $leaf setLocation [expr {$pin_x + $outside}] $leaf_y
  $leaf setPlacementStatus PLACED
  lappend lane_leaves $leaf

  # the column's registers, on a leaf of their own that is later delayed
  # to the partitions' registers
  set register_leaf [odb::dbInst_create $block $strong_master column_clock_leaf_$column]
  set register_net [odb::dbNet_create $block column_clk_leaf_$column]
  $register_net setSigType CLOCK
  [$register_leaf findITerm A] connect $column_net
  [$register_leaf findITerm Y] connect $register_net
  regexp {(\d+)$} [[[lindex $pins 0] getInst] getName] -> lane_index
  column_sub_leaves $column [dict get $column_clock_pins [expr {$lane_index / 2}]] $register_net
  $register_leaf setLocation [expr {$pin_x + $outside}] $leaf_y
  $register_leaf setPlacementStatus PLACED
  dict set register_leaves $register_leaf [list $pins [dict get $column_clock_pins [expr {$lane_index / 2}]]]
  incr column
}

# After the tree, 142 cells stood inside the keep-out or the strip, and the
# legalizer could not place nine clock gates among them (DPL-0036).
puts "cts: [move_out_of_keepout] cells moved out of the keep-out and the strip after the tree"
detailed_placement

# D4's router laid a 107 um leaf of a dwell register's gated clock over
# 177 um, 100 um of it on M3, and the branch read 150 ps later when
# extracted than placed. Clock wires are cut at 60 um, so that no clock net
# depends much on the layer that the router gives it.
repair_clock_nets -max_wire_length 60
puts "cts: [move_out_of_keepout] clock repeaters moved out of the keep-out and the strip"

# The repeaters that repair puts on the long wires are sized up to the root
# buffer, because the partitions' latency sets the latency of the whole tree.
set pending [list $lane_clock]
set repeaters 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $lane_leaves || [dict exists $register_leaves $inst]
        || [[$inst getMaster] getType] ne "CORE"} continue
    $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    incr repeaters
    lappend pending [[$inst findITerm Y] getNet]
  }
}
puts "cts: $repeaters repeaters on the partitions' clock"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $result_dir/4_1_tree.odb

source $::env(FLOW_DIR)/mlse_monitor/clock_balance.tcl

set file [open $report_dir/cts_balance.txt w]
puts $file [clock_summary "after the builder"]

proc root_loads {net except} {
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $except ? $iterm : [continue]}
  }]
}

set delay_index 0

set leaf_arrivals [lmap leaf $lane_leaves {
  get_property [get_pins [$leaf getName]/A] arrival_max_rise
}]
set latest [tcl::mathfunc::max {*}$leaf_arrivals]
foreach leaf $lane_leaves arrival $leaf_arrivals {
  set count [expr {int(($latest - $arrival) / $buffer_delay + 0.5)}]
  if {$count} {
    delay_loads [list [$leaf findITerm A]] $count [$leaf getName] [$leaf getLocation]
  }
}
estimate_parasitics -placement

# Registers behind a clock gate are clocked about 120 ps after the ungated
# ones, which the builder treats as plain sinks beside the gates. Each
# ungated leaf is delayed to the mean of the gated registers of its clock.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

foreach clock {clk axi_clk} {
  set gated {}
  set leaves {}
  foreach pin [register_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[behind_gate $net]} {
      lappend gated [get_property $pin arrival_max_rise]
    } else {
      dict lappend leaves $net [list $iterm [get_property $pin arrival_max_rise]]
    }
  }
  set target [mean $gated]
  set count_total 0
  dict for {net sinks} $leaves {
    set count [expr {int(($target - [mean [lmap sink $sinks {lindex $sink 1}]]) / $buffer_delay + 0.5)}]
    if {$count > 0} {
      set loads [lmap sink $sinks {lindex $sink 0}]
      delay_loads $loads $count [$net getName] [[[lindex $loads 0] getInst] getLocation]
      incr count_total $count
    }
  }
  puts $file [format "%s: %d ungated leaves delayed to %.1f ps by %d buffers" $clock [dict size $leaves] $target $count_total]
}
estimate_parasitics -placement
puts $file [clock_summary "after the ungated leaves"]

# The partitions' registers are balanced lane_bias after the core registers.
for {set round 0} {$round < 3} {incr round} {
  set gap [expr {[lane_offset] - $lane_bias}]
  set count [expr {int(abs($gap) / $buffer_delay + 0.5)}]
  if {!$count} break
  if {$gap < 0} {
    delay_loads [list [$lane_root findITerm A]] $count lane_clock [port_location clk]
  } else {
    delay_loads [root_loads $clock_net $lane_root] $count core_clock [port_location clk]
  }
  puts $file [format "round %d: partitions minus core %.1f ps, %d buffers" $round $gap $count]
  estimate_parasitics -placement
}

set axi_net [[$block findBTerm s_axi_aclk] getNet]
for {set round 0} {$round < 3} {incr round} {
  set gap [expr {[mean_arrival [register_clock_pins axi_clk] arrival_max_rise] - [core_mean]}]
  set count [expr {int(abs($gap) / $buffer_delay + 0.5)}]
  if {!$count} break
  if {$gap < 0} {
    delay_loads [root_loads $axi_net NULL] $count axi_clock [port_location s_axi_aclk]
  } else {
    delay_loads [root_loads $clock_net NULL] $count core_clock [port_location clk]
  }
  puts $file [format "round %d: AXI minus core %.1f ps, %d buffers" $round $gap $count]
  estimate_parasitics -placement
}

# The column registers launch into the partitions and capture from them, so
# their leaf is delayed to the partitions' registers: the column's clock
# pins plus the view's latency.
foreach {register_leaf loads} $register_leaves {
  lassign $loads pins registers
  set target [expr {[mean [lmap pin $pins {get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise}]]
    + [view_latency SS]}]
  set arrivals [lmap iterm $registers {
    get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise
  }]
  set count [expr {int(($target - [mean $arrivals]) / $buffer_delay + 0.5)}]
  if {$count > 0} {
    delay_loads [list [$register_leaf findITerm A]] $count [$register_leaf getName] [$register_leaf getLocation]
  }
  puts $file [format "%s: %d registers at %.1f ps, %d buffers to the partitions' registers at %.1f ps" \
    [$register_leaf getName] [llength $arrivals] [mean $arrivals] $count $target]
}
estimate_parasitics -placement
puts $file [clock_summary "after the root delays"]
close $file
puts "cts: [move_out_of_keepout] tree cells moved out of the keep-out and the strip"
detailed_placement

# Port budgets follow the tree.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_report $report_dir/cts_tree.txt
tee -quiet -file $tree_report {report_clock_skew -setup -scenes slow}
tee -quiet -append -file $tree_report {report_clock_skew -hold -scenes fast}
tee -quiet -append -file $tree_report {report_clock_latency}

set before_report $report_dir/cts_before_repair.txt
tee -quiet -file $before_report {report_worst_slack -max}
tee -quiet -append -file $before_report {report_worst_slack -min}
tee -quiet -append -file $before_report {report_tns -max}
tee -quiet -append -file $before_report {report_tns -min}
tee -quiet -append -file $before_report \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end}
tee -quiet -append -file $before_report {report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end}
tee -quiet -append -file $before_report \
  {report_checks -path_delay max -scenes slow -to u_lane7/rst_n -format full_clock_expanded -fields {fanout cap slew} -digits 1}

# Useful skew. A register whose inputs miss setup while its outputs have
# slack to spare is clocked later, by a chain of the delay buffers above
# between its leaf net and its clock pin, by the smaller of its miss and its
# outputs' slack less a margin. Registers with the same leaf net and delay
# share one chain. It runs after slew repair: ahead of it, the unrepaired
# slews had 1,135 registers ask for 2,273 buffers.
# The port budgets count from the register nearest the mean clock arrival,
# so that register is never delayed, and the worst misses are taken first
# until the mean of each clock's registers would move by the budget. In P8,
# without either, 3,715 registers took 11,429 buffers, the mean moved to
# about 1,100 ps and the lane inputs missed by 272 ps.
proc skew_registers {margin max_count mean_budget} {
  set references [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}]
  set groups [dict create]
  foreach clock {clk axi_clk} {
    set pins [register_clock_pins $clock]
    set candidates {}
    foreach pin $pins {
      if {[get_full_name $pin] in $references} continue
      set cell [get_cells -of_objects $pin]
      set input_slack 1e30
      set output_slack 1e30
      foreach data [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_full_name $data] eq [get_full_name $pin]} continue
        set slack [get_property $data slack_max]
        if {[string is double -strict $slack] && $slack < $input_slack} {
          set input_slack $slack
        }
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {[string is double -strict $slack] && $slack < $output_slack} {
          set output_slack $slack
        }
      }
      if {$input_slack >= 0 || $output_slack >= 1e29} continue
      set gain [expr {min(-$input_slack, $output_slack - $margin)}]
      set count [expr {min($max_count, int($gain / $::buffer_delay))}]
      if {$count < 1} continue
      lappend candidates [list $input_slack $count $pin]
    }
    set budget [expr {$mean_budget * [llength $pins] / $::buffer_delay}]
    set spent 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate slack count pin
      if {$spent + $count > $budget} break
      incr spent $count
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [list [[$iterm getNet] getName] $count] $iterm
    }
  }
  set registers 0
  set buffers 0
  set delays 0
  dict for {key loads} $groups {
    lassign $key net count
    delay_loads $loads $count ${net}_skew [[[lindex $loads 0] getInst] getLocation]
    incr registers [llength $loads]
    incr buffers $count
    incr delays [expr {$count * [llength $loads]}]
  }
  return [list $registers $buffers $delays]
}

# repair after the tree
# The partitions' pins have no slew limit in their view, so long wires into
# them are buffered by length.
repair_design -max_wire_length 150
set skew_report [open $report_dir/cts_skew.txt w]
set core_before [core_mean]
for {set round 0} {$round < 2} {incr round} {
  lassign [skew_registers 60.0 16 5.0] registers buffers delays
  estimate_parasitics -placement
  puts $skew_report [format "round %d: %d registers clocked later by %d buffers (%d buffer delays), setup %.1f ps" \
    $round $registers $buffers $delays [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
puts $skew_report [format "core registers' mean clock arrival at SS from %.1f to %.1f ps" $core_before [core_mean]]
close $skew_report
puts "cts: [move_out_of_keepout] skew buffers moved out of the keep-out and the strip"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_timing -hold -hold_margin 5 -max_buffer_percent 60

puts "cts: [move_out_of_keepout] repair cells moved out of the keep-out and the strip"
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
  {report_checks -path_delay max -scenes slow -group_path_count 3 -format full -fields {fanout cap slew} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1}
tee -quiet -append -file $timing_report \
  {report_checks -path_delay max -scenes slow -to u_lane7/rst_n -format full_clock_expanded -fields {fanout cap slew} -digits 1}
tee -quiet -file $report_dir/cts_design.txt {report_design_area}
tee -quiet -append -file $report_dir/cts_design.txt {report_cell_usage}
tee -quiet -append -file $report_dir/cts_design.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
