# Chervil-BPM timing ECO on sign-off parasitics

source [file dirname [info script]]/common.tcl

set stage_dir $build_dir/eco
file mkdir $stage_dir
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set setup_margin 0.1
set hold_margin 0.05

set board_pad_pins {u_pad_clk_out/pad u_pad_out_valid/pad g_out*u_pad_data/pad u_pad_spi_miso/pad}

# Note every instance's master and place, to find what a repair touches
proc note_instances {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# The drivers of the pins over their slew or capacitance limit in a report of the check
# session. Returns the number of such pins and the drivers' names.
proc violating_drivers {violation_report} {
  set handle [open $violation_report]
  set drivers {}
  set pins 0
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    # The output pads' board load lies above their Liberty limits but inside their delay
    # tables; the sign-off configuration lists these pins under its macro pins
    set board_pad 0
    foreach pattern $::board_pad_pins {
      if {[string match $pattern $pin_name]} {
        set board_pad 1
      }
    }
    if {$board_pad} {
      continue
    }
    incr pins
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "$violation_report names $pin_name, which is no pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $handle
  return [list $pins [dict keys $drivers]]
}

# Put a strong buffer on each output net of a driver that has no larger size, at the
# output pin, so that the driver sees only the short wire to the buffer. The test_mode pad,
# whose net runs unbuffered to loads on both sides of the core, can meet this once the fill
# adds to the net's load.
set buffer_cell sg13g2_buf_8
set buffers_added 0

proc buffer_output {name} {
  global buffer_cell buffers_added
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set added 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$term isOutputSignal]} {
      continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    incr buffers_added
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -location [list $x $y] \
      -buffer_name eco_buffer_$buffers_added -net_name eco_buffer_net_$buffers_added
    puts "eco: $name output [[$term getMTerm] getName] buffered with $buffer_cell"
    incr added
  }
  return $added
}

# Size up those drivers, because repair_design neither buffers nor always sizes on routed
# nets, and buffer those that have no larger size
proc size_up {drivers} {
  set sized 0
  set buffered 0
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    set done 0
    if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family strength]} {
      foreach larger {8 4 2} {
        if {$larger > $strength && [get_lib_cells -quiet */${family}_$larger] ne ""} {
          puts "eco: $name $master to ${family}_$larger"
          replace_cell $name ${family}_$larger
          incr sized
          set done 1
          break
        }
      }
    }
    if {!$done} {
      puts "eco: $name ($master) drives a pin over its limit and has no larger size"
      if {[buffer_output $name] > 0} {
        incr buffered
      }
    }
  }
  puts "eco: [llength $drivers] drivers of pins over a slew or capacitance limit, $sized sized up, $buffered buffered"
}

# Legalize, drop the wires of every net on a new, resized or moved instance, route those
# nets again, fill the rows, join the supplies and repair the antennas that the new wires
# break, as the routing stage does. In this session the antenna checks and repairs read
# the rules with their margin (below), so that a net near its limit gets a diode too.
proc route_changes {before} {
  global filler_cells stage_dir
  set block [ord::get_db_block]
  detailed_placement
  check_placement
  set touched_nets {}
  set changed_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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

  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 1
  filler_placement $filler_cells
  global_connect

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
  puts "eco: antenna violations within the margin (nets) $antenna_count"
  if {$antenna_count > 0} {
    write_plain_db $stage_dir/eco_failed.odb
    error "the ECO left $antenna_count nets within $::antenna_margin_percent% of an antenna limit"
  }
  return [list $changed_count [dict size $touched_nets]]
}

# Antenna margin of the ECO session
source [file dirname [info script]]/antenna_margin.tcl

# Read the finished database of the last pass, or in a check session the ECO's routed copy,
# in the flow constraints
set check_session [info exists ::env(ECO_CHECK_DB)]
if {$check_session} {
  set source_db $::env(ECO_CHECK_DB)
} else {
  set source_db $::env(ECO_SOURCE_DB)
}
puts "Reading $source_db"
read_db $source_db
read_timing_views {slow fast typ}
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

