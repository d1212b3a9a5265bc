# Chervil-BPM timing ECO on the routed database

source [file dirname [info script]]/common.tcl

set stage_dir $build_dir/eco
file mkdir $stage_dir
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin 0.05
set hold_margin 0.05

# Repair the routed database in two sessions. The shift session adds the hold cells that
# only shift mode needs, because the tester's input budgets lie under an exception in the
# flow constraints.
set eco_mode flow
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
}
if {$eco_mode eq "shift"} {
  set sdc_files [list constraints/${design_name}_shift.sdc]
  puts "Reading $stage_dir/eco_flow.odb"
  read_db $stage_dir/eco_flow.odb
  read_timing_views {slow fast typ}
} else {
  load_stage route {slow fast typ}
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_corner_rc slow
set_corner_rc fast
set_corner_rc typ

# Keep the resizer off the stream outputs. With two corners loaded the forwarded clock's
# latency mixes them, so these paths stay as the tree stage balanced them at one corner.
set_false_path -to [get_ports {out_data[*] out_valid}]

# Name nets apart from instances, as the finished database that sign-off extracted does
puts "eco: renamed [rename_nets_apart] nets that shared a name with an instance"

# Note every instance's master and place, to find what the repair touches
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, capacitance and fanout, then setup, then hold, on the routed design
remove_fillers
global_route -start_incremental

# Size the clock wire buffers up to buf_8. A weak one ahead of a long span over an SRAM
# makes its registers late.
if {$eco_mode eq "flow"} {
  set clock_nets [list [[[$block findInst u_pad_clk_adc] findITerm p2c] getNet]]
  set visited {}
  set widened 0
  while {[llength $clock_nets] > 0} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term isOutputSignal] || ![regexp {^sg13g2_(buf|inv|lgcp|slgcp|mux2)_} $master]} {
        continue
      }
      if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} && ![string match clkload* [$inst getName]]} {
        puts "eco: clock buffer [$inst getName] $master to sg13g2_buf_8"
        replace_cell [$inst getName] sg13g2_buf_8
        incr widened
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
  puts "eco: $widened clock buffers sized up"
}

# Give the resizer wire estimates on the global routes, since a routed net carries no
# estimate and new buffers cannot be judged without one. The shift session estimates from
# placement instead. It reads the flow session's database, whose guides can miss a pin that
# an antenna round moved, and the resizer then stops on that net (RSZ-0074).
if {$eco_mode eq "shift"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance and fanout in the shift session too, because nets that the
# functional case analysis holds constant drive the scan logic. The margins cover the
# difference between the global routes and the detailed ones.
repair_design -slew_margin 10 -cap_margin 10
if {$eco_mode eq "flow"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Drop the wires of every net on a new, resized or moved instance, so the router redoes them
set touched_nets {}
set changed_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed_count
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_count instances changed, [dict size $touched_nets] nets to route again"

# Route the touched nets again, then fill the rows and join the supplies
global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 1
filler_placement $filler_cells
global_connect

# Repair the antennas that the new wires break, as the routing stage does
set round 0
while {[set antenna_count [check_antennas]] > 0 && $round < 3} {
  incr round
  puts "eco: antenna repair round $round, $antenna_count nets"
  remove_fillers
  repair_antennas -iterations 5 -ratio_margin 30
  filler_placement $filler_cells
  check_placement
  global_connect
  detailed_route -droute_end_iter 20 -verbose 1
}
puts "eco: antenna violations (nets) $antenna_count"
if {$antenna_count > 0} {
  write_db $stage_dir/eco_failed.odb
  error "the ECO left $antenna_count antenna nets"
}

check_decaps eco

# Save the routed result ahead of extraction. The extractor reorders the wires, which the
# detailed router then reads as non-orthogonal segments (DRT-1010) in a later session.
if {$eco_mode eq "flow"} {
  write_db $stage_dir/eco_flow.odb
} else {
  save_stage eco
}

# Report the result on the new wires
extract_corner_parasitics $stage_dir/eco_$eco_mode {slow fast typ}
set handle [open $stage_dir/eco_$eco_mode.rpt w]
puts $handle "session $eco_mode"
puts $handle "instances changed $changed_count"
puts $handle "nets routed again [dict size $touched_nets]"
puts $handle [format "setup slack after the ECO %.3f ns" [sta::worst_slack -max]]
puts $handle [format "hold slack after the ECO %.3f ns" [sta::worst_slack -min]]
close $handle
