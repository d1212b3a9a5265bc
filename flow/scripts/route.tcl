# Chervil-BPM routing

source [file dirname [info script]]/common.tcl

# Time the functional mode at every sign-off corner, so that the resizer sees each corner's
# slew limits on the SRAM pins (typical and fast are tighter than slow)
set sdc_files [list constraints/${design_name}_func.sdc]
load_stage cts {slow fast typ}
read_constraints
set_corner_rc slow
set_corner_rc fast
set_corner_rc typ
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir
set stage_start [clock seconds]

proc elapsed {start} {
  set seconds [expr {[clock seconds] - $start}]
  return [format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# Collect the figures for the stage report
set summary {}
proc note {label value} {
  lappend ::summary [format "%-40s %s" $label $value]
  puts "route: $label $value"
}

# Keep signals and clocks on Metal2 to Metal5, so that Metal1 carries only pins and rails
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
  -clock $signal_layer_bottom-$signal_layer_top

# Reserve capacity on the lower layers. Metal2 takes the escapes from every Metal1 pin, and a
# crowded Metal2 slows the detailed router more than any other layer. Metal4 and Metal5 keep
# only a small reserve, because Metal5 is the one signal layer over the SRAMs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally and stop on any overflow, with the congestion map left for the viewer
set congestion_report $report_dir/congestion.rpt
file delete $congestion_report
set start [clock seconds]
puts "route: global route"
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $congestion_report \
    -verbose} message]} {
  write_db $report_dir/global_route_failed.odb
  error "global route left overflow ($message); see $congestion_report and global_route_failed.odb"
}
note "global route (min:s)" [elapsed $start]
note "global route overflow" 0

# Repair on the global-route parasitics, because a net that the detailed router has laid
# can no longer be buffered. Only the nets that the resizer changes are routed again.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use $dont_use_cells

# Keep the resizer off the stream outputs. With two corners loaded the forwarded clock's
# latency mixes them, so these paths stay as the tree stage balanced them at one corner.
set_false_path -to [get_ports {out_data[*] out_valid}]

set start [clock seconds]
estimate_parasitics -global_routing
note "setup slack before the repair (ns)" [format %.3f [sta::worst_slack -max]]
note "hold slack before the repair (ns)" [format %.3f [sta::worst_slack -min]]
set count_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report
note "cells added by the repair" [expr {[llength [$block getInsts]] - $count_before}]
note "repair on the global routes (min:s)" [elapsed $start]

# Repair antennas on the global routes
set start [clock seconds]
puts "route: antenna repair on the global routes"
repair_antennas -iterations 5 -ratio_margin 30
check_placement
note "antenna repair (min:s)" [elapsed $start]
set diode_count [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]
note "antenna diodes after global route" $diode_count

# Report timing on the global routes
estimate_parasitics -global_routing
set timing_report $report_dir/timing_global_route.rpt
file delete $timing_report
tee -file $timing_report -append {report_worst_slack -max}
tee -file $timing_report -append {report_worst_slack -min}
tee -file $timing_report -append {report_tns}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  >> $timing_report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $timing_report
note "setup slack at global route (ns)" [format %.3f [sta::worst_slack -max]]
note "hold slack at global route (ns)" [format %.3f [sta::worst_slack -min]]
note "slew violations at global route" [sta::max_slew_violation_count]
note "capacitance violations at global route" [sta::max_capacitance_violation_count]
note "fanout violations at global route" [sta::max_fanout_violation_count]

write_guides $report_dir/route.guide
write_db $report_dir/global_route.odb

