# Chervil-BPM scan stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Scan ports
set scan_inputs {adc_a[0] adc_b[0] adc_c[0] adc_d[0]}
set scan_outputs {out_data[0] out_data[1] out_data[2] out_data[3]}

# A chain that changes clock branch needs a lockup latch there. Keep to the branch unless its
# nearest flop is over 1 mm farther than another branch's, so that each small branch is
# entered once (the pilot mask's 16 gated words lie interleaved in one block).
set branch_penalty 1000.0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Find the core-side net of the pad on a port
proc pad_core_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[$pad isPad]} {
      set net [[$pad findITerm p2c] getNet]
      if {$net eq "NULL"} {
        error "the pad of $port drives nothing, so it was dropped from the core"
      }
      return $net
    }
  }
  error "port $port reaches no pad"
}

# Follow a clock net up through buffers to the net that names its branch
proc clock_branch {net} {
  while {1} {
    set inst [[driver $net] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Follow a clock branch up to its pad with test_mode high
proc test_clock_pad {net} {
  while {1} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* {
        return $inst
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        if {[[$inst findITerm S] getNet] ne $::test_mode_net} {
          error "clock mux [$inst getName] is not selected by test_mode"
        }
        set net [[$inst findITerm A1] getNet]
      }
      default {
        error "clock net [$net getName] is driven by $master [$inst getName], which the chains\
          do not pass; every scan flop must take the rising edge of clk_adc in test mode"
      }
    }
  }
}

set scan_en_net [pad_core_net scan_en]
set test_mode_net [pad_core_net test_mode]
set clock_pad [[driver [pad_core_net clk_adc]] getInst]

# Collect the scan flops with their clock branches
set flops {}
array set branch_of {}
array set flop_by_base {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![info exists branch_of([$clock_net getName])]} {
    set branch [clock_branch $clock_net]
    if {[test_clock_pad $branch] ne $clock_pad} {
      error "flop [$inst getName] does not take clk_adc in test mode"
    }
    set branch_of([$clock_net getName]) [$branch getName]
  }
  lappend flops $inst
  set flop_by_base([regsub {\$_\w+$} [$inst getName] {}]) $inst
}
set branches [lsort -unique [lmap inst $flops {set branch_of([[[$inst findITerm CLK] getNet] getName])}]]
puts "Scan stitching: [llength $flops] scan flops on [llength $branches] clock branches"

# Keep each synchronizer's first stage right ahead of its second stage, so that no chain ends
# on a first stage and its output reaches nothing but the second.
array set follower {}
foreach base [array names flop_by_base] {
  if {[regexp {^(.*\.)meta((\\\[\d+\\\])?)$} $base -> path bit]} {
    set second "${path}q$bit"
  } elseif {[regexp {^(.*\.)release_meta$} $base -> path]} {
    set second "${path}release_sync"
  } else {
    continue
  }
  if {![info exists flop_by_base($second)]} {
    error "synchronizer stage $base has no second stage $second"
  }
  set follower($flop_by_base($base)) $flop_by_base($second)
}
puts "  [array size follower] synchronizers kept in pairs"

# Make the units that the chains order: a flop, or a synchronizer's two stages
set followers [lmap {first second} [array get follower] {set second}]
set units {}
foreach inst $flops {
  if {$inst in $followers} {
    continue
  }
  set members [list $inst]
  if {[info exists follower($inst)]} {
    lappend members $follower($inst)
  }
  set branch $branch_of([[[$inst findITerm CLK] getNet] getName])
  lappend units [list $members {*}[center $inst] $branch]
}

# Split the flops into four bands of equal count, south to north. A small clock branch goes
# whole into one band, so that only one chain has to cross into it.
set chain_count [llength $scan_inputs]
set flop_total [llength $flops]
set band_target [expr {$flop_total / double($chain_count)}]
array set branch_flops {}
foreach unit $units {
  incr branch_flops([lindex $unit 3]) [llength [lindex $unit 0]]
}
set items {}
foreach branch [array names branch_flops] {
  set members [lsearch -all -inline -index 3 -exact $units $branch]
  if {$branch_flops($branch) <= $band_target / 4} {
    set sum_y 0.0
    foreach unit $members {
      set sum_y [expr {$sum_y + [lindex $unit 2]}]
    }
    lappend items [list group $members [expr {$sum_y / [llength $members]}] $branch_flops($branch)]
  } else {
    foreach unit $members {
      lappend items [list single [list $unit] [lindex $unit 2] [llength [lindex $unit 0]]]
    }
  }
}
for {set band 0} {$band < $chain_count} {incr band} {
  set band_items($band) {}
}
set band 0
set count 0
foreach item [lsort -real -index 2 $items] {
  if {$band < $chain_count - 1 && $count + [lindex $item 3] / 2.0 > ($band + 1) * $band_target} {
    incr band
  }
  lappend band_items($band) $item
  incr count [lindex $item 3]
}

# Even out the bands by moving single flops across their borders
proc item_flops {items} {
  set total 0
  foreach item $items {
    incr total [lindex $item 3]
  }
  return $total
}
set assigned 0
for {set band 0} {$band < $chain_count - 1} {incr band} {
  set next [expr {$band + 1}]
  set wanted [expr {round($next * $band_target) - $assigned}]
  while {[item_flops $band_items($band)] > $wanted} {
    set index [lindex [lsearch -all -index 0 -exact $band_items($band) single] end]
    if {$index eq ""} {
      break
    }
    set band_items($next) [linsert $band_items($next) 0 [lindex $band_items($band) $index]]
    set band_items($band) [lreplace $band_items($band) $index $index]
  }
  while {[item_flops $band_items($band)] < $wanted} {
    set index [lsearch -index 0 -exact $band_items($next) single]
    if {$index < 0} {
      break
    }
    lappend band_items($band) [lindex $band_items($next) $index]
    set band_items($next) [lreplace $band_items($next) $index $index]
  }
  incr assigned [item_flops $band_items($band)]
}
for {set band 0} {$band < $chain_count} {incr band} {
  set band_units($band) {}
  foreach item $band_items($band) {
    lappend band_units($band) {*}[lindex $item 1]
  }
}

