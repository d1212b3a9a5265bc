# Floorplan and scan targets

source [file dirname [info script]]/../flow/scripts/common.tcl

set database [stage_database place]
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  puts "FAIL: $database is missing"
  exit 1
}
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top \
    && $other_bottom < $top}]
}

proc covers {outer inner} {
  lassign $outer left bottom right top
  lassign $inner inner_left inner_bottom inner_right inner_top
  return [expr {$left <= $inner_left && $bottom <= $inner_bottom && $right >= $inner_right \
    && $top >= $inner_top}]
}

proc area {box} {
  lassign $box left bottom right top
  return [expr {double($right - $left) * ($top - $bottom)}]
}

proc bits {port width} {
  set names {}
  for {set index 0} {$index < $width} {incr index} {
    lappend names "$port\[$index\]"
  }
  return $names
}

set core [box_of [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top

# Set the floorplan targets
set pad_order(west) [concat [bits adc_a 12] u_pad_vdd_west clk_adc adc_marker u_pad_vss_west \
  [bits adc_b 12]]
set pad_order(north) [concat [bits adc_c 12] u_pad_vdd_north u_pad_vss_north [bits adc_d 12]]
set pad_order(east) [concat u_pad_iovss_east_0 u_pad_iovdd_east_0 trigger out_valid \
  [bits out_data 8] clk_out u_pad_vss_east u_pad_vdd_east u_pad_iovdd_east_1 u_pad_iovss_east_1]
set pad_order(south) {u_pad_vss_south_0 u_pad_vdd_south_0 rst_n sclk spi_cs_n spi_mosi spi_miso
  u_pad_iovdd_south_0 u_pad_iovss_south_0 test_mode scan_en u_pad_vdd_south_1 u_pad_vss_south_1
  u_pad_iovdd_south_1 u_pad_iovss_south_1}
set macro_orient {u_gain_a R0 u_gain_b MX u_gain_c R0 u_gain_d R0 u_acc_x MX u_acc_y R0 u_acc_s MX
  u_pm MX}
set pin_edge_halo [expr {40 * $dbu}]
set side_halo [expr {20 * $dbu}]
set keepout_clearance [expr {40 * $dbu}]
set utilization_limit 54.0
set scan_chains {adc_a[0] out_data[0] adc_b[0] out_data[1] adc_c[0] out_data[2] adc_d[0] out_data[3]}

# Pads on their sides in order
puts "Checking pads"
proc find_pad {entry} {
  set inst [$::block findInst $entry]
  if {$inst != "NULL"} {
    return $inst
  }
  set port [$::block findBTerm $entry]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    return ""
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set listed 0
foreach side {west north east south} {
  set previous ""
  foreach entry $pad_order($side) {
    set inst [find_pad $entry]
    if {$inst eq ""} {
      fail "no pad for $entry"
      continue
    }
    incr listed
    lassign [box_of [$inst getBBox]] left bottom right top
    set found [expr {$right <= $core_left ? "west" : $left >= $core_right ? "east" \
      : $top <= $core_bottom ? "south" : $bottom >= $core_top ? "north" : "core"}]
    if {$found ne $side} {
      fail "pad for $entry is on the $found side, planned $side"
    }
    set position [expr {$side in {west east} ? $bottom : $left}]
    if {$previous ne "" && $position <= [lindex $previous 1]} {
      fail "pad for $entry comes before [lindex $previous 0] on the $side side"
    }
    set previous [list $entry $position]
  }
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
puts "  $listed of $pad_count pads found in the planned order"
if {$pad_count != $listed} {
  fail "the netlist has $pad_count pads and the plan $listed"
}

# Keep-out at the core's southeast corner, a sixth of the core width on a side
puts "Checking the keep-out"
set side_length [expr {($core_right - $core_left) / 6}]
set keepout [list [expr {$core_right - $side_length}] $core_bottom $core_right \
  [expr {$core_bottom + $side_length}]]
puts [format "  %.2f um square at (%.2f, %.2f)" [um $side_length] [um [lindex $keepout 0]] \
  [um [lindex $keepout 1]]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no hard placement blockage covers the keep-out"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set routing_blocked 0
  set fill_blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers [box_of $box] $keepout]} {
      if {[$obstruction isFillObstruction]} {
        set fill_blocked 1
      } else {
        set routing_blocked 1
      }
    }
  }
  if {!$routing_blocked || !$fill_blocked} {
    fail "the keep-out lacks a routing or fill blockage on [$layer getName]"
  }
}
set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend inside [$inst getName]
  }
}
if {[llength $inside] > 0} {
  fail "[llength $inside] instances in the keep-out, first [lindex $inside 0]"
}
set straps_inside 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[overlaps [box_of $shape] $keepout]} {
        incr straps_inside
      }
    }
  }
}
if {$straps_inside > 0} {
  fail "$straps_inside straps or vias in the keep-out"
}