# Fill the free sites with decoupling cells ahead of detailed routing. The filler placer
# needs the narrow fillers to close each gap, so they go in with the decaps and come out again.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && ![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Keep plain filler where later repairs need sites. The ECOs widen the smaller clock
# buffers to sg13g2_buf_8, the SRAM pin edges take hold cells and diodes, and every gap keeps
# its right-hand end free for the cell that a resize or a diode pushes along the row.
set keep_clear {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [regexp {^sg13g2_(buf_[124]|inv_|dlygate)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend keep_clear [list [expr {[$box xMin] - [ord::microns_to_dbu 15]}] \
        [expr {[$box yMin] - [ord::microns_to_dbu 4]}] [expr {[$box xMax] + [ord::microns_to_dbu 15]}] \
        [expr {[$box yMax] + [ord::microns_to_dbu 4]}]]
    }
  }
}
set clock_band_count [llength $keep_clear]
set sram_band [ord::microns_to_dbu 80]
set sram_side [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y_low [expr {[$box yMin] - $sram_band}]
    set y_high [$box yMin]
  } else {
    set y_low [$box yMax]
    set y_high [expr {[$box yMax] + $sram_band}]
  }
  lappend keep_clear [list [expr {[$box xMin] - $sram_side}] $y_low [expr {[$box xMax] + $sram_side}] $y_high]
}

set decaps {}
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend decaps [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
set decaps [lsort -integer -index 1 $decaps]
set decaps [lsort -integer -index 0 $decaps]
set removed 0
foreach decap $decaps next [lrange $decaps 1 end] {
  lassign $decap y x_min x_max inst
  set remove [expr {$next eq "" || [lindex $next 0] != $y || [lindex $next 1] != $x_max}]
  if {!$remove} {
    foreach box $keep_clear {
      lassign $box clear_x_min clear_y_min clear_x_max clear_y_max
      if {$x_min < $clear_x_max && $x_max > $clear_x_min && $y < $clear_y_max && $y > $clear_y_min - [ord::microns_to_dbu 3.78]} {
        set remove 1
        break
      }
    }
  }
  if {$remove} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    $inst setPlacementStatus LOCKED
  }
}

# Lock the decaps, since remove_fillers takes every unlocked spacer cell, and record their
# count for the later stages to check
set decap_count [decap_count]
odb::dbIntProperty_create $block decap_count $decap_count
note "decap cells placed and locked" $decap_count
note "decap cells left out for repairs" $removed
note "clock buffers kept clear of decaps" $clock_band_count

# Legalize once more, only so that the placer reads the new decaps. It keeps the rows of the
# session's first read, and would put fillers on top of them.
detailed_placement

# Fill the rest with plain fillers, widest first, because the wide fillers carry the most
# Activ and GatPoly toward the density rules
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
check_placement
global_connect

# Route in detail
set drc_report $report_dir/route_drc.rpt
set start [clock seconds]
puts "route: detailed route on $thread_count threads"
detailed_route -output_drc $drc_report -output_maze $report_dir/maze.log -verbose 1
note "detailed route (min:s)" [elapsed $start]

# Repair what antennas remain on the real wires, one pass a round as the repair allows on
# detailed routes. The fillers make way for the diodes and go back in afterwards.
set antenna_report $report_dir/antenna.rpt
set round 0
while {[check_antennas -report_file $antenna_report] > 0 && $round < 3} {
  incr round
  set start [clock seconds]
  puts "route: antenna repair round $round on the detailed routes"
  remove_fillers
  repair_antennas -ratio_margin 30
  filler_placement $filler_cells
  check_placement
  global_connect
  detailed_route -output_drc $drc_report -output_maze $report_dir/maze.log -verbose 1
  note "antenna round $round (min:s)" [elapsed $start]
}

# Count router markers and antennas
set marker_count 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr marker_count
    }
  }
  close $handle
}
set antenna_count [check_antennas -report_file $antenna_report]
set diode_count [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]
note "router violations" $marker_count
note "antenna violations (nets)" $antenna_count
note "antenna diodes" $diode_count

note "routing stage (min:s)" [elapsed $stage_start]
set handle [open $report_dir/route.rpt w]
puts $handle [join $summary "\n"]
close $handle

if {$marker_count > 0 || $antenna_count > 0} {
  write_db $report_dir/route_failed.odb
  error "routing left $marker_count router violations and $antenna_count antenna nets; see\
    $drc_report and $antenna_report"
}
save_stage route

# Report the signal wiring by layer
tee -file $report_dir/wire_length.rpt {report_wire_length -detailed_route -summary}
