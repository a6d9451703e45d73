# Clock arrivals of the top's registers and partitions, and the delay
# chains that balance them: shared by the tree stage and the routed ECO.
# The caller sets ::dbu and ::delay_index.

set buffer_delay 26.0

# The partitions' registers are balanced 40 ps after the core registers at
# SS. On R13's global routes their clock read faster than on the placement
# estimate, and the sample inputs of the east column missed by 25.9 ps,
# which sizing cannot repair. Since S7 the partition's view leaves about
# 45 ps more hold at FF on those inputs.
set lane_bias 40.0

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers of the top with a clock arrival, but for those on the
# partitions' leaves
set lane_clocked {^gen_column\[}
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "mlse_lane" && ![regexp $::lane_clocked [string map {\\ {}} [get_full_name $cell]]]
        && abs($arrival) < 1e6} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  return [mean [lmap pin $pins {get_property $pin $property}]]
}

# clock tree latency inside the partition, from its timing view
proc view_latency {process} {
  set file [open $::env(VIEW_DIR)/mlse_lane_$process.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no clock tree latency in mlse_lane_$process.lib"
  }
  return $value
}

# Trees are balanced by chains of buffers in front of the earlier branch,
# each buffer about 26 ps at the slow corner.
proc delay_loads {loads count prefix location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set net [[lindex $loads 0] getNet]
  lassign $location x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_delay_$::delay_index]
    set delayed [odb::dbNet_create $block ${prefix}_delayed_$::delay_index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x [expr {max($y - $index * $::dbu, [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    set net $delayed
    incr ::delay_index
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc core_mean {} {
  return [mean_arrival [register_clock_pins clk] arrival_max_rise]
}

proc clock_summary {title} {
  set core_pins [register_clock_pins clk]
  set axi_pins [register_clock_pins axi_clk]
  set lines [list $title]
  foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} process {SS FF} {
    set core_arrivals [lmap pin $core_pins {get_property $pin $property}]
    set core [mean $core_arrivals]
    set axi [mean_arrival $axi_pins $property]
    set internal [view_latency $process]
    lappend lines [format "%s: core registers %.1f ps (%d), AXI registers %.1f ps (%d), AXI minus core %.1f ps" \
      $corner $core [llength $core_pins] $axi [llength $axi_pins] [expr {$axi - $core}]]
    lappend lines [format "%s: core registers from %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals]]
    set lanes [lmap cell [get_cells -filter "ref_name == mlse_lane" *] {get_full_name $cell}]
    foreach lane [lsort -dictionary $lanes] {
      set pin_arrival [get_property [get_pins $lane/clk] $property]
      lappend lines [format "%s: %s clock pin %.1f ps, its registers %.1f ps with the view's %.1f ps, minus core %.1f ps" \
        $corner $lane $pin_arrival [expr {$pin_arrival + $internal}] $internal [expr {$pin_arrival + $internal - $core}]]
    }
  }
  return [join $lines "\n"]
}

# The partitions are balanced at the slow corner, where the paths into them
# from the top's registers are longest. Their latency is mostly wire, so at
# the fast corner they come out later than the top's registers, which costs
# hold buffers on their inputs only.
proc lane_offset {} {
  set arrivals [lmap cell [get_cells -filter "ref_name == mlse_lane" *] {
    get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise
  }]
  return [expr {[mean $arrivals] + [view_latency SS] - [mean_arrival [register_clock_pins clk] arrival_max_rise]}]
}

# Registers on port paths, which sign-off holds within 5% of the period of
# their clock's mean arrival: the ends of the paths from the data inputs
# and the starts of the paths to the outputs. Returns a dict of their names.
proc port_registers {} {
  set data_inputs [get_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
    {^(clk|s_axi_aclk|rst_n|s_axi_aresetn|scan_en|test_mode)$}]]
  set registers [dict create]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $registers
}

# Moves a register's clock pin up the chain of skew buffers that the tree
# stage put in front of it, by at most count buffers. Buffers left without
# a load are removed. Returns the number of buffers skipped and the nets
# whose loads changed, which must be routed again.
proc undo_skew {clock_pin count} {
  set block [ord::get_db_block]
  set net [$clock_pin getNet]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match *_skew_delay_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  if {![llength $chain]} {
    return [list 0 {}]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  set changed [list [$net getName]]
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {[llength [$output getITerms]] > 1} {
      lappend changed [$output getName]
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend changed [$input getName]
  }
  return [list [llength $chain] [lsort -unique $changed]]
}

# Clocks a register earlier by moving its clock pin up its tree, buffer by
# buffer, until it gains needed ps or the next step would pass allowed ps,
# or take the pin to a net whose driver stands more than 40 um away. With
# any pin of the net within 40 um instead, V7 put the core reset
# synchronizer's output stage at the far end of a 150 um clock net, 3.6 um
# from its load, and sign-off read 187 ps of clock slew there at TT. Buffers left without a
# load are removed. Returns the gain and the nets whose loads changed,
# which must be routed again.
proc advance_clock {pin needed allowed} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] register_x register_y
  set arrival [get_property $pin arrival_max_rise]
  set net [$iterm getNet]
  set target ""
  set gain 0
  for {set level 0} {$level < 20} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set step [expr {$arrival - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    if {$step > $allowed} break
    set upstream [[[$inst findITerm A] getNet] getFirstOutput]
    if {$upstream eq "NULL"} break
    lassign [[$upstream getInst] getLocation] x y
    if {abs($x - $register_x) + abs($y - $register_y) > 40 * $::dbu} break
    set net [[$inst findITerm A] getNet]
    set target $net
    set gain $step
    if {$gain >= $needed} break
  }
  if {$target eq ""} {
    return [list 0 {}]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  set changed [list [$target getName]]
  # buffers whose output lost its last load go, up to the new driver
  while {$old ne $target && [llength [$old getITerms]] == 1} {
    set inst [[$old getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $input
  }
  lappend changed [$old getName]
  return [list $gain [lsort -unique $changed]]
}
