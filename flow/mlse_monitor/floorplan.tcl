set platform $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_verilog $result_dir/1_synth.v
link_design mlse_monitor

source $::env(FLOW_DIR)/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# partitions
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mlse_lane"} continue
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no lane number"
  }
  dict set lanes $index $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "expected partitions for lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# The outline follows from the partition: two rows with a channel between
# them and a margin at each edge give the height, and the width is three
# times that.
set edge_margin 5.0
set channel 10.0
set die_height [expr {2 * $lane_height + $channel + 2 * $edge_margin}]
set die_width [expr {3 * $die_height}]
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Columns 1 to 3 are packed against the east edge with full channels, column 0
# sits at the west edge, and the band between columns 0 and 1 takes the rest.
set column_x [list $edge_margin]
foreach column {1 2 3} {
  lappend column_x [expr {$die_width - $edge_margin - (4 - $column) * $lane_width - (3 - $column) * $channel}]
}
set row_y [list $edge_margin [expr {$edge_margin + $lane_height + $channel}]]
set band_west [expr {[lindex $column_x 0] + $lane_width}]
set band_east [lindex $column_x 1]

# keep-out for the thermal and process monitor, 5% of the outline, centred on
# the long axis a third of the way from the west edge
set keepout_side [snap [expr {sqrt(0.05 * $die_width * $die_height)}] 0.048]
set keepout_x [snap [expr {$die_width / 3.0 - $keepout_side / 2}] 0.048]
set keepout_y [snap [expr {$die_height / 2.0 - $keepout_side / 2}] 0.048]
if {$keepout_x < $band_west + 5.0 || $keepout_x + $keepout_side > $band_east - 5.0} {
  error "the keep-out does not fit the band between $band_west and $band_east um"
}
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um, band %.2f um, keep-out %.2f um at (%.2f, %.2f)" \
  $lane_width $lane_height $die_width $die_height [expr {$band_east - $band_west}] $keepout_side $keepout_x $keepout_y]

# Lane i stands in column i / 2, even lanes in the south row. Column 0 is
# mirrored so that its west pins face the band.
foreach index [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $index]
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  set x [snap [lindex $column_x $column] 0.048]
  set y [snap [lindex $row_y $row] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep-out blocks placement and M1 to M7
set keepout [list [um $keepout_x] [um $keepout_y] \
  [um [expr {$keepout_x + $keepout_side}]] [um [expr {$keepout_y + $keepout_side}]]]
odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# standard cell rows
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# cut_rows only clears macros, so the rows across the keep-out are split here.
# The strip between the keep-out and column 1 gets no rows either, nor its
# mouths, 20 um beyond the keep-out's ends: the nets to the partition pins
# that face the keep-out turn there, and the 621 cells that placement had
# put on the strip's rows beside the keep-out and the partitions (run P7 of
# the top) took the tracks that those nets need.
set halo [um 1.08]
source $::env(FLOW_DIR)/mlse_monitor/strip.tcl
set mouth [um $strip_mouth_um]
set strip_east [um $band_east]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [lindex $keepout 0] - $halo || [$box xMin] >= $strip_east ||
      [$box yMax] <= [lindex $keepout 1] - $mouth || [$box yMin] >= [lindex $keepout 3] + $mouth} continue
  if {[$box yMax] > [lindex $keepout 1] - $halo && [$box yMin] < [lindex $keepout 3] + $halo} {
    set cut_west [expr {[lindex $keepout 0] - $halo}]
  } else {
    set cut_west [lindex $keepout 2]
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {($cut_west - [$box xMin]) / $site_width}]
  set east_sites [expr {([$box xMax] - $strip_east) / $site_width}]
  set east_x [expr {[$box xMax] - $east_sites * $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $site_width
  }
}

# The top's taps are the partition's master, TAPCELL_ASAP7_75t_R. Sign-off
# counts a well as tapped only by a tap whose master is placed at the top
# level, and with TAPCELL_ASAP7_75t_L here S-top9 read 3,224 of the
# partitions' n-wells as untapped, although each holds a partition tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins
proc place_pin_row {names layer side start step} {
  set position $start
  foreach name $names {
    switch $side {
      west { set location [list 0 $position] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc pin_center_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# Each odd lane's ports sit straight below its partition's sample pins, since
# those nets cross the south partition. Each even lane's ports sit one group
# further west, so that the lanes stay in order along the edge.
set sample_pins [concat [bits smp_data 0 23] smp_valid smp_ready]
foreach index [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $index]
  set ports [concat [bits lane_data [expr {24 * $index}] [expr {24 * $index + 23}]] \
    "lane_valid\[$index\]" "lane_ready\[$index\]"]
  set xs [lmap pin $sample_pins {pin_center_x $inst $pin}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set shift [expr {$index % 2 ? 0.0 : [snap [expr {$span + 4.0}] 0.048]}]
  set column_west [lindex $column_x [expr {$index / 2}]]
  if {[tcl::mathfunc::min {*}$xs] - $shift < $column_west} {
    error "lane $index ports do not fit under column [expr {$index / 2}]"
  }
  foreach port $ports x $xs {
    place_pin -pin_name $port -layer M5 -location [list [expr {$x - $shift}] 0] -force_to_die_boundary
  }
}

# AXI ports on M6, which crosses the partitions, centred on the channel
# between lanes 0 and 1 and grouped by AXI channel
set axi_ports [concat \
  [bits s_axi_awaddr 0 15] s_axi_awvalid s_axi_awready \
  [bits s_axi_wdata 0 31] [bits s_axi_wstrb 0 3] s_axi_wvalid s_axi_wready \
  [bits s_axi_bresp 0 1] s_axi_bvalid s_axi_bready \
  [bits s_axi_araddr 0 15] s_axi_arvalid s_axi_arready \
  [bits s_axi_rdata 0 31] [bits s_axi_rresp 0 1] s_axi_rvalid s_axi_rready \
  irq]
set axi_step 0.384
set axi_start [expr {$die_height / 2 - $axi_step * ([llength $axi_ports] - 1) / 2}]
place_pin_row $axi_ports M6 west $axi_start $axi_step

# clocks, resets and test controls on the north edge of the band, above the
# keep-out and the top logic
set north_step 0.48
set control_ports {s_axi_aclk s_axi_aresetn clk rst_n scan_en test_mode}
set top_chains [concat [bits scan_in 0 3] [bits scan_out 0 3]]
set control_start [expr {$keepout_x + $keepout_side / 2 - $north_step * [llength $control_ports] / 2}]
place_pin_row $control_ports M5 north $control_start $north_step
place_pin_row $top_chains M5 north [expr {$control_start - 10.0}] $north_step

# Each column's lane chains enter beside its partitions' west pins, which face
# the band in the mirrored column 0 and a channel in columns 1 to 3.
foreach column {0 1 2 3} {
  set ports {}
  foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    set first [expr {4 + 4 * $index}]
    lappend ports {*}[bits scan_in $first [expr {$first + 3}]] {*}[bits scan_out $first [expr {$first + 3}]]
  }
  set inst [dict get $lanes [expr {2 * $column}]]
  if {$column == 0} {
    set start [expr {[[$inst getBBox] xMax] / double($dbu) + 2.0}]
  } else {
    set start [expr {[[$inst getBBox] xMin] / double($dbu) - 2.0 - $north_step * [llength $ports]}]
  }
  place_pin_row $ports M5 north $start $north_step
}

write_db $result_dir/2_1_floorplan.odb