# Find the scan inputs and the test muxes of the outputs
foreach port $scan_inputs {
  set net [pad_core_net $port]
  lappend scan_in_nets $net
  lappend scan_in_points [center [[driver $net] getInst]]
}
for {set index 0} {$index < $chain_count} {incr index} {
  set matches {}
  foreach inst [$block getInsts] {
    if {[regexp "(^|\\.)u_scan_out_mux_$index\$" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "found [llength $matches] test muxes named u_scan_out_mux_$index"
  }
  lappend out_muxes [lindex $matches 0]
  lappend out_points [center [lindex $matches 0]]
}

# Give each chain the band that is cheapest to reach from its input and to its mux
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat $item $rest]
    }
  }
  return $result
}
for {set index 0} {$index < $chain_count} {incr index} {
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $band_units($index) {
    set sum_x [expr {$sum_x + [lindex $unit 1]}]
    set sum_y [expr {$sum_y + [lindex $unit 2]}]
  }
  set band_count [llength $band_units($index)]
  set band_center($index) [list [expr {$sum_x / $band_count}] [expr {$sum_y / $band_count}]]
}
set best_cost inf
foreach assignment [permutations [lsort -integer [array names band_units]]] {
  set cost 0.0
  foreach chain [lsort -integer [array names band_units]] band $assignment {
    set cost [expr {$cost + [distance [lindex $scan_in_points $chain] $band_center($band)] \
      + [distance $band_center($band) [lindex $out_points $chain]]}]
  }
  if {$cost < $best_cost} {
    set best_cost $cost
    set band_order $assignment
  }
}

# Order each chain by nearest neighbour from its scan input
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set remaining $band_units([lindex $band_order $chain])
  set point [lindex $scan_in_points $chain]
  set branch ""
  set order($chain) {}
  set wire_length($chain) 0.0
  while {[llength $remaining] > 0} {
    set best_index 0
    set best_cost inf
    set index 0
    foreach unit $remaining {
      lassign $unit members x y unit_branch
      set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$unit_branch ne $branch} {
        set cost [expr {$cost + $branch_penalty}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      incr index
    }
    set unit [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    set wire_length($chain) [expr {$wire_length($chain) + [distance $point [lrange $unit 1 2]]}]
    set point [lrange $unit 1 2]
    set branch [lindex $unit 3]
    lappend order($chain) {*}[lindex $unit 0]
  }
}

# Wire the scan enable to every scan flop
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_en_net
}

# Wire the chains, with a lockup latch wherever the clock branch changes. The latch is open
# while the launching flop's clock is low, so the next branch sees the shifted bit half a
# cycle late, whatever the skew between the branches.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_count 0
set link_count 0
set report [open $build_dir/place/scan_chains.txt w]
puts $report "# Scan chains of $design_name in shift order, with names as in the Verilog netlist"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [lindex $scan_inputs $chain]
  set scan_out [lindex $scan_outputs $chain]
  set mux [lindex $out_muxes $chain]
  set lines [list "scan_in $scan_in"]
  set previous_net [lindex $scan_in_nets $chain]
  set previous_flop ""
  set chain_lockups 0
  foreach inst $order($chain) {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_flop ne ""} {
      set previous_clock [[$previous_flop findITerm CLK] getNet]
      if {$branch_of([$clock_net getName]) ne $branch_of([$previous_clock getName])} {
        incr lockup_count
        incr chain_lockups
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockup_count]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockup_count]
        set high_net [odb::dbNet_create $block scan_lockup_high_$lockup_count]
        set out_net [odb::dbNet_create $block scan_lockup_out_$lockup_count]
        [$tie findITerm L_HI] connect $high_net
        [$latch findITerm RESET_B] connect $high_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm Q] connect $out_net
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[$previous_flop getLocation]
          $cell setPlacementStatus PLACED
        }
        lappend lines "lockup [$latch getName]"
        set previous_net $out_net
      }
    }
    [$inst findITerm SCD] connect $previous_net
    set q_pin [$inst findITerm Q]
    if {[$q_pin getNet] eq "NULL"} {
      $q_pin connect [odb::dbNet_create $block scan_link_[incr link_count]]
    }
    lappend lines "flop [string map {\\ {}} [$inst getName]]"
    set previous_net [$q_pin getNet]
    set previous_flop $inst
  }

  # Replace the tie-low on the test mux with the chain's last flop
  set tail_pin [$mux findITerm A1]
  set tie_net [$tail_pin getNet]
  $tail_pin disconnect
  $tail_pin connect $previous_net
  if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1} {
    set tie_cell [[driver $tie_net] getInst]
    if {[[$tie_cell getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lines "scan_out $scan_out [string map {\\ {}} [$mux getName]]/A1"

  set length [llength $order($chain)]
  puts $report "chain $chain length $length lockups $chain_lockups"
  foreach line $lines {
    puts $report "  $line"
  }
  puts $report "end"
  puts [format "  chain %d: %-9s to %-12s %5d flops, %2d lockup latches, %6.0f um between flops" \
    $chain $scan_in $scan_out $length $chain_lockups $wire_length($chain)]
}
close $report
puts "  wrote $build_dir/place/scan_chains.txt"
