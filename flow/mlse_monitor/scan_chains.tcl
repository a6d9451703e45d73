set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} break
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc snake_order {flops row_height} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Chain 0 holds the AXI domain and chains 1 to 3 split the core domain, so
# that no chain crosses between the two clock trees and none needs a lockup
# latch. Each chain snakes through the band in rows of 5 um.
set axi_flops {}
set core_flops {}
set clock_ports {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_ports $net]} {
    dict set clock_ports $net [clock_port $net]
  }
  switch [dict get $clock_ports $net] {
    s_axi_aclk { lappend axi_flops $inst }
    clk { lappend core_flops $inst }
    default { error "scan chains: [$inst getName] is on no clock port" }
  }
}

set row_height [expr {5 * $dbu}]
set core_flops [snake_order $core_flops $row_height]
set core_length [expr {([llength $core_flops] + 2) / 3}]
set chains [list [snake_order $axi_flops $row_height]]
for {set first 0} {$first < [llength $core_flops]} {incr first $core_length} {
  lappend chains [lrange $core_flops $first [expr {$first + $core_length - 1}]]
}

set chain_index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$chain_index\]"]
  set out_port [$block findBTerm "scan_out\[$chain_index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $in_port connect $previous
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $qn connect $previous
    }
  }

  # The port keeps the buffer that synthesis put on its constant.
  set port_buffer NULL
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan chains: scan_out\[$chain_index\] is not driven by a buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan chains: chain $chain_index has [llength $chain] flops"
  incr chain_index
}
if {$chain_index != 4} {
  error "scan chains: built $chain_index chains, expected 4"
}
