set_thread_count $::env(THREADS)
set result_dir $::env(RESULT_DIR)

read_db $result_dir/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5, which carry the block pins. A strap
# keeps one width along its whole length, because the deck takes a change of
# width on M5 for a bend (M5.AUX.3).
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 1.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# histogram macros, M4 rails to the M5 straps, through arrays of the kit's
# VIA45
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64
add_pdn_connect -grid macros -layers {M4 M5} -fixed_vias VIA45

pdngen

# The grid generator draws each via array's M4 shape over the whole overlap of
# the strap and the macro's 96 nm rail, and the deck rejects an M4 shape whose
# height is an even multiple of M4's minimum width (M4.W.3). Such a shape is
# made one minimum width lower, centred on the cuts, in a copy of the via that
# replaces it wherever the grid placed it. The macros' GDS is empty, so the
# via's shape is the only M4 drawn there.
proc odd_height_m4_vias {nets} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set unit [$m4 getWidth]
  set replaced {}
  foreach via [$block getVias] {
    set fix 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M4"} {
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height % (2 * $unit) == 0} {
          set fix 1
        }
      }
    }
    if {!$fix} {
      continue
    }
    set copy [odb::dbVia_create $block "[$via getName]_M4odd"]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {[$layer getName] eq "M4"} {
        set y0 [expr {$y0 + $unit / 2}]
        set y1 [expr {$y1 - $unit / 2}]
      }
      odb::dbBox_create $copy $layer [$box xMin] $y0 [$box xMax] $y1
    }
    dict set replaced $via $copy
  }
  set count 0
  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      set moved {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [dict exists $replaced [$sbox getBlockVia]]} {
          lappend moved [list [dict get $replaced [$sbox getBlockVia]] {*}[$sbox getViaXY] [$sbox getWireShapeType]]
          odb::dbSBox_destroy $sbox
        }
      }
      foreach item $moved {
        lassign $item copy x y type
        odb::dbSBox_create $swire $copy $x $y $type
        incr count
      }
    }
  }
  puts "M4 via shapes made one minimum width lower: [dict size $replaced] vias, $count instances"
}
odd_height_m4_vias {VDD VSS}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $result_dir/2_2_pdn.odb
