# Chervil-BPM power grid

source [file dirname [info script]]/common.tcl

# Power analysis below takes each cell's power as given, so no Liberty is read
load_stage scan {}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring in the band that the floorplan leaves. VDD goes outside, because a VDD pad offers a
# TopMetal2 pin that joins the outer line directly, while a VSS pad offers only TopMetal1, which
# passes under it.
set ring_width 10
set ring_spacing 5
set ring_offset 5
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -starts_with GROUND

# Core straps and rails. A VDD and a VSS strap every 100 um on each top layer, 5 um wide, hold the
# drop under 1% at 1.25 times the peak load; the estimate at the end checks drop and current.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5 -pitch 100 -offset 25 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5 -pitch 100 -offset 25 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 pairs over each SRAM, one of them in the pin-edge band of VDD! stubs
set macro_strap_width 2
set macro_strap_pitch 50
set band_inset 10
foreach master_name $sram_masters {
  set master [[ord::get_db] findMaster $master_name]
  set height [ord::dbu_to_microns [$master getHeight]]

  # R0 has its pin edge at the bottom and MX at the top
  set mirrored [expr {$height - $band_inset - 2 * $macro_strap_width}]
  set offsets [list R0 $band_inset MX [expr {fmod($mirrored, $macro_strap_pitch)}]]
  foreach {orient offset} $offsets {
    set grid ${master_name}_$orient
    define_pdn_grid -macro -name $grid -cells $master_name -orient $orient -grid_over_boundary \
      -voltage_domains CORE
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -spacing $macro_strap_width \
      -pitch $macro_strap_pitch -offset $offset -starts_with POWER
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}

pdngen

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc grow {box amount} {
  lassign $box left bottom right top
  return [list [expr {$left - $amount}] [expr {$bottom - $amount}] [expr {$right + $amount}] \
    [expr {$top + $amount}]]
}

proc overlaps {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top \
    && $other_bottom < $top}]
}

proc intersection {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [list [expr {max($left, $other_left)}] [expr {max($bottom, $other_bottom)}] \
    [expr {min($right, $other_right)}] [expr {min($top, $other_top)}]]
}

