set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)

# Timing ECO on the routed top, on the parasitics that eco_extract.tcl
# extracted from it.
#
# D6, the routed R13, read setup -118.5 ps and hold -36.7 ps extracted,
# where its global route had read -25.9 ps and -12.5 ps. On the sample
# inputs most of that gap is the partitions' clock: the column trunks run
# over the partitions, where the top has few wires beside them, and extract
# with about half the capacitance that the estimates give (11.3 fF against
# 23.0 fF on one 136 um trunk net), so the partitions' clock pins came 70 ps
# earlier than on the global routes. The ECO first delays each column's
# partitions, and then its column registers, to where the tree stage
# balanced them; then it repairs setup and hold on the extracted
# parasitics. It routes only what it touched: the database is routed
# globally again so that every net has guides that match its pins, the
# edits run inside an incremental global route, the cells that stand keep
# their places, and each net with a new, resized or moved cell loses its
# wires and is routed again.
#
# The stage runs in rounds, each on the last one's routed result extracted
# again (ECO_ROUND). repair_timing sees the nets that it makes or changes
# without parasitics (EST-0027, wire load models), so E6's ECO read +5.6 ps
# of setup and its routed result -40.0 ps at SS in S-top4, on a NAND2x2
# driving 28 fF to a result entry's clock gate. The second round starts from
# the first one's routed result, extracted again (ECO_ROUND 2).
#
# The fourth round repairs only slew and capacitance, with 5% of margin on
# their limits, and hold, on the third round's routed result. The third
# round made or changed nets that it repaired on wire loads, and one of
# them, routed, read 349.3 ps at a wire buffer's input against the 320 ps
# limit at SS (wire13787/A on V10, in S-top8 and in the final stage's own
# report alike). The fourth round moves no clock arrival and repairs no
# setup: the vt stage takes setup by threshold swap.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_round $::env(ECO_ROUND)
set tag [expr {$eco_round == 1 ? "eco" : "eco$eco_round"}]
read_db $result_dir/$eco_input.odb
source $::env(FLOW_DIR)/mlse_monitor/corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/mlse_monitor/wire_rc.tcl
# The constraints are read once parasitics are in, as sign-off reads them:
# their port budgets count from the register nearest the mean clock arrival,
# which is picked when they are read. Read before the parasitics, the ECO
# stage picked a register that the extracted clock reached 16.6 ps after
# sign-off's on V8, and the flow's extracted timing read scan_out[12] at
# +24.0 ps of setup and s_axi_wstrb[3] at +14.8 ps of hold in shift mode,
# where sign-off read -1.9 and -1.8 ps.
proc read_top_constraints {} {
  if {[info exists ::top_constraints_read]} return
  set ::top_constraints_read 1
  read_constraints $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# a site free on either side of every cell, as in placement
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/mlse_monitor/keepout.tcl
source $::env(FLOW_DIR)/mlse_monitor/clock_balance.tcl
set delay_index 0

proc timing_report {report mode} {
  tee -quiet {*}$mode -file $report {report_worst_slack -max}
  tee -quiet -append -file $report {report_tns -max}
  tee -quiet -append -file $report {report_worst_slack -min}
  tee -quiet -append -file $report {report_tns -min}
  tee -quiet -append -file $report \
    {report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end}
  tee -quiet -append -file $report \
    {report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end}
  tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -violators}
}

# Also in the third round, buffers on a setup path with less than 25 ps of
# slack whose input and loads all stand within 10 um of them are removed
# where the path's endpoint has over 100 ps of hold slack. On V6 the capture stop into
# u_lane6 passed three BUFx6f in a row, 45 ps, with the register, the
# buffers and the partition's pin inside 3 um and 305 ps of hold slack.
# Each removed buffer's driver is routed again. This runs before the
# stage's global route, on the extraction.
proc local_buffer {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach term {A Y} {
    foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found || abs($pin_x - $x) + abs($pin_y - $y) > 10 * $::dbu} {
        return 0
      }
    }
    if {[llength [[[$inst findITerm $term] getNet] getBTerms]]} {
      return 0
    }
  }
  return 1
}

proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max 25 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend endpoints $endpoint
    }
  }
  set names [dict create]
  set drivers [dict create]
  foreach endpoint $endpoints {
    set hold [get_property $endpoint slack_min]
    if {![string is double -strict $hold] || $hold < 100.0} continue
    set net [[sta::sta_to_db_pin $endpoint] getNet]
    for {set stage 0} {$stage < 12 && $net ne "NULL"} {incr stage} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$net getSigType] eq "SIGNAL" && [local_buffer $inst]} {
        dict set names [$inst getName] 1
        set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$input_driver ne "NULL"} {
          dict set drivers [[$input_driver getInst] getName] 1
        }
      } elseif {![string match INV* $master] && ![string match BUF* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  # Each buffer's loads move to its input net, and the buffer and its
  # output net go. The stage's incremental global route cannot follow
  # remove_buffers (GRT-0703), so this runs before the global route.
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  # a removed buffer's driver that was itself removed leaves the one above
  return [list [dict size $names] [lmap name [dict keys $drivers] {
    expr {[dict exists $names $name] ? [continue] : $name}
  }]]
}

set touched {}
if {$eco_round == 3} {
  foreach corner $corner_names {
    read_spef -corner $corner $result_dir/$eco_input.spef
  }
  read_top_constraints
  lassign [remove_idle_buffers] removed touched
  puts "eco: $removed buffers removed from paths within 25 ps of setup"
}

# The route stage's global route, with its layers and adjustments, gives
# guides to the nets that the ECO changes. Estimated parasitics are not
# loaded beside the extracted ones, which stops repair (EST-0104).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -allow_congestion -congestion_iterations 25
foreach corner $corner_names {
  read_spef -corner $corner $result_dir/$eco_input.spef
}
read_top_constraints

set eco_report $report_dir/${tag}_timing.txt
set file [open $eco_report w]
puts $file "== extracted, before ECO round $eco_round"
close $file
timing_report $eco_report -append
set balance_report $report_dir/${tag}_balance.txt
set file [open $balance_report w]
puts $file [clock_summary "extracted, before ECO round $eco_round"]

# every cell as it stands before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# The cells that a clock net reaches through buffers, as iterms.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The worst setup slack at a register's data inputs, in ps.
proc input_setup_slack {cell} {
  set input_slack 1e30
  foreach data [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $data name] eq "CLK"} continue
    set data_slack [get_property $data slack_max]
    if {[string is double -strict $data_slack] && $data_slack < $input_slack} {
      set input_slack $data_slack
    }
  }
  return $input_slack
}

