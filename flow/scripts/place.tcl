# Chervil-BPM placement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/supply_pins.tcl

# Time the functional mode at the slow corner, where setup is signed off
set sdc_files [list constraints/${design_name}_func.sdc]
load_stage pdn slow
read_constraints
set_corner_rc slow
set block [ord::get_db_block]
file mkdir $build_dir/place

# Keep the resizer off the pads and the platform's excluded cells
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Remove the buffers that synthesis inserted, since the resizer buffers the placed nets
# itself. Only cells under synthesis names go, so that a buffer written in the RTL stays.
set synthesis_buffers {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_* || ref_name =~ sg13g2_dlygate*" *] {
  if {[regexp {^_\d+_$} [get_full_name $cell]]} {
    lappend synthesis_buffers $cell
  }
}
puts "Removing [llength $synthesis_buffers] synthesis buffers"
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}

# Place timing-driven at a density of 0.55. The die is pad-limited, so a spread over all
# the free area would stretch every net, while 0.55 keeps the logic beside its macros with
# room for the scan links, the repair and hold buffers and the clock tree.
set place_density 0.55
if {[info exists ::env(PLACE_DENSITY)]} {
  set place_density $::env(PLACE_DENSITY)
}
# Block the pockets that face no macro pins during global placement only. Logic placed
# there reaches its macro across another one. The blockages are soft and removed before
# legalization, which may still use the space.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pocket_blockages {}
foreach macro $macro_boxes {
  lassign $macro name orient x_min y_min x_max y_max
  if {$orient eq "R0"} {
    set direction up
    set edge $y_max
    set limit [$core yMax]
  } else {
    set direction down
    set edge $y_min
    set limit [$core yMin]
  }

  # Find the nearest macro edge across the pinless edge, within the macro's columns
  set facing_pins 0
  foreach other $macro_boxes {
    lassign $other other_name other_orient other_x_min other_y_min other_x_max other_y_max
    if {$other_name eq $name || $other_x_max <= $x_min || $other_x_min >= $x_max} {
      continue
    }
    if {$direction eq "up" && $other_y_min >= $edge && $other_y_min < $limit} {
      set limit $other_y_min
      set facing_pins [expr {$other_orient eq "R0"}]
    } elseif {$direction eq "down" && $other_y_max <= $edge && $other_y_max > $limit} {
      set limit $other_y_max
      set facing_pins [expr {$other_orient eq "MX"}]
    }
  }
  if {$facing_pins || abs($limit - $edge) < [ord::microns_to_dbu 5]} {
    continue
  }
  set y_low [expr {min($edge, $limit)}]
  set y_high [expr {max($edge, $limit)}]
  set blockage [odb::dbBlockage_create $block $x_min $y_low $x_max $y_high]
  $blockage setSoft
  lappend pocket_blockages $blockage
  puts [format "Pocket beside %s: (%.1f, %.1f) to (%.1f, %.1f) um, soft" $name \
    [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_low] \
    [ord::dbu_to_microns $x_max] [ord::dbu_to_microns $y_high]]
}

puts "Global placement at a density of $place_density"
global_placement -timing_driven -density $place_density
foreach blockage $pocket_blockages {
  odb::dbBlockage_destroy $blockage
}

# Stitch the chains by location
source [file dirname [info script]]/scan_stitch.tcl

# Give each constant input a tie cell of its own beside it
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]