# Fill an overlap of TopMetal1 and TopMetal2 with a TopVia2 array
proc add_top_via {wire box} {
  set cut [ord::microns_to_dbu 0.9]
  set pitch [ord::microns_to_dbu 1.96]
  set enclosure [ord::microns_to_dbu 0.5]
  lassign $box left bottom right top
  set columns [expr {($right - $left - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($top - $bottom - 2 * $enclosure - $cut) / $pitch + 1}]
  set name top_via_${columns}x${rows}
  set via [$::block findVia $name]
  if {$via == "NULL"} {
    set via [odb::dbVia_create $::block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer [$::tech findLayer TopVia2]
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  set grid [ord::microns_to_dbu 0.005]
  set x [expr {($left + $right) / 2 / $grid * $grid}]
  set y [expr {($bottom + $top) / 2 / $grid * $grid}]
  odb::dbSBox_create $wire $via $x $y STRIPE
  incr ::via_count [expr {$columns * $rows}]
}

# The ring reaches the core supply pads by straps of our own, because pdngen joins every pad on
# the supply bus and finds no way past the outer ring line on the north and south sides.
set core [box_of [$block getCoreArea]]
set clearance [ord::microns_to_dbu 5]
set pad_margin [ord::microns_to_dbu 7.5]
set strap_count 0
set via_count 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set pad [box_of [$inst getBBox]]
  lassign $pad pad_left pad_bottom pad_right pad_top
  lassign $core core_left core_bottom core_right core_top

  # Find the side, the core-facing edge and the bond edge
  if {$pad_right <= $core_left} {
    set side west
    set bond_edge $pad_left
  } elseif {$pad_left >= $core_right} {
    set side east
    set bond_edge $pad_right
  } elseif {$pad_top <= $core_bottom} {
    set side south
    set bond_edge $pad_bottom
  } else {
    set side north
    set bond_edge $pad_top
  }
  set vertical_side [expr {$side in {west east}}]

  # A core supply pad has its own net's pin at the bond edge
  set supply ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    set core_shapes {}
    set bonded 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set shape [box_of $rect]
      set at_bond [expr {$vertical_side ? \
        ($bond_edge == [lindex $shape 0] || $bond_edge == [lindex $shape 2]) : \
        ($bond_edge == [lindex $shape 1] || $bond_edge == [lindex $shape 3])}]
      if {$at_bond} {
        set bonded 1
      } elseif {[$layer getName] in {TopMetal1 TopMetal2}} {
        lappend core_shapes [list [$layer getName] $shape]
      }
    }
    if {$bonded} {
      set supply $net
      break
    }
  }
  if {$supply eq ""} {
    continue
  }

  # Take the TopMetal2 pin, else the TopMetal1 band nearest the core
  set pin ""
  foreach candidate [lsort -index 0 -decreasing $core_shapes] {
    lassign $candidate layer shape
    set distance [switch $side {
      west {expr {$core_left - [lindex $shape 2]}}
      east {expr {[lindex $shape 0] - $core_right}}
      south {expr {$core_bottom - [lindex $shape 3]}}
      north {expr {[lindex $shape 1] - $core_top}}
    }]
    if {$pin eq "" || $layer eq "TopMetal2" && [lindex $pin 0] ne "TopMetal2" \
      || $layer eq [lindex $pin 0] && $distance < $pin_distance} {
      set pin $candidate
      set pin_distance $distance
    }
  }
  lassign $pin pin_layer pin_box

  # Find both ring lines on this side
  set lines {}
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} {
          continue
        }
        set line [box_of $shape]
        set outside [switch $side {
          west {expr {[lindex $line 2] <= $core_left && [$shape getDY] > [$shape getDX]}}
          east {expr {[lindex $line 0] >= $core_right && [$shape getDY] > [$shape getDX]}}
          south {expr {[lindex $line 3] <= $core_bottom && [$shape getDX] > [$shape getDY]}}
          north {expr {[lindex $line 1] >= $core_top && [$shape getDX] > [$shape getDY]}}
        }]
        if {$outside} {
          dict set lines $net_name [list [[$shape getTechLayer] getName] $line]
        }
      }
    }
  }
  lassign [dict get $lines [$supply getName]] ring_layer line
  set other [lindex [dict get $lines [expr {[$supply getName] eq "VDD" ? "VSS" : "VDD"}]] 1]
  set outer [switch $side {
    west {expr {[lindex $line 0] < [lindex $other 0]}}
    east {expr {[lindex $line 0] > [lindex $other 0]}}
    south {expr {[lindex $line 1] < [lindex $other 1]}}
    north {expr {[lindex $line 1] > [lindex $other 1]}}
  }]

  # Stay on the pin's layer to the outer line, and pass the outer line on the other layer
  set strap_layer $pin_layer
  if {!$outer} {
    set strap_layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  }
  if {$strap_layer ne $pin_layer && $pin_layer eq "TopMetal2"} {
    error "[$inst getName] cannot reach the inner ring line from its TopMetal2 pin"
  }
  set strap [switch $side {
    west {list [lindex $pin_box 0] [expr {$pad_bottom + $pad_margin}] [lindex $line 2] \
      [expr {$pad_top - $pad_margin}]}
    east {list [lindex $line 0] [expr {$pad_bottom + $pad_margin}] [lindex $pin_box 2] \
      [expr {$pad_top - $pad_margin}]}
    south {list [expr {$pad_left + $pad_margin}] [lindex $pin_box 1] \
      [expr {$pad_right - $pad_margin}] [lindex $line 3]}
    north {list [expr {$pad_left + $pad_margin}] [lindex $line 1] \
      [expr {$pad_right - $pad_margin}] [lindex $pin_box 3]}
  }]

  # Cut back the grid's straps and vias on the strap's layer around it
  set keep_clear [grow $strap $clearance]
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {![overlaps [box_of $shape] $keep_clear]} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via == "NULL"} {
            set via [$shape getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$strap_layer in $layers} {
            odb::dbSBox_destroy $shape
          }
          continue
        }
        if {[$shape getWireShapeType] ne "STRIPE" || [[$shape getTechLayer] getName] ne $strap_layer} {
          continue
        }
        lassign [box_of $shape] left bottom right top
        switch $side {
          west {set left [expr {[lindex $keep_clear 2]}]}
          east {set right [expr {[lindex $keep_clear 0]}]}
          south {set bottom [expr {[lindex $keep_clear 3]}]}
          north {set top [expr {[lindex $keep_clear 1]}]}
        }
        set layer [$shape getTechLayer]
        odb::dbSBox_destroy $shape
        if {$left < $right && $bottom < $top} {
          odb::dbSBox_create $wire $layer $left $bottom $right $top STRIPE
        }
      }
    }
  }

  # Draw the strap and its vias
  set wire [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $wire [$tech findLayer $strap_layer] {*}$strap STRIPE
  if {$strap_layer ne $pin_layer} {
    add_top_via $wire [intersection $strap $pin_box]
  }
  if {$strap_layer ne $ring_layer} {
    add_top_via $wire [intersection $strap $line]
  }
  incr strap_count
  puts [format "Pad %-18s %-5s %s on %s to the %s %s line" [$inst getName] $side [$supply getName] \
    $strap_layer [expr {$outer ? "outer" : "inner"}] $ring_layer]
}
puts "Pad connections: $strap_count straps, $via_count TopVia2 cuts"