# The first three rounds move clock arrivals; the fourth leaves the tree.
set added 0
set port_index 0
set skew_nets {}
if {$eco_round < 4} {
  # The partitions' clock pins at the core registers' mean arrival plus
  # lane_bias, less the partition's own latency, as the tree stage set them.
  set pin_target [expr {[core_mean] + $lane_bias - [view_latency SS]}]
  for {set column 0} {[set leaf [$block findInst lane_clock_leaf_$column]] ne "NULL"} {incr column} {
    set pins [clock_sinks [[$leaf findITerm Y] getNet]]
    set pin_mean [mean [lmap pin $pins {arrival $pin}]]
    set count [expr {int(($pin_target - $pin_mean) / $buffer_delay + 0.5)}]
    puts $file [format "%s: %d partition clock pins at %.1f ps against %.1f ps, %d buffers" \
      [$leaf getName] [llength $pins] $pin_mean $pin_target [expr {max($count, 0)}]]
    if {$count > 0} {
      delay_loads [list [$leaf findITerm A]] $count ${tag}_[$leaf getName] [$leaf getLocation]
      incr added $count
    }
  }
  # Each column's registers follow its partitions' registers.
  for {set column 0} {[set leaf [$block findInst column_clock_leaf_$column]] ne "NULL"} {incr column} {
    set lane_leaf [$block findInst lane_clock_leaf_$column]
    set target [expr {[mean [lmap pin [clock_sinks [[$lane_leaf findITerm Y] getNet]] {arrival $pin}]] \
      + [view_latency SS]}]
    set registers [clock_sinks [[$leaf findITerm Y] getNet]]
    set register_mean [mean [lmap pin $registers {arrival $pin}]]
    set count [expr {int(($target - $register_mean) / $buffer_delay + 0.5)}]
    puts $file [format "%s: %d registers at %.1f ps against %.1f ps, %d buffers" \
      [$leaf getName] [llength $registers] $register_mean $target [expr {max($count, 0)}]]
    if {$count > 0} {
      delay_loads [list [$leaf findITerm A]] $count ${tag}_[$leaf getName] [$leaf getLocation]
      incr added $count
    }
  }

  # Registers on port paths must sit within 5% of the period of their clock's
  # mean arrival. The first register of scan chain 1 came 108 ps early in
  # S-top3 (110 ps in this stage's view), so early ones are delayed. Result
  # entry 27's q[9] came 72.4 ps late in S-top4, behind skew buffers that the
  # tree stage had put in front of it for its input paths: a late one moves
  # up that chain.
  set port_registers [port_registers]
  foreach clock {clk axi_clk} {
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set arrivals [dict create]
    set clock_pins [dict create]
    set sta_clock_pins [dict create]
    foreach pin [register_clock_pins $clock] {
      set name [get_full_name [get_cells -of_objects $pin]]
      dict set arrivals $name [get_property $pin arrival_max_rise]
      dict set clock_pins $name [sta::sta_to_db_pin $pin]
      dict set sta_clock_pins $name $pin
    }
    set mean [mean [dict values $arrivals]]
    dict for {name -} $port_registers {
      if {![dict exists $arrivals $name]} continue
      set early [expr {$mean - [dict get $arrivals $name]}]
      set clock_pin [dict get $clock_pins $name]
      if {$early >= 0.6 * $limit} {
        set count [expr {int(($early - 0.3 * $limit) / $buffer_delay + 0.5)}]
        delay_loads [list $clock_pin] $count ${tag}_port_$port_index [[$clock_pin getInst] getLocation]
        incr port_index
        incr added $count
        puts $file [format "%s: port register %s %.1f ps before the mean, %d buffers" $clock $name $early $count]
      } elseif {-$early >= 0.6 * $limit} {
        set count [expr {int((-$early - 0.3 * $limit) / $buffer_delay + 0.5)}]
        lassign [undo_skew $clock_pin $count] skipped nets
        lappend skew_nets {*}$nets
        puts $file [format "%s: port register %s %.1f ps after the mean, %d of %d skew buffers skipped" \
          $clock $name [expr {-$early}] $skipped $count]
        # One that no skew buffer delays is late on the tree itself, and
        # moves up that tree as far as its inputs allow. The core reset
        # synchronizer's output stage stood 65.3 ps after the mean in MS6's
        # last round, with no skew buffer to skip, and S-top9 read it at
        # 62.497 ps against 62.5 ps.
        if {$skipped == 0} {
          set sta_pin [dict get $sta_clock_pins $name]
          set input_slack [input_setup_slack [get_cells -of_objects $sta_pin]]
          set allowed [expr {min($input_slack - 10.0, -$early + 0.3 * $limit)}]
          if {$allowed >= 10.0} {
            lassign [advance_clock $sta_pin [expr {-$early - 0.3 * $limit}] $allowed] gain nets
            lappend skew_nets {*}$nets
            puts $file [format "%s: port register %s clocked %.1f ps earlier along its tree, inputs at %.1f ps" \
              $clock $name $gain $input_slack]
          }
        }
      }
    }
  }
}