# Check session: extract, then report slack and the pins over a limit. Extraction drops the
# router's patches from the database, so it runs here on a copy and never in the ECO session.
if {$check_session} {
  set prefix $::env(ECO_CHECK_PREFIX)
  extract_corner_parasitics $prefix {slow fast typ}
  report_worst_slack -max
  report_worst_slack -min
  tee -file ${prefix}_electrical.rpt -quiet {report_check_types -max_slew -max_capacitance -violators}
  set handle [open ${prefix}_slack.txt w]
  puts $handle "[worst_slack -max] [worst_slack -min]"
  close $handle
  set handle [open ${prefix}_antenna.txt w]
  puts $handle [check_antennas -report_file ${prefix}_antenna.rpt]
  close $handle
  exit
}

# From here on, the ECO session's antenna checks and repairs read the rules with the margin
raise_antenna_factors

# Read the parasitics that sign-off extracted from that database, the last word on timing
set spef_dir $::env(ECO_PARASITICS)
read_spef -corner slow [lindex [glob $spef_dir/slow*.spef] 0]
read_spef -corner fast [lindex [glob $spef_dir/fast*.spef] 0]
read_spef -corner typ [lindex [glob $spef_dir/typ*.spef] 0]
report_worst_slack -max
report_worst_slack -min

# First pass on sign-off's parasitics: slew and capacitance, then setup by sizing and pin
# swaps, since new buffers on a routed net get no wire of their own until the router lays
# it, then hold
set before [note_instances]
remove_fillers
global_route -start_incremental
repair_design
tee -file $stage_dir/electrical_before.rpt -quiet {report_check_types -max_slew -max_capacitance -violators}
lassign [violating_drivers $stage_dir/electrical_before.rpt] pins drivers
size_up $drivers
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
lassign [route_changes $before] changed_count routed_count
puts "eco: pass 1, instances changed $changed_count, nets routed again $routed_count"

# Check each routed pass on the flow's extraction, which equals sign-off's, and repair
# again where the new wires or the sizing left a pin over its limit, up to four passes
set max_passes 4
set check_threads $::env(NUM_CORES)
for {set pass 1} {1} {incr pass} {
  set copy $stage_dir/check_$pass.odb
  write_plain_db $copy
  set ::env(ECO_CHECK_DB) $copy
  set ::env(ECO_CHECK_PREFIX) $stage_dir/check_$pass
  puts "eco: checking pass $pass in a session of its own, log $stage_dir/check_$pass.log"
  exec openroad -exit -no_init -threads $check_threads -log $stage_dir/check_$pass.log [info script] \
    > $stage_dir/check_$pass.stdout 2>@1
  unset ::env(ECO_CHECK_DB) ::env(ECO_CHECK_PREFIX)
  file delete $copy
  set handle [open $stage_dir/check_${pass}_slack.txt]
  lassign [read $handle] setup_slack hold_slack
  close $handle
  if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
    error "the check of pass $pass gave no slack"
  }
  set handle [open $stage_dir/check_${pass}_antenna.txt]
  set antenna_count [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $antenna_count]} {
    error "the check of pass $pass gave no antenna count"
  }
  puts "eco: check after pass $pass: $antenna_count nets over an antenna limit of the kit's rules"
  if {$antenna_count > 0} {
    error "pass $pass left $antenna_count nets over an antenna limit; see $stage_dir/check_${pass}_antenna.rpt"
  }
  lassign [violating_drivers $stage_dir/check_${pass}_electrical.rpt] pins drivers
  puts [format "eco: check after pass %d: %d pins over a slew or capacitance limit, setup %.3f ns, hold %.3f ns" \
    $pass $pins $setup_slack $hold_slack]
  if {$pins == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
  if {$pass == $max_passes} {
    puts "eco: WARNING: $pins pins over a limit, setup $setup_slack ns and hold $hold_slack ns after $pass passes; sign-off judges what is left"
    break
  }

  # Repair on the check's parasitics
  foreach corner {slow fast typ} {
    read_spef -corner $corner $stage_dir/check_${pass}_$corner.spef
  }
  set before [note_instances]
  remove_fillers
  global_route -start_incremental
  size_up $drivers
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  lassign [route_changes $before] changed_count routed_count
  puts "eco: pass [expr {$pass + 1}], instances changed $changed_count, nets routed again $routed_count"
  if {$changed_count == 0} {
    puts "eco: WARNING: pass [expr {$pass + 1}] changed nothing; sign-off judges what is left"
    break
  }
}

check_decaps eco-signoff
restore_antenna_factors
save_stage eco
