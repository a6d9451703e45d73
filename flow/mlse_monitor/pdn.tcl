set result_dir $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

read_db $result_dir/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the band's M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.5

# M8 straps come in VDD and VSS pairs centred on the middle of each partition
# row, at the largest pitch under 10 um that divides the distance between the
# rows. Each partition strap is then fed at most 10 um apart and 1.4 um from
# its middle, where a drop run draws the partition's current, so that the
# top's figure holds little of the drop along the partition's own straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_lane"} {
    set box [$inst getBBox]
    lappend row_middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
lassign [lsort -integer -unique $row_middles] south_middle north_middle
set core_south [[$block getCoreArea] yMin]
# The via stacks from M8 down to the M5 straps block M6 across their height.
# With stacks as tall as a 1.8 um strap the global route's overflow after 15
# extra iterations came to 1,231 (F2), against 803 with 0.6 um straps (N1,
# routed without timing data). M8 carries no signal, so the straps are 1.8 um
# wide, the most that keeps the 1.0 um wide-metal spacing inside a pair whose
# centres are 2.8 um apart, and every M5 to M8 stack is held to 8 cut rows
# (0.6 um), which is the footprint on M6 and M7 of a 0.6 um strap.
set m8_width 1.8
set m8_spacing 1.0
set stack_rows 8
set m8_pitch_dbu [expr {int(floor(($north_middle - $south_middle) / ceil(($north_middle - $south_middle) / (10.0 * $dbu))))}]
set m8_pitch [expr {double($m8_pitch_dbu) / $dbu}]
set m8_offset [expr {fmod(($south_middle - $core_south) / double($dbu) - ($m8_width + $m8_spacing) / 2, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER

# M9 straps alternate every 2.5 um and stand 1.25 um off the bump lattice,
# which is centred on the block, so that every 16 um pad covers three straps
# of each net. At 1.5 um they keep the 1.0 um spacing that M9 needs at that
# width.
set die [$block getDieArea]
set lattice_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset [expr {fmod($lattice_x + 1.25 - $core_west, 5.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name lanes -macro -cells mlse_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

# The partition's own drop run is fed where these M8 straps cross its M5
# straps, in its own coordinates, which are the same for both rows.
set lane [$block findInst u_lane0]
set lane_box [$lane getBBox]
set file [open $::env(REPORT_DIR)/lane_feed_rows.txt w]
foreach net {VDD VSS} {
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      if {[$box yMax] - [$box yMin] != round($m8_width * $dbu)} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > [$lane_box yMin] && $y < [$lane_box yMax]} {
        lappend rows [format %.3f [expr {($y - [$lane_box yMin]) / double($dbu)}]]
      }
    }
  }
  puts $file "$net [lsort -real -unique $rows]"
}
close $file

write_db $result_dir/2_2_pdn.odb
