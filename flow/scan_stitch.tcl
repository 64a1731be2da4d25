# SCAN CHAINS
# The flops are split by position into equal chains, one for each pair of scan ports on the edge that
# scan_edge names. Each chain runs away from that edge along one half of its strip and comes back along
# the other, so both of its ports sit on the edge at the strip.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 12

# Clock domain of every flop, and the first stages of synchronizers, which must not end a chain. A
# synchronizer's first stage is loaded from a flop of another clock through its synchronous reset gate,
# so every flop that a flop of another clock reaches through a few gates counts as one.
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set flops {}
# Spare flops have their clock tied off and stay off the chains.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
    if {![dict exists $domain [$inst getName]]} {
      error "scan flop [$inst getName] has no clock"
    }
  }
}

# Flops that feed a net through at most three gates
proc flops_behind {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential]} {
      lappend found $driver
    } elseif {$levels > 0} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$input getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $found
}

set first_stages {}
foreach flop $flops {
  set own [dict get $domain [$flop getName]]
  foreach driver [flops_behind [[$flop findITerm D] getNet] 3] {
    if {[dict exists $domain [$driver getName]] && [dict get $domain [$driver getName]] ne $own} {
      lappend first_stages [$flop getName]
      break
    }
  }
}
puts "Flops loaded from another clock, kept off the ends of the chains: [llength $first_stages]"

# Strips across the edge, each with its outbound and return halves.
proc flop_position {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {$scan_edge eq "bottom"} {
  set across 0
  set pin_layer M5
} else {
  set across 1
  set pin_layer M4
}
set along [expr {1 - $across}]
set ranked [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [flop_position $flop] $across] }]]
set total [llength $ranked]
set chain_lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $ranked [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set outbound [lrange $strip 0 [expr {$half - 1}]]
  set inbound [lrange $strip $half end]
  set order {}
  foreach flop [lsort -integer -increasing -index 1 [lmap item $outbound { list [lindex $item 0] [lindex [flop_position [lindex $item 0]] $along] }]] {
    lappend order [lindex $flop 0]
  }
  foreach flop [lsort -integer -decreasing -index 1 [lmap item $inbound { list [lindex $item 0] [lindex [flop_position [lindex $item 0]] $along] }]] {
    lappend order [lindex $flop 0]
  }

  # One crossing between clocks at most: the flops of each clock stay together, in the order met.
  set groups {}
  foreach flop $order {
    dict lappend groups [dict get $domain [$flop getName]] $flop
  }
  set order [concat {*}[dict values $groups]]
  set last [lindex $order end]
  if {[$last getName] in $first_stages} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set other [lindex $order $index]
      if {[$other getName] ni $first_stages
          && [dict get $domain [$other getName]] eq [dict get $domain [$last getName]]} {
        set order [lreplace [lreplace $order end end $other] $index $index $last]
        break
      }
    }
  }

  # Ports at the middle of each half of the strip.
  set in_middle [lindex [lindex $outbound [expr {[llength $outbound] / 2}]] 1]
  set out_middle [lindex [lindex $inbound [expr {[llength $inbound] / 2}]] 1]
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] middle [list $in_middle $out_middle] {
    set location [expr {$middle / double($dbu)}]
    if {$scan_edge eq "bottom"} {
      place_pin -pin_name $port -layer $pin_layer -location [list $location 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $pin_layer -location [list 0 $location] -force_to_die_boundary
    }
  }

  # Stitching. SDFH has only QN, so each flop shifts in the complement of the one before it.
  set port [$block findBTerm scan_in\[$chain\]]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $previous
  }
  set previous_flop ""
  foreach flop $order {
    if {$previous_flop ne ""
        && [dict get $domain [$flop getName]] ne [dict get $domain [$previous_flop getName]]} {
      # Lockup latch on the launching clock, open while that clock is low.
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
      set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      set previous $latched
      incr lockups
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
    set previous_flop $flop
  }

  # The scan output was tied low in the netlist; a buffer from the last flop takes the tie cell's place.
  set output [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$previous_flop getLocation]
  $buffer setPlacementStatus PLACED
  lappend chain_lengths [llength $order]
}

puts "Scan chains: $chain_count, flops [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths], lockup latches $lockups"