# Check every supply net's connectivity, the pad ring's too
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

# Count the macro supply pin shapes that a via reaches
set macro_vias {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] != "NULL" \
        && [[[$shape getBlockVia] getBottomLayer] getName] eq "Metal4"} {
        lappend macro_vias [list $net_name [box_of $shape]]
      }
    }
  }
}
set pin_total 0
set pin_missed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set outline [box_of [$inst getBBox]]
  set nearby {}
  foreach via $macro_vias {
    if {[overlaps [lindex $via 1] $outline]} {
      lappend nearby $via
    }
  }
  set missed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set pin [box_of [lindex $geometry 1]]
      incr pin_total
      set reached 0
      foreach via $nearby {
        if {[lindex $via 0] eq [$net getName] && [overlaps [lindex $via 1] $pin]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        incr missed
        puts "Unreached supply pin shape [$inst getName]/[[$iterm getMTerm] getName] at\
          ([join [lmap value $pin {ord::dbu_to_microns $value}] {, }])"
      }
    }
  }
  incr pin_missed $missed
}
puts "Macro supply pins: [expr {$pin_total - $pin_missed}] of $pin_total shapes reached"
if {$pin_missed > 0} {
  error "$pin_missed macro supply pin shapes have no via"
}

# Keep the keep-out free of supply metal
set keepout {}
foreach blockage [$block getBlockages] {
  set box [box_of [$blockage getBBox]]
  set core_box [box_of [$block getCoreArea]]
  if {[lindex $box 2] == [lindex $core_box 2] && [lindex $box 1] == [lindex $core_box 1]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no keep-out blockage at the core's southeast corner"
}
set intruders 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[overlaps [box_of $shape] $keepout]} {
        incr intruders
      }
    }
  }
}
puts "Keep-out: $intruders supply shapes inside"
if {$intruders > 0} {
  error "supply metal enters the keep-out"
}

# Hold TopMetal2 lines wider than 5 um to 5 um of space over a parallel run of 50 um (TM2.bR)
set wide [ord::microns_to_dbu 5]
set run_limit [ord::microns_to_dbu 50]
set lines {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [box_of $shape]
      }
    }
  }
}
set close_pairs 0
for {set first 0} {$first < [llength $lines]} {incr first} {
  lassign [lindex $lines $first] left bottom right top
  for {set second [expr {$first + 1}]} {$second < [llength $lines]} {incr second} {
    lassign [lindex $lines $second] other_left other_bottom other_right other_top
    set width [expr {max(min($right - $left, $top - $bottom), \
      min($other_right - $other_left, $other_top - $other_bottom))}]
    set gap_x [expr {max($other_left - $right, $left - $other_right)}]
    set gap_y [expr {max($other_bottom - $top, $bottom - $other_top)}]
    set run_x [expr {min($right, $other_right) - max($left, $other_left)}]
    set run_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
    if {$width <= $wide} {
      continue
    }
    if {($gap_y > 0 && $gap_y < $wide && $run_x > $run_limit) \
      || ($gap_x > 0 && $gap_x < $wide && $run_y > $run_limit)} {
      incr close_pairs
      puts "TopMetal2 lines closer than 5 um: [lindex $lines $first] and [lindex $lines $second]"
    }
  }
}
puts "TopMetal2 spacing: [llength $lines] lines, $close_pairs pairs too close"
if {$close_pairs > 0} {
  error "TopMetal2 lines break the wide-line spacing"
}