# Check the macros
puts "Checking macros"
set grid [$tech getManufacturingGrid]
set halo_boxes {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [box_of [$inst getBBox]]
  lassign $box left bottom right top
  set planned ""
  foreach {wrapper wanted} $macro_orient {
    if {[regexp "(^|\[./\])${wrapper}\[./\]" $name]} {
      set planned $wanted
    }
  }
  if {$orient ni {R0 MX} || $orient ne $planned} {
    fail "$name is $orient, planned $planned"
  }
  if {![covers $core $box]} {
    fail "$name reaches outside the core"
  }
  if {$left % $grid != 0 || $bottom % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set pin_edge [expr {$orient eq "MX" ? "top" : "bottom"}]
  set halo [list [expr {$left - $side_halo}] \
    [expr {$bottom - ($pin_edge eq "bottom" ? $pin_edge_halo : $side_halo)}] \
    [expr {$right + $side_halo}] [expr {$top + ($pin_edge eq "top" ? $pin_edge_halo : $side_halo)}]]
  foreach other $halo_boxes {
    if {[overlaps $halo [lindex $other 1]]} {
      fail "the halos of $name and [lindex $other 0] overlap"
    }
  }
  lappend halo_boxes [list $name $halo]
  lassign $keepout keep_left keep_bottom keep_right keep_top
  set gap_x [expr {max($keep_left - $right, $left - $keep_right)}]
  set gap_y [expr {max($keep_bottom - $top, $bottom - $keep_top)}]
  if {max($gap_x, $gap_y) < $keepout_clearance} {
    fail "$name is within 40 um of the keep-out"
  }
  puts [format "  %-26s %-2s at (%.2f, %.2f) in the core" $name $orient [um [expr {$left - $core_left}]] \
    [um [expr {$bottom - $core_bottom}]]]
}
if {$macro_count != 8} {
  fail "found $macro_count SRAM macros, planned 8"
}
set halo_intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  foreach entry $halo_boxes {
    if {[overlaps $box [lindex $entry 1]]} {
      incr halo_intruders
    }
  }
}
if {$halo_intruders > 0} {
  fail "$halo_intruders cells inside macro halos"
}

# Utilization on the area that macros, halos and the keep-out leave free
puts "Checking utilization"
set free_area [expr {[area $core] - [area $keepout]}]
foreach entry $halo_boxes {
  lassign [lindex $entry 1] left bottom right top
  set clipped [list [expr {max($left, $core_left)}] [expr {max($bottom, $core_bottom)}] \
    [expr {min($right, $core_right)}] [expr {min($top, $core_top)}]]
  set free_area [expr {$free_area - [area $clipped]}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cell_count
  }
}
set utilization [expr {100 * $cell_area / $free_area}]
puts [format "  %d cells, %.0f um2 on %.0f um2 free: %.1f%% (limit %.0f%%)" $cell_count \
  [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  fail "utilization is [format %.1f $utilization]%"
}

# Signal routing layers
puts "Checking routing layers"
set bottom_level [[$tech findLayer Metal1] getRoutingLevel]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set flow_bottom [[$tech findLayer $signal_layer_bottom] getRoutingLevel]
set flow_top [[$tech findLayer $signal_layer_top] getRoutingLevel]
if {$flow_bottom < $bottom_level || $flow_top > $top_level} {
  fail "the flow routes signals on $signal_layer_bottom to $signal_layer_top"
}
if {[$block getMinRoutingLayer] < $bottom_level || [$block getMaxRoutingLayer] > $top_level \
  || [$block getMaxRoutingLayer] == 0} {
  fail "the database routes signals on levels [$block getMinRoutingLayer] to\
    [$block getMaxRoutingLayer]"
}
set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high_signals
        }
      }
    }
  }
}
puts "  flow $signal_layer_bottom to $signal_layer_top, database levels\
  [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
if {$high_signals > 0} {
  fail "$high_signals signal ports above Metal5"
}

# Trace each scan chain from its input to its output
puts "Checking scan chains"
proc pass_through {inst} {
  return [regexp {_(buf|inv|dlygate|dlyb|dllr|dllrq|antennanp)} [[$inst getMaster] getName]]
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Follow a net through buffers to the scan inputs that it feeds
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[pass_through $inst]} {
        lappend pending {*}[outputs_of $inst]
      }
    }
  }
  return $loads
}

# Find whether a net reaches a pad within a few cells
proc reaches_pad {net pad depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $pad} {
      return 1
    }
    if {$depth > 0 && ![[$inst getMaster] isPad] && [[$inst getMaster] isCore]} {
      foreach next [outputs_of $inst] {
        if {[reaches_pad $next $pad [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained {}
foreach {entry exit} $scan_chains {
  set in_pad [find_pad $entry]
  set out_pad [find_pad $exit]
  if {$in_pad eq "" || $out_pad eq ""} {
    fail "no pad for the chain $entry to $exit"
    continue
  }
  set net ""
  foreach iterm [$in_pad getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" \
      && [llength [[$iterm getNet] getBTerms]] == 0} {
      set net [$iterm getNet]
    }
  }
  set length 0
  set last ""
  while {$net ne ""} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      fail "chain from $entry forks after $length flops"
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $chained $flop]} {
      fail "chain from $entry reuses [$flop getName]"
      break
    }
    dict set chained $flop 1
    incr length
    set last $flop
    set net ""
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        set net [$iterm getNet]
        if {[llength [scan_loads $net]] > 0} {
          break
        }
      }
    }
  }
  if {$length == 0} {
    fail "no scan chain starts at $entry"
    continue
  }
  set ends 0
  foreach net [outputs_of $last] {
    if {[reaches_pad $net $out_pad 4]} {
      set ends 1
    }
  }
  if {!$ends} {
    fail "the chain from $entry ends at [$last getName], which does not reach $exit"
  }
  puts "  $entry to $exit: $length flops"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
