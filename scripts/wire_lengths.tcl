# Routed length by layer and via count by cut layer of every signal and clock
# net: DB=routed.odb OUT=lengths.csv openroad -no_init -exit wire_lengths.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}

set out [open $::env(OUT) w]
puts $out [join [list net type {*}$metals {*}$cuts] ,]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  foreach metal $metals { set length($metal) 0.0 }
  foreach cut $cuts { set count($cut) 0 }

  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        regexp {^M(\d)$} [[$via getBottomLayer] getName] -> level
        incr count(V$level)
      } else {
        set metal [[$shape getTechLayer] getName]
        set length($metal) [expr {$length($metal) + double([$shape getLength]) / $dbu}]
      }
    }
  }

  set row [list "\"[$net getName]\"" [string tolower $type]]
  foreach metal $metals { lappend row [format %.3f $length($metal)] }
  foreach cut $cuts { lappend row $count($cut) }
  puts $out [join $row ,]
}
close $out