# In the second round, on the first round's routed and extracted result:
#
# A register that launches a failing setup path, and that the tree stage
# clocked late by skew buffers for its own input paths, moves up that chain
# as far as its inputs allow. E7's first round left u_lane6/cap_stop at
# -6.7 ps: the scheduler register that drives it came 1,210 ps after the
# clock pin on R17's global routes, 370 ps after the core registers' mean.
#
# Clock leaves whose register clock pins read more than clock_slew_limit
# of slew at the slow corner are split in two, a buffer at the centre of
# each half. Sign-off holds register clock pins to 60 ps at TT. In S-top4,
# 46 of the pins over that hung on result entries' gated leaves of 8 to 14
# registers over about 75 um; they are wire-bound (a BUFx16f in place of
# their BUFx12f took 84.3 ps to 82.7 ps at TT on V4), and at SS they read
# about 5% over TT.
set clock_slew_limit 52.0
proc undo_launch_skew {} {
  set nets {}
  set moved 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *_skew_delay_* [[$driver getInst] getName]]} continue
    set cell [get_cells -of_objects $pin]
    set output_slack 1e30
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $output_slack} {
        set output_slack $slack
      }
    }
    if {$output_slack >= 0} continue
    set input_slack 1e30
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $data] eq [get_full_name $pin]} continue
      set slack [get_property $data slack_max]
      if {[string is double -strict $slack] && $slack < $input_slack} {
        set input_slack $slack
      }
    }
    set count [expr {min(int(ceil(-$output_slack / $::buffer_delay)), int(($input_slack - 10.0) / $::buffer_delay))}]
    if {$count < 1} continue
    lassign [undo_skew $iterm $count] skipped changed
    lappend nets {*}$changed
    incr moved
    puts [format "eco: %s launches at %.1f ps of setup slack, %d skew buffers skipped, inputs at %.1f ps" \
      [get_full_name $cell] $output_slack $skipped $input_slack]
  }
  return [list $moved $nets]
}

proc split_slow_leaves {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::clock_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaves [$net getName] $net
  }
  set index 0
  dict for {name net} $leaves {
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [fanout_tree_item $iterm]
      }
    }
    if {[llength $items] < 2} continue
    foreach group [fanout_tree_split $items [expr {([llength $items] + 1) / 2}]] {
      set xs [lmap item $group {lindex $item 0}]
      set ys [lmap item $group {lindex $item 1}]
      set buffer [odb::dbInst_create $block $master ${tag}_clock_split_$index]
      set half [odb::dbNet_create $block ${tag}_clock_half_$index]
      $half setSigType CLOCK
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $half
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $half
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  return [list [dict size $leaves] $index]
}

if {$eco_round == 2} {
  source $::env(FLOW_DIR)/mlse_monitor/fanout_tree.tcl
  lassign [undo_launch_skew] moved nets
  lappend skew_nets {*}$nets
  puts $file "$moved launching registers moved up their skew chains"
  lassign [split_slow_leaves $tag] leaves buffers
  puts $file "$leaves clock leaves over $clock_slew_limit ps at SS split by $buffers buffers"
  puts "eco: $moved launching registers moved up their skew chains, $leaves clock leaves split by $buffers buffers"
}
# In the third round, on the second round's routed and extracted result,
# each register that launches a failing setup path is clocked earlier along
# its own tree, as far as its inputs allow. V5 (E7 and its threshold swap)
# left u_lane6/cap_stop at -42.6 ps: its scheduler register stands beside
# u_lane6 on the east edge, 400 ps of clock wire buffers from its tree's
# branch in the west, with 74 ps of setup slack at its input. Two capture
# enables into u_lane6 and u_lane7 (-25.4 and -27.3 ps) sat at the end of
# an ungated leaf's delay chain with 144 ps or more at their inputs.
proc advance_launching {} {
  # The paths are read first: editing the netlist frees them.
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $candidates $name]} continue
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin name] eq "CLK"} {
        dict set candidates $name [list $cell $cell_pin [get_property $path slack]]
      }
    }
  }
  set nets {}
  set moved 0
  dict for {name candidate} $candidates {
    lassign $candidate cell clock_pin slack
    set input_slack [input_setup_slack $cell]
    set allowed [expr {$input_slack - 10.0}]
    if {$allowed < 10.0} continue
    lassign [advance_clock $clock_pin [expr {10.0 - $slack}] $allowed] gain changed
    if {$gain <= 0} continue
    lappend nets {*}$changed
    incr moved
    puts [format "eco: %s clocked %.1f ps earlier for %.1f ps of setup, inputs at %.1f ps" \
      $name $gain $slack $input_slack]
  }
  return [list $moved $nets]
}