# Buffer each SRAM input at its pin edge where the driver stands far off. Flat synthesis
# merges the equal port registers of the gain lanes and MBIST collars, so one register
# drives pins on several macros.
set pin_buffer_distance 100
set pin_buffer_count 0
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach macro_inst [$block getInsts] {
  if {[[$macro_inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_box [$macro_inst getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach term [$macro_inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || [string match *CLK* [[$term getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$term getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]]
    if {$distance < $pin_buffer_distance} {
      continue
    }

    # Put the buffer just outside the pin edge's halo
    if {$pin_y < $macro_middle} {
      set buffer_y [expr {[ord::dbu_to_microns [$macro_box yMin]] - 45}]
    } else {
      set buffer_y [expr {[ord::dbu_to_microns [$macro_box yMax]] + 45}]
    }
    set name pin_buffer_$pin_buffer_count
    set buffer [odb::dbInst_create $block $pin_buffer_master $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $term disconnect
    $term connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    $buffer setLocation $pin_x [ord::microns_to_dbu $buffer_y]
    $buffer setPlacementStatus PLACED
    incr pin_buffer_count
  }
}
puts "Inserted $pin_buffer_count buffers at SRAM pin edges"

# Add spare cells for metal-only changes, one cluster per tile of the free core. They come
# after the chains are stitched, so that no chain takes a spare flop, and their flops join the
# core clock here, so that the tree builder balances them with the other registers.
set spare_pitch 250.0
set spare_kinds {
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  aoi sg13g2_a21oi_1 1
  mux sg13g2_mux2_1 1
  xor sg13g2_xor2_1 1
  buf sg13g2_buf_4 1
  flop sg13g2_dfrbp_1 2
}
set spare_clock_net [$block findNet clk_adc_core]
if {$spare_clock_net eq "NULL"} {
  error "the core clock net clk_adc_core is missing"
}
set spare_low_master [[ord::get_db] findMaster sg13g2_tielo]
set spare_high_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_fanout 8
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc spare_box_free {block macro_boxes x_min y_min x_max y_max} {
  set boxes $macro_boxes
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list blockage R0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box name orient box_x_min box_y_min box_x_max box_y_max
    if {$box_x_min < $x_max && $box_x_max > $x_min && $box_y_min < $y_max && $box_y_max > $y_min} {
      return 0
    }
  }
  return 1
}

set register_places {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] register_x register_y
    lappend register_places [list [ord::dbu_to_microns $register_x] [ord::dbu_to_microns $register_y]]
  }
}

set core_x_min [ord::dbu_to_microns [$core xMin]]
set core_y_min [ord::dbu_to_microns [$core yMin]]
set column_count [expr {int([ord::dbu_to_microns [$core dx]] / $spare_pitch)}]
set row_count [expr {int([ord::dbu_to_microns [$core dy]] / $spare_pitch)}]
set cluster_count 0
set spare_count 0
set all_spare_gates {}
for {set row 0} {$row < $row_count} {incr row} {
  for {set column 0} {$column < $column_count} {incr column} {
    set x [expr {$core_x_min + ($column + 0.5) * $spare_pitch}]
    set y [expr {$core_y_min + ($row + 0.5) * $spare_pitch}]

    # Skip tiles whose middle lies on a macro, halo or keep-out
    if {![spare_box_free $block $macro_boxes [ord::microns_to_dbu [expr {$x - 40}]] [ord::microns_to_dbu [expr {$y - 20}]] \
        [ord::microns_to_dbu [expr {$x + 40}]] [ord::microns_to_dbu [expr {$y + 20}]]]} {
      continue
    }

    # Move the cluster to the register nearest the tile's middle, so that its flops share
    # that register's leaf of the clock tree. A spare flop alone in an empty corner got a
    # branch of its own, up to 1.2 ns later than the other registers. Tiles with fewer than
    # eight registers get no cluster.
    set tile_registers {}
    set nearest ""
    foreach register $register_places {
      lassign $register register_x register_y
      if {abs($register_x - $x) <= $spare_pitch / 2 && abs($register_y - $y) <= $spare_pitch / 2} {
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $register_x $register_y]
        }
        lappend tile_registers $register
      }
    }
    if {[llength $tile_registers] < 8} {
      puts [format "No spare cluster in the tile at (%.0f, %.0f) um, which holds %d registers" $x $y \
        [llength $tile_registers]]
      continue
    }
    lassign $nearest distance x y
    set prefix [format "spare_%02d_%02d" $column $row]

    # Create the cluster's cells in three short rows around the register
    set inputs {}
    set resets {}
    set spare_gates {}
    set cursor_x [expr {$x - 15}]
    set cursor_y [expr {$y - $row_height}]
    foreach {kind master_name count} $spare_kinds {
      if {$kind eq "aoi" && ($row + $column) % 2 == 1} {
        set kind oai
        set master_name sg13g2_o21ai_1
      }
      set master [[ord::get_db] findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setLocation [ord::microns_to_dbu $cursor_x] [ord::microns_to_dbu $cursor_y]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + [ord::dbu_to_microns [$master getWidth]]}]
        if {$cursor_x > $x + 15} {
          set cursor_x [expr {$x - 15}]
          set cursor_y [expr {$cursor_y + $row_height}]
        }
        foreach term [$inst getITerms] {
          set name [[$term getMTerm] getName]
          if {![$term isInputSignal]} {
            continue
          }
          if {$name eq "CLK"} {
            $term connect $spare_clock_net
          } elseif {$name eq "RESET_B"} {
            lappend resets $term
          } else {
            lappend inputs $term
          }
        }
        if {$kind ne "flop"} {
          lappend spare_gates $inst
        }
        incr spare_count
      }
    }

    # Tie the data inputs low and the resets high, at most eight pins a tie cell
    foreach {kind master pins} [list tielo $spare_low_master $inputs tiehi $spare_high_master $resets] {
      set pin [expr {$kind eq "tielo" ? "L_LO" : "L_HI"}]
      for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
        set index [expr {$first / $tie_fanout}]
        set tie [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        set net [odb::dbNet_create $block ${prefix}_${kind}_${index}_net]
        [$tie findITerm $pin] connect $net
        foreach term [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
          $term connect $net
        }
        $tie setLocation [ord::microns_to_dbu $cursor_x] [ord::microns_to_dbu $cursor_y]
        $tie setPlacementStatus PLACED
        lappend spare_gates $tie
        $net setDoNotTouch 1
        set cursor_x [expr {$cursor_x + [ord::dbu_to_microns [$master getWidth]]}]
        incr spare_count
      }
    }

    lappend all_spare_gates {*}$spare_gates
    incr cluster_count
  }
}
puts "Added $spare_count spare cells in $cluster_count clusters"

