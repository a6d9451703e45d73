set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column [expr {round(2.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

proc scan_order {flops column direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set bucket [expr {$x / $column}]
    set rising [expr {$bucket % 2 == 0 ? $y : -$y}]
    if {$direction < 0} {
      set bucket [expr {-$bucket}]
    }
    lappend keyed [list $bucket $rising $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc remove_unloaded_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set source [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $source
  }
}

# The flops are split into horizontal bands of equal count, one a chain. Each
# chain runs east along the lower half of its band and back west along the
# upper half, so that both of its ends lie near the west pins. SDFH has only
# QN, so every stage inverts.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat [scan_order [lrange $band 0 [expr {$half - 1}]] $column 1] \
                    [scan_order [lrange $band $half end] $column -1]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port was tied low in the RTL, and synthesis buffered the tie cell.
  # Driver cells left without a load go with the old net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  remove_unloaded_drivers $tied

  puts "scan stitch: chain $chain holds [llength $order] flops"
}