if {$eco_round == 3} {
  lassign [advance_launching] moved nets
  lappend skew_nets {*}$nets
  puts $file "$moved launching registers clocked earlier along their trees"
}
puts "eco: $added clock delay buffers"
puts $file [clock_summary "after the clock delays, before routing"]
close $file

# The fourth round's slew repair. Each pin over the margin on the extracted
# parasitics at the slow corner has its net's driver given the next larger
# size of its own function and threshold, or at its largest size the next
# faster threshold, until every such pin is under the margin or its driver
# has neither. The wires stay where they are, so
# the extracted load is still the load; repair_design, tried first on V10,
# buffered 13 nets instead, and two of its new nets routed to 356.3 ps and
# 327.6 ps at SS. Returns the number of resized drivers and of pins left.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $report] {
    lappend pins $pin
  }
  return $pins
}

proc larger_masters {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> base drive fast vt]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${base}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> other_drive other_fast]} continue
    if {[string match DFF?Qx4_* $name]} continue
    set rank [expr {$other_drive * 2 + ($other_fast eq "f")}]
    if {$rank > $drive * 2 + ($fast eq "f")} {
      lappend sizes [list $rank $name]
    }
  }
  return [lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}]
}

# The same cell at the next faster threshold, for a driver that has no
# larger size: place7605 reached BUFx24_ASAP7_75t_L in MS6's fourth round
# and its load wire11726/A stayed at 317.6 ps against 320 ps in S-top9.
proc faster_master {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> cell vt]} {
    return {}
  }
  set next [dict get {R L L SL} $vt]
  if {![llength [get_lib_cells -quiet */${cell}_ASAP7_75t_$next]]
      || [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next] eq "NULL"} {
    return {}
  }
  return [list ${cell}_ASAP7_75t_$next]
}

proc upsize_slow_drivers {fraction} {
  set block [ord::get_db_block]
  set limit [expr {$fraction * 320.0}]
  set resized [dict create]
  set left {}
  for {set pass 0} {$pass < 8} {incr pass} {
    set left {}
    set drivers [dict create]
    foreach pin [slew_violators $limit] {
      # the report prints names without the database's escapes on brackets
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        lappend left $pin
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        lappend left $pin
        continue
      }
      set driver_inst [$driver getInst]
      set larger [larger_masters [[$driver_inst getMaster] getName]]
      if {![llength $larger]} {
        set larger [faster_master [[$driver_inst getMaster] getName]]
      }
      if {![llength $larger] || [[$driver_inst getMaster] getType] ne "CORE"} {
        lappend left $pin
        continue
      }
      dict set drivers [$driver_inst getName] [lindex $larger 0]
    }
    if {![dict size $drivers]} break
    dict for {name master} $drivers {
      if {![[$block findInst $name] swapMaster [[ord::get_db] findMaster $master]]} {
        error "eco: $name cannot take $master"
      }
      dict set resized $name $master
      puts "eco: $name resized to $master for slew"
    }
  }
  # the limit that the checks read stays the cells' own
  set left [slew_violators $limit]
  foreach pin $left {
    puts "eco: $pin stays over $limit ps of slew, with no larger or faster driver to give"
  }
  set_max_transition 320 [current_design]
  return [list [dict size $resized] [llength $left]]
}