save_stage pdn

# Estimate static drop and current density at 1.25 times a sizing load of 95 mW, spread
# evenly over the rows. Each two-port macro reads and writes every cycle (36 + 42 pJ), the
# single-port macro reads or writes (122 or 155 pJ), and the logic and clock draw the rest.
# The drop limit is 2% of 1.2 V a rail, the current limit 70% of the LEF's.
set clock_rate 88.05e6
set load_scale 1.25
set two_port_power [expr {$load_scale * (36e-12 + 42e-12) * $clock_rate}]
set one_port_power [expr {$load_scale * (122e-12 + 155e-12) / 2 * $clock_rate}]
set macro_power 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $two_port_power
    set macro_power [expr {$macro_power + $two_port_power}]
  } elseif {[$master getName] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $one_port_power
    set macro_power [expr {$macro_power + $one_port_power}]
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
# Spread the logic's power evenly over the rows on 10,000 cells at most, since none is placed yet
set stride [expr {([llength $cells] + 9999) / 10000}]
set loads {}
for {set index 0} {$index < [llength $cells]} {incr index $stride} {
  lappend loads [lindex $cells $index]
}
set logic_power [expr {$load_scale * 95e-3 - $macro_power}]
set load_power [expr {$logic_power / [llength $loads]}]
puts [format "Load: %.1f mW in macros, %.1f mW on %d of %d cells" [expr {$macro_power * 1e3}] \
  [expr {$logic_power * 1e3}] [llength $loads] [llength $cells]]

set site_total 0
foreach row [$block getRows] {
  incr site_total [$row getSiteCount]
}
set step [expr {double($site_total) / [llength $loads]}]
set rows [$block getRows]
set row_index 0
set row_first 0
set position 0.0
foreach inst $loads {
  set site_index [expr {int($position)}]
  while {$site_index >= $row_first + [[lindex $rows $row_index] getSiteCount]} {
    incr row_first [[lindex $rows $row_index] getSiteCount]
    incr row_index
  }
  set row [lindex $rows $row_index]
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + ($site_index - $row_first) * [$row getSpacing]}] $row_y
  $inst setPlacementStatus PLACED
  set_pdnsim_inst_power -inst [$inst getName] -power $load_power
  set position [expr {$position + $step}]
}

# Read the current limits from the technology LEF, in mA per um or per cut
set handle [open $platform_dir/lef/sg13g2_tech.lef]
foreach line [split [read $handle] \n] {
  regexp {^LAYER (\S+)} $line -> layer_name
  if {[regexp {DCCURRENTDENSITY AVERAGE ([\d.]+)} $line -> density]} {
    set current_limit($layer_name) [expr {0.7 * $density * 1e-3}]
  }
}
close $handle

# Index a net's metal and vias by 20 um bins, with each via's cut count
proc index_net {net_name} {
  set bin [ord::microns_to_dbu 20]
  set shapes {}
  foreach wire [[$::block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      set box [box_of $shape]
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        set cuts 1
        if {$via != "NULL"} {
          set params [$via getViaParams]
          set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set via [$shape getTechVia]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
        lappend shapes [list via:[lindex $layers 0] $box $cuts $shape]
        foreach layer_name $layers {
          lappend shapes [list $layer_name $box 0 $shape]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] $box 0 $shape]
      }
    }
  }
  foreach iterm [[$::block findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] isCore] || ![[$iterm getInst] isPlaced]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [box_of $rect] 0 ""]
    }
  }
  set index {}
  foreach entry $shapes {
    lassign [lindex $entry 1] left bottom right top
    for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
      for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
        dict lappend index "[lindex $entry 0] $x $y" $entry
      }
    }
  }
  return $index
}

