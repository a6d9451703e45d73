set platform $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

source $platform/liberty_suppressions.tcl
read_db $result_dir/2_2_pdn.odb
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]] 0]
  }
}
read_liberty $::env(LANE_LIB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/mlse_monitor/wire_rc.tcl

# Repair may size scan flops and clock gates, which synthesis leaves alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Every cell keeps a site free on either side, in global placement and in
# each legalization, as in the partition's flow. Without it the band's east
# column beside the strip's mouths was legalized to 80% of its rows, and
# held most of the detailed router's markers (run D2 of the top).
set_placement_padding -global -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell of the synthesized netlist is held to the band between columns 0
# and 1. Port and repair buffers join no group and go where their nets need
# them.
set lanes {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "mlse_lane"} {
    dict set lanes [$inst getName] $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend logic $inst
  }
}
set band_west [[[dict get $lanes u_lane0] getBBox] xMax]
set band_east [[[dict get $lanes u_lane2] getBBox] xMin]

set keepout {}
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
}
if {$keepout eq ""} {
  error "no keep-out in the floorplan"
}

# The strip between the keep-out and column 1 carries the nets to the 224
# partition pins that face it. With 2,725 cells there, repair buffers among
# them, 2,571 of 3,490 overflowing gcells of a global route at the kit's
# layer adjustment lay in the strip and the keep-out corner beside it, so
# the strip is kept free of cells. Its rows keep their end caps, so the
# blockage stops 2 um short of either side.
set strip_margin [expr {2 * $dbu}]
odb::dbBlockage_create $block [expr {[$keepout xMax] + $strip_margin}] [$keepout yMin] \
  [expr {$band_east - $strip_margin}] [$keepout yMax]

set region [odb::dbRegion_create $block band]
$region setRegionType INCLUSIVE
set core [$block getCoreArea]
odb::dbBox_create $region $band_west [$core yMin] $band_east [$keepout yMin]
odb::dbBox_create $region $band_west [$keepout yMax] $band_east [$core yMax]
odb::dbBox_create $region $band_west [$keepout yMin] [$keepout xMin] [$keepout yMax]
set group [odb::dbGroup_create $region band_logic]
foreach inst $logic {
  $group addInst $inst
}
puts "band region holds [llength $logic] cells"

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/mlse_monitor/interface.tcl
set moved [place_interface_registers {^(cap_clear|cap_enable|cap_stop|rd_req)$} [expr {2 * $dbu}]]
puts "place: [llength $moved] registers placed beside their partition pins"
puts "place: [place_column_registers [expr {2 * $dbu}]] column registers placed beside their partitions' pins"
puts "place: [place_read_registers] cells of the result store's read path placed beside its first-level words"
puts "place: result store's reset register [place_store_reset]"

source $::env(FLOW_DIR)/mlse_monitor/scan_chains.tcl
source $::env(FLOW_DIR)/mlse_monitor/fanout_tree.tcl
build_fanout_tree scan_en BUFx12f_ASAP7_75t_R 24 scan_en_tree

# Repair would buffer nets on straight lines through the keep-out, so each
# net that crosses it is first given a detour buffer at a corner.
source $::env(FLOW_DIR)/mlse_monitor/keepout.tcl
puts "place: [move_out_of_keepout] cells moved out of the keep-out and the strip"
puts "place: [detour_keepout_nets keepout_detour] nets detoured around the keep-out"

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
puts "place: [move_out_of_keepout] repair cells moved out of the keep-out and the strip"
puts "place: [detour_keepout_nets keepout_repair_detour] repaired nets detoured around the keep-out"
write_db $result_dir/3_1_global.odb

# The legalizer would push every buffer that placement and repair added out of
# the band, so the region is dropped once the cells stand in it. Global
# placement can leave a cell inside the keep-out, over 50 um from a row and
# beyond the default search of 500 sites, so the search reaches 100 um.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
detailed_placement -max_displacement {100 100}
optimize_mirroring

# Legalizing the dense east side of the band stretches some nets, so their
# slew and load are repaired once more.
estimate_parasitics -placement
repair_design
move_out_of_keepout
detailed_placement
check_placement -verbose

# supply pins of the buffers that placement and repair added
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}

# The timing reports follow in each sign-off mode, from the database.
estimate_parasitics -placement
tee -quiet -file $report_dir/place_area.rpt {report_design_area}
tee -quiet -file $report_dir/place_cells.rpt {report_cell_usage -verbose}

write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def