# Slew, then setup and hold on the extracted parasitics. The vt stage
# extracts the result again and takes what is left by threshold swap.
# A hold margin of 25 ps everywhere, for the -16.8 ps that S-top3 read at
# SS on the partitions' sample inputs, put in 1,271 hold buffers on E6 and
# left 245 router markers, so the margin stays at 5 ps, and the flow
# constraints give the partitions' inputs alone 22 ps more.
if {$eco_round < 4} {
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_buffer_removal
} else {
  lassign [upsize_slow_drivers 0.95] resized left
  puts "eco: $resized drivers given a larger size for slew, $left pins left over the margin"
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Only new and changed cells are legalized.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
foreach name $touched {
  if {[$block findInst $name] ne "NULL"} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [move_out_of_keepout] new cells moved out of the keep-out and the strip"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets with a new, resized or moved cell lose their wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    dict set changed $name 1
  }
}
set rerouted [dict create]
dict for {name -} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set rerouted [$net getName] $net
  }
}
# the nets whose loads the skew chains' changes moved; a chain that a later
# register emptied is gone with its nets
foreach name $skew_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] cells new or changed, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/${tag}_congestion.rpt
global_connect

# The router can stop on a pin that has no access point (DRT-1231) on a net
# that the ECO did not touch, as on D6's ECO trial after 84 hold buffers
# went in beside it. That pin's net loses its wires too and the router runs
# again, at most five times; a sixth stop ends the stage.
proc route_changed {report iterations} {
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    file delete -force $report
    if {![catch {tee -variable log [list detailed_route -output_drc $report -verbose 1 \
                                      -droute_end_iter $iterations]} message]} {
      global_connect
      return
    }
    if {$attempt == 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error "detailed routing stopped: $message"
    }
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "detailed routing stopped on $pin, which the block does not hold"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: the router found no access point on $pin, so [$net getName] is routed again"
  }
}

route_changed $report_dir/${tag}_drc.rpt 20

# The markers left by the router are counted. A missing report is an error,
# not a count of zero.
proc marker_count {report} {
  if {![file exists $report]} {
    error "no router marker report $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# The signal nets that a report's markers name. A name that the block does
# not hold stops the stage, since its marker could then not be repaired.
proc marker_nets {block report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "a marker names net $name, which the block does not hold"
      }
      if {[$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Markers that the router leaves at the end of its iterations sit where its
# own rip-up kept choosing the same tracks (D4 ended with one, a wire beside
# the keep-out's edge). The signal nets they name lose their wires and are
# routed again from their guides, once, in three iterations. Supply rails
# and obstructions stay.
set marker_report $report_dir/${tag}_drc.rpt
set markers [marker_count $marker_report]
for {set round 1} {$round <= 1 && $markers > 0} {incr round} {
  set nets [marker_nets $block $marker_report]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round of rip-up, $markers markers, [llength $nets] signal nets routed again"
  set round_report $report_dir/${tag}_drc_ripup$round.rpt
  route_changed $round_report 3
  set round_markers [marker_count $round_report]
  puts "eco: round $round of rip-up left $round_markers markers"
  set marker_report $round_report
  if {$round_markers >= $markers} {
    set markers $round_markers
    break
  }
  set markers $round_markers
}
check_antennas
write_db $result_dir/$eco_output.odb
set file [open $report_dir/${tag}_markers.txt w]
puts $file "router markers after ECO round $eco_round: $markers"
close $file
puts "router markers after ECO round $eco_round: $markers"
if {$markers} {
  puts "WARNING: $markers router markers left, see $marker_report"
}