# Join the spares to the supply nets, then keep every repair off the spare gates, but not off
# the flops, which the tree builder would then leave out. global_connect passes over a
# dont_touch instance, so the supplies come first.
global_connect
foreach inst $all_spare_gates {
  $inst setDoNotTouch 1
}

# Repair slew, capacitance and fanout, with 20% of margin for the routed wires. The resizer
# leaves a constant net alone, so lift the case analysis on scan_en meanwhile, which lets its
# net to every scan flop get its buffers.
estimate_parasitics -placement
puts "Repairing the design"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Legalize, then join the new cells to the supply nets
puts "Detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins place
estimate_parasitics -placement

# Report utilization of the area that macros, halos and the keep-out leave free
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked_area [expr {$blocked_area \
    + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isCore]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area \
      + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set free_area [expr {$core_area - $blocked_area}]
set report [open $build_dir/place/utilization.rpt w]
foreach line [list \
  [format "core area                        %10.0f um2" $core_area] \
  [format "macros, halos and keep-out       %10.0f um2" $blocked_area] \
  [format "free area                        %10.0f um2" $free_area] \
  [format "standard cells                   %10.0f um2" $cell_area] \
  [format "utilization of the free area     %10.1f %%" [expr {100.0 * $cell_area / $free_area}]]] {
  puts $line
  puts $report $line
}
close $report

# Report setup at the slow corner with ideal clocks
set timing_report $build_dir/place/timing.rpt
file delete $timing_report
tee -file $timing_report -append {report_wns}
tee -file $timing_report -append {report_tns}
tee -file $timing_report -append {report_timing_histogram -num_bins 20 -setup}

# List the worst 20 endpoints, then print the worst paths of each group in full
set worst_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set handle [open $timing_report a]
puts $handle "\nWorst 20 paths"
foreach path [lrange $worst_paths 0 19] {
  puts $handle [format "%8.3f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $handle ""
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $timing_report
puts "Wrote $timing_report"

save_stage place

# Draw the placed die with the cell density on a 20 um grid, rendered off screen, since the
# cells themselves would make a picture of several megabytes
set picture $build_dir/place/place.png
set ::env(QT_QPA_PLATFORM) offscreen
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
save_image -resolution 4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $picture
puts "Wrote $picture"