proc shapes_at {index layer_name x y} {
  set bin [ord::microns_to_dbu 20]
  set key "$layer_name [expr {$x / $bin}] [expr {$y / $bin}]"
  if {![dict exists $index $key]} {
    return {}
  }
  set found {}
  foreach entry [dict get $index $key] {
    lassign [lindex $entry 1] left bottom right top
    if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
      lappend found $entry
    }
  }
  return $found
}

set report_dir $build_dir/pdn
set dbu [$block getDbUnitsPerMicron]
set worst_ratio 0
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? 1.2 : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -voltage_file $report_dir/ir_$net_name.csv -enable_em \
    -em_outfile $report_dir/em_$net_name.csv

  # Take the worst drop at a cell or macro
  set handle [open $report_dir/ir_$net_name.csv]
  gets $handle
  set drop 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {max($drop, abs([lindex $fields end] - $voltage))}]
  }
  close $handle
  set drop_share [expr {100 * $drop / 1.2}]
  puts [format "IR %s: worst drop %.2f mV, %.2f%% of 1.2 V (limit 2%%)" $net_name \
    [expr {$drop * 1e3}] $drop_share]
  if {$drop_share > 2.0} {
    error "$net_name drops more than 2%"
  }

  # Hold each segment, via and pad connection to 70% of its DC limit. A segment that stays under
  # a quarter of it at the layer's minimum width or through one cut needs no closer look.
  set index [index_net $net_name]
  set via_load {}
  set worst {}
  set handle [open $report_dir/em_$net_name.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    if {$layer0 eq $layer1} {
      set key $layer0
      set width [[$tech findLayer $layer0] getWidth]
      if {$current > 0.25 * $current_limit($key) * $width / double($dbu)} {
        # PSM joins a cell's pin shapes by ideal links, which carry rail current inside the
        # cell, so a segment off the grid counts against the rail within 1 um of it
        set middle_x [expr {($x0 + $x1) / 2}]
        set middle_y [expr {($y0 + $y1) / 2}]
        set points [list $middle_x $middle_y $x0 $y0 $x1 $y1]
        foreach offset {0.5 1.0} {
          set near [ord::microns_to_dbu $offset]
          lappend points $middle_x [expr {$middle_y - $near}] $middle_x [expr {$middle_y + $near}] \
            [expr {$middle_x - $near}] $middle_y [expr {$middle_x + $near}] $middle_y
        }
        foreach {x y} $points {
          foreach entry [shapes_at $index $layer0 $x $y] {
            lassign [lindex $entry 1] left bottom right top
            set width [expr {max($width, min($top - $bottom, $right - $left))}]
          }
        }
      }
      set ratio [expr {$current / ($current_limit($key) * $width / double($dbu))}]
    } else {
      set key [[[$tech findLayer $layer1] getLowerLayer] getName]
      set ratio [expr {$current / $current_limit($key)}]
      if {$ratio > 0.25} {
        set found [shapes_at $index via:$layer0 $x0 $y0]
        if {[llength $found] == 0} {
          set found [shapes_at $index via:$layer0 $x1 $y1]
        }
        if {[llength $found] > 0} {
          lassign [lindex $found 0] name box cuts shape
          dict set via_load $shape [list $key $cuts [expr {[dict exists $via_load $shape] \
            ? [lindex [dict get $via_load $shape] 2] + $current : $current}]]
          continue
        }
      }
    }
    if {![dict exists $worst $key] || $ratio > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $ratio $current [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
  }
  close $handle
  dict for {shape load} $via_load {
    lassign $load key cuts current
    set ratio [expr {$current / $cuts / $current_limit($key)}]
    if {![dict exists $worst $key] || $ratio > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $ratio $current [expr {[$shape xMin] / double($dbu)}] \
        [expr {[$shape yMin] / double($dbu)}]]
    }
  }
  foreach layer_name [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer_name] ratio current x y
    puts [format "EM %s %-9s at most %5.1f%% of the 70%% limit, %.3f mA at (%.1f, %.1f)" $net_name \
      $layer_name [expr {100 * $ratio}] [expr {$current * 1e3}] $x $y]
    set worst_ratio [expr {max($worst_ratio, $ratio)}]
  }
}
if {$worst_ratio > 1.0} {
  error "a supply segment or via carries more than 70% of its DC limit"
}
puts "Power grid estimate passed"
