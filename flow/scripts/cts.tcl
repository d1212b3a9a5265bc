# Chervil-BPM clock tree

source [file dirname [info script]]/common.tcl

# The tree is built in a session with the slow corner alone, because the tree builder
# fails on its balancing loads with two corners loaded, and a forwarded clock can only
# be judged with one corner loaded. The stage then starts itself again for the repair
# at both corners and for a report of each mode and corner.
set phase tree
if {[info exists ::env(CTS_PHASE)]} {
  set phase $::env(CTS_PHASE)
}
set stage_dir $build_dir/cts
set tree_database $stage_dir/tree.odb
set cts_database [stage_database cts]
file mkdir $stage_dir

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set clock_buffer sg13g2_buf_8
set root_buffer sg13g2_buf_16
set delay_cell sg13g2_dlygate4sd3_1
set max_fanout 8

# The SRAM clock pins lead the register mean by this much (ns)
set sram_lead 0.5

# Trunk buffer spacing (um), the reach of a tap (um), the delay of a clock buffer with
# its reach of wire at the slow corner (ns) and the cost of a distant tap (ns per um)
set trunk_step 250.0
set tap_reach 300.0
set repeater_delay 0.13
set tap_wire_cost 0.0003

# Repair margins (ns). A hold margin of 0.03 left no slack at sign-off, and setup
# reads worse at global route than after the tree.
set hold_margin 0.1
set setup_margin 0.2

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

# Latest arrival of a rising clock edge at a pin (ns)
proc arrival {iterm} {
  return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

# Clock pins of the registers that a clock reaches under the constraints as read, the
# SRAMs left out
proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock latency of a pin, midway between early and late as sign-off takes it (ns)
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  return [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the core-side net of the pad on a port
proc pad_core_net {port} {
  set bterm [$::block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[$pad isPad]} {
      foreach pin {p2c c2p} {
        set core_pin [$pad findITerm $pin]
        if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
          return [$core_pin getNet]
        }
      }
    }
  }
  error "port $port reaches no pad"
}

# Collect the register clock pins below a pin, along clock nets through buffers, gates and muxes
proc sinks_below {iterm} {
  set sinks {}
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[info exists ::register_clock_pin([iterm_name $current])]} {
      lappend sinks $current
      continue
    }
    set inst [$current getInst]
    if {[$inst isPad] || [$inst isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {[$output isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pending {*}[load_iterms $net]
      }
    }
  }
  return $sinks
}

# Collect the nets of a tree of buffers below a net, stopping at the given buffers
proc buffer_nets {net {stops {}}} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [load_iterms $current] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $inst in $stops} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

# Pick the tree net whose arrival is nearest the target, counting the wire to a point
# against it. A wire longer than a tap's reach will get a buffer for each reach, which
# is added to the arrival. A net at the fanout limit is left alone, unless the pin
# already hangs on it, and so are the nets below the pin.
proc choose_tap {nets target x y {current ""} {excluded {}}} {
  set candidates {}
  foreach net $nets {
    if {$net in $excluded} {
      continue
    }
    if {[llength [load_iterms $net]] >= $::max_fanout && $net ne $current} {
      continue
    }
    set distance inf
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] pin_x pin_y
      set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    set repeaters [expr {int($distance / $::tap_reach)}]
    set error [expr {abs([arrival [driver_iterm $net]] + $repeaters * $::repeater_delay - $target)}]
    lappend candidates [list $net $distance [expr {$error + $::tap_wire_cost * $distance}] $error]
  }

  # Keep to the taps within reach of one clock wire where one of them comes within
  # 150 ps of the target, so that the new wire meets the clock slew limit
  set near {}
  foreach candidate $candidates {
    if {[lindex $candidate 1] <= $::tap_reach} {
      lappend near $candidate
    }
  }
  if {[llength $near] > 0 && [lindex [lsort -real -index 3 $near] 0 3] <= 0.15} {
    set candidates $near
  }
  if {[llength $candidates] == 0} {
    return $current
  }
  return [lindex [lsort -real -index 2 $candidates] 0 0]
}

proc move_iterms {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Buffer a trunk from its pad towards the loads of its net, one buffer a step
proc buffer_trunk {net name} {
  lassign [iterm_xy [driver_iterm $net]] start_x start_y
  set load_x {}
  set load_y {}
  foreach iterm [load_iterms $net] {
    lassign [iterm_xy $iterm] x y
    lappend load_x $x
    lappend load_y $y
  }
  set end_x [mean $load_x]
  set end_y [mean $load_y]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {$start_x + $fraction * ($end_x - $start_x)}]
    set y [expr {$start_y + $fraction * ($end_y - $start_y)}]
    insert_buffer -net [$net getName] -buffer_cell $::root_buffer -location [legal_point $x $y] \
      -buffer_name ${name}_trunk -net_name ${name}_trunk_net
  }
  puts [format "  %s: %d trunk buffers over %.0f um" $name $count $length]
  return $count
}

# Move a point into the core and out of the placement blockages (halos and keep-out),
# so that a new cell needs little legalization
proc legal_point {x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [um [$core xMin]] + 2.0), [um [$core xMax]] - 2.0)}]
  set y [expr {min(max($y, [um [$core yMin]] + 2.0), [um [$core yMax]] - 2.0)}]
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$left - 2.0}] $y [expr {$x - $left}]] \
      [list [expr {$right + 2.0}] $y [expr {$right - $x}]] \
      [list $x [expr {$bottom - 2.0}] [expr {$y - $bottom}]] \
      [list $x [expr {$top + 2.0}] [expr {$top - $y}]]]
    foreach move [lsort -real -index 2 $moves] {
      lassign $move new_x new_y
      if {$new_x > [um [$core xMin]] && $new_x < [um [$core xMax]] \
        && $new_y > [um [$core yMin]] && $new_y < [um [$core yMax]]} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  return [list $x $y]
}

proc read_dict {file} {
  set handle [open $file]
  set value [read $handle]
  close $handle
  return $value
}

# Remove the clock buffers that a move left without loads
proc remove_unloaded_buffers {} {
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$::block getInsts] {
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK" && [llength [load_iterms $output]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
  estimate_parasitics -placement
}

# Worst setup and hold slack of the stream outputs against the forwarded clock
proc stream_slack {} {
  set ports [get_ports {out_data[*] out_valid}]
  set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
  return [list $setup $hold]
}


if {$phase eq "tree"} {
  set start_time [clock seconds]

  # Load the placed design at the slow corner
  load_stage place slow
  set_dont_use $dont_use_cells
  read_constraints
  set_corner_rc slow
  set block [ord::get_db_block]
  set core_clock_net [pad_core_net clk_adc]
  set spi_clock_net [pad_core_net sclk]
  set instance_count [llength [$block getInsts]]

  # Take the SRAM clock pins off the core clock, so that the tree is built for the registers
  set sram_clock_pins {}
  foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $sram_masters} {
      dict lappend sram_clock_pins $inst $iterm
    }
  }
  dict for {inst iterms} $sram_clock_pins {
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  puts "Clock tree: [llength [concat {*}[dict values $sram_clock_pins]]] SRAM clock pins taken off [$core_clock_net getName]"

  # Build the trees. Leaves take at most 8 sinks, so that every clock net stays within
  # the library's fanout limit, and the tree's own trunks are buffered every 100 um.
  set before_tree [llength [$block getInsts]]
  set tree_options {}
  if {[info exists ::env(CTS_OPTIONS)]} {
    set tree_options $::env(CTS_OPTIONS)
  }
  clock_tree_synthesis {*}$tree_options \
    -root_buf $root_buffer \
    -buf_list [list sg13g2_buf_2 sg13g2_buf_4 $clock_buffer] \
    -sink_clustering_enable \
    -sink_clustering_size $max_fanout \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100
  set_propagated_clock [all_clocks]

  # Buffer the wires from the clock pads to the roots of their trees
  set trunk_count [buffer_trunk $core_clock_net clk_adc]
  incr trunk_count [buffer_trunk $spi_clock_net sclk]

  # Buffer the long leaf wires, which left single registers 700 um from their driver
  # with a clock slew of 0.5 ns
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 300
  set tree_buffer_count [expr {[llength [$block getInsts]] - $before_tree - $trunk_count}]

  # Legalize the tree before it is measured
  detailed_placement
  estimate_parasitics -placement

  # Index the core clock's register pins
  array set register_clock_pin {}
  foreach pin [clock_pins clk_adc] {
    set register_clock_pin([iterm_name [sta::sta_to_db_pin $pin]]) 1
  }

  # Walk down the trunk to where the register tree and the clock gates' tree part, and
  # split there. At the pad's own net the gated mask registers would join the register tree
  # and never be balanced against it.
  set split_net $core_clock_net
  while {[llength [load_iterms $split_net]] == 1} {
    set inst [[lindex [load_iterms $split_net] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set split_net [[$inst findITerm X] getNet]
  }
  puts "Clock tree: the register tree and its side branches part at [$split_net getName]"
  set branches {}
  foreach iterm [load_iterms $split_net] {
    lappend branches [list $iterm [llength [sinks_below $iterm]]]
  }
  set branches [lsort -integer -decreasing -index 1 $branches]
  set main_root [lindex $branches 0 0]
  set tree_nets [buffer_nets [[[$main_root getInst] findITerm X] getNet]]
  set main_sinks [sinks_below $main_root]
  set register_mean [mean [lmap iterm $main_sinks {arrival $iterm}]]
  puts [format "Clock tree: %d registers on the main tree, mean arrival %.3f ns at the slow corner" \
    [llength $main_sinks] $register_mean]

  # Hang each side branch, the clock gates and the SPI clock mux, on the register tree
  # at the point that brings its registers to the register mean. The tree builder
  # puts them on a short tree of their own, which clocked the gated registers 1.2 ns early.
  set hangings {}
  foreach branch [lrange $branches 1 end] {
    lassign $branch root sink_count
    if {$sink_count == 0} {
      continue
    }

    # Start below the wire buffers that lead to the branch, which a move leaves unloaded
    while {[string match sg13g2_buf_* [[[$root getInst] getMaster] getName]]} {
      set loads [load_iterms [[[$root getInst] findITerm X] getNet]]
      if {[llength $loads] != 1} {
        break
      }
      set root [lindex $loads 0]
    }
    lappend hangings [list branch [list $root] [sinks_below $root] 0.0]
  }

  # Hang the leaf buffers of the port registers the same way. These registers sit beside
  # the pads at the edges of the die and came 0.4 ns after the mean, near the limit of
  # the port budgets.
  set port_pins {}
  foreach pin [get_fanout -from [get_ports {adc_*}] -flat -endpoints_only] {
    lappend port_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
  }
  lappend port_pins {*}[get_fanin -to [get_ports {out_data[*] out_valid}] -flat -startpoints_only]
  set port_leaves {}
  foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {![info exists register_clock_pin([iterm_name $iterm])]} {
      continue
    }
    set leaf [driver_iterm [$iterm getNet]]
    if {[$leaf getInst] eq [$main_root getInst]} {
      continue
    }
    if {[lsearch -exact $tree_nets [$iterm getNet]] >= 0 && [lsearch -exact $port_leaves $leaf] < 0} {
      lappend port_leaves $leaf
    }
  }
  foreach leaf $port_leaves {
    set root [[$leaf getInst] findITerm A]
    lappend hangings [list port [list $root] [sinks_below $root] 0.0]
  }

  # Give each SRAM a clock buffer outside its pin-edge halo, and hang it on the register
  # tree so that the clock pins lead the register mean. The early clock leaves the read
  # path more of the cycle and adds to the hold of the macro inputs.
  set clock_master [[ord::get_db] findMaster $clock_buffer]
  dict for {inst iterms} $sram_clock_pins {
    set pin_x [mean [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]]
    set pin_y [mean [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]]
    set box [$inst getBBox]
    if {$pin_y < [um [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      set buffer_y [expr {[um [$box yMin]] - 45.0}]
    } else {
      set buffer_y [expr {[um [$box yMax]] + 45.0}]
    }
    set name [string map {. _} [regsub -all {\\|\[|\]} [$inst getName] {}]]
    set buffer [odb::dbInst_create $block $clock_master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    lassign [legal_point $pin_x $buffer_y] buffer_x buffer_y
    $buffer setLocation [ord::microns_to_dbu $buffer_x] [ord::microns_to_dbu $buffer_y]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]

    # Allow 0.2 ns for the buffer and its wires
    set tap [choose_tap $tree_nets [expr {$register_mean - $sram_lead - 0.2}] $buffer_x $buffer_y]
    $input connect $tap
    lappend hangings [list sram [list $input] $iterms $sram_lead]
  }
  puts "Clock tree: [llength $hangings] branches, port leaves and SRAMs to hang"

  # Move each hanging to a better tap until it lands within 50 ps of its target, then
  # once more after the long new wires are buffered and the new cells legalized
  foreach pass {placed legalized} {
    estimate_parasitics -placement
    for {set round 1} {1} {incr round} {
      set register_mean [mean [lmap iterm $main_sinks {arrival $iterm}]]
      set errors {}
      foreach hanging $hangings {
        lassign $hanging kind roots sinks lead
        lappend errors [expr {[mean [lmap iterm $sinks {arrival $iterm}]] - ($register_mean - $lead)}]
      }
      set worst [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
      puts [format "Clock tree: %s round %d, worst hanging %.3f ns off its target" $pass $round $worst]
      if {$worst <= 0.05 || $round > 5} {
        break
      }
      set moved 0
      foreach hanging $hangings error $errors {
        if {abs($error) <= 0.05} {
          continue
        }
        set root [lindex $hanging 1 0]
        lassign [iterm_xy $root] x y
        set below {}
        foreach output [[$root getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below {*}[buffer_nets [$output getNet]]
          }
        }
        set tap [choose_tap $tree_nets [expr {[arrival [driver_iterm [$root getNet]]] - $error}] $x $y \
          [$root getNet] $below]
        if {$tap ne [$root getNet]} {
          move_iterms [lindex $hanging 1] $tap
          incr moved
        }
      }
      if {$moved == 0} {
        break
      }
      estimate_parasitics -placement
    }

    # Buffer the long wires that the moves made, and legalize
    remove_unloaded_buffers
    repair_clock_nets -max_wire_length 300
    detailed_placement
    set hung [lmap hanging $hangings {[lindex $hanging 1 0] getInst}]
    set tree_nets [buffer_nets [[[$main_root getInst] findITerm X] getNet] $hung]
  }
  estimate_parasitics -placement

  # Delay the forwarded clock so that the stream window is centered at the slow corner.
  # Setup gains what hold loses, so half the difference of the two margins is added,
  # one delay cell at a time beside the pad.
  set clock_out_net [pad_core_net clk_out]
  foreach iterm [load_iterms $clock_out_net] {
    if {[[$iterm getInst] isPad]} {
      lassign [iterm_xy $iterm] pad_x pad_y
    }
  }
  lassign [iterm_xy [driver_iterm $clock_out_net]] inverter_x inverter_y
  lassign [legal_point [expr {$pad_x + 0.2 * ($inverter_x - $pad_x)}] \
    [expr {$pad_y + 0.2 * ($inverter_y - $pad_y)}]] cell_x cell_y
  lassign [stream_slack] setup_before hold_before

  # Start from about the delay cell's delay at the slow corner
  set last_delay 0.6
  set delay_count 0
  while {$delay_count < 8} {
    lassign [stream_slack] setup hold
    set missing [expr {($hold - $setup) / 2.0}]
    puts [format "Forwarded clock: setup %.3f ns, hold %.3f ns, %.3f ns from centered" $setup $hold $missing]
    if {$missing < $last_delay / 2.0} {
      break
    }
    insert_buffer -net [$clock_out_net getName] -buffer_cell $delay_cell -location [list $cell_x $cell_y] \
      -buffer_name clk_out_delay -net_name clk_out_delay_net
    incr delay_count
    estimate_parasitics -placement
    lassign [stream_slack] new_setup new_hold
    set last_delay [expr {$new_setup - $setup}]
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [stream_slack] setup_after hold_after
  set delay_distance 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $delay_cell && [string match clk_out_delay* [$inst getName]]} {
      lassign [iterm_xy [$inst findITerm X]] x y
      set delay_distance [expr {max($delay_distance, abs($x - $pad_x) + abs($y - $pad_y))}]
    }
  }

  # Record what the tree phase built
  set added_count [expr {[llength [$block getInsts]] - $instance_count}]
  set summary [dict create \
    tree_buffers $tree_buffer_count \
    hang_buffers [expr {$added_count - $tree_buffer_count - $trunk_count \
      - [dict size $sram_clock_pins] - $delay_count}] \
    trunk_buffers $trunk_count \
    sram_buffers [dict size $sram_clock_pins] \
    register_count [llength $main_sinks] \
    register_mean $register_mean \
    delay_cells $delay_count \
    delay_distance $delay_distance \
    stream_before [list $setup_before $hold_before] \
    stream_after [list $setup_after $hold_after]]
  foreach hanging $hangings {
    lassign $hanging kind roots sinks lead
    set name [[[lindex $sinks 0] getInst] getName]
    if {$kind ne "sram"} {
      set name "[llength $sinks] registers below [iterm_name [lindex $roots 0]]"
    }
    dict lappend summary hangings [list $kind $name [expr {[mean [lmap iterm $sinks {arrival $iterm}]] - $register_mean}]]
  }
  write_db $tree_database
  puts "Wrote $tree_database in [expr {[clock seconds] - $start_time}] s"
  if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
  }

  # Repair, then report each mode and corner, in sessions of their own
  set sessions [list repair flow {} repair shift {} \
    report func slow report func fast report func typ report shift slow report shift fast]
  foreach {session mode corner} $sessions {
    set ::env(CTS_PHASE) $session
    set ::env(CTS_MODE) $mode
    set ::env(CTS_CORNER) $corner
    set log $stage_dir/cts_[join [concat $session $mode $corner] _].log
    puts "Starting the $session session [string trim "$mode $corner"], log in $log"
    exec [info nameofexecutable] -exit -no_init -threads $thread_count -log $log [info script] >@ stdout 2>@ stderr
  }

  # Write the stage report
  set report [open $stage_dir/timing.rpt w]
  puts $report "Chervil-BPM clock tree and post-tree repair"
  puts $report "Stage run time [expr {[clock seconds] - $start_time}] s"
  puts $report ""
  puts $report "Tree, built and measured at the slow corner on placement estimates"
  puts $report [format "  %-46s %8d" "tree builder and wire repair cells" [dict get $summary tree_buffers]]
  puts $report [format "  %-46s %8d" "trunk buffers from the clk_adc and sclk pads" [dict get $summary trunk_buffers]]
  puts $report [format "  %-46s %8d" "SRAM clock buffers" [dict get $summary sram_buffers]]
  puts $report [format "  %-46s %8d" "wire buffers on the hung branches" [dict get $summary hang_buffers]]
  puts $report [format "  %-46s %8d" "registers on the main clk_adc tree" [dict get $summary register_count]]
  puts $report [format "  %-46s %8.3f ns" "register mean arrival" [dict get $summary register_mean]]
  foreach hanging [dict get $summary hangings] {
    lassign $hanging kind name offset
    puts $report [format "  %-6s %-60s %+7.3f ns from the mean" $kind $name $offset]
  }
  puts $report [format "  %-46s %8d" "delay cells on the forwarded clock" [dict get $summary delay_cells]]
  puts $report [format "  %-46s %8.0f um" "farthest delay cell from the clk_out pad" [dict get $summary delay_distance]]
  puts $report [format "  %-46s setup %6.3f ns, hold %6.3f ns" "stream outputs before the delay cells" \
    {*}[dict get $summary stream_before]]
  puts $report [format "  %-46s setup %6.3f ns, hold %6.3f ns" "stream outputs after the delay cells" \
    {*}[dict get $summary stream_after]]
  puts $report ""
  puts $report "Cells added by repair at the slow and fast corners, hold margin $hold_margin ns"
  puts $report [format "  %-36s %10s %10s" "" "flow SDC" "shift SDC"]
  set flow_repair [read_dict $stage_dir/repair_flow.txt]
  set shift_repair [read_dict $stage_dir/repair_shift.txt]
  foreach {key label} {design "repair_design buffers" setup "setup repair cells" \
    hold "hold cells" total "all cells"} {
    puts $report [format "  %-36s %10d %10d" $label [dict get $flow_repair $key] [dict get $shift_repair $key]]
  }
  puts $report "  hold cells in the database by type: [dict get $shift_repair hold_masters]"
  puts $report ""

  # Tabulate the sessions
  set results {}
  foreach {session mode corner} $sessions {
    if {$session eq "report"} {
      lappend results [list $mode $corner [read_dict $stage_dir/report_${mode}_${corner}.txt]]
    }
  }
  puts $report "Slack (ns), one session a mode and corner, propagated clocks, placement estimates"
  puts $report [format "  %-6s %-5s %9s %11s %9s %14s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold failures"]
  foreach result $results {
    lassign $result mode corner figures
    puts $report [format "  %-6s %-5s %9.3f %11.3f %9.3f %14d" $mode $corner \
      [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
      [dict get $figures hold_failures]]
  }
  puts $report ""
  puts $report "Clock arrival (ns), midway between early and late, at rising edges"
  puts $report [format "  %-6s %-5s %7s %7s %7s %6s %7s %7s %8s %9s %7s" mode corner \
    "reg mean" min max skew "SRAM min" max "SRAM lead" "port worst" window]
  foreach result $results {
    lassign $result mode corner figures
    puts $report [format "  %-6s %-5s %8.3f %7.3f %7.3f %6.3f %8.3f %7.3f %9.3f %10.3f %7.3f" $mode $corner \
      {*}[dict get $figures registers] [expr {[lindex [dict get $figures registers] 2] - [lindex [dict get $figures registers] 1]}] \
      {*}[lrange [dict get $figures srams] 1 2] \
      [expr {[lindex [dict get $figures registers] 0] - [lindex [dict get $figures srams] 0]}] \
      [dict get $figures port_worst] [dict get $figures port_window]]
  }
  puts $report ""
  puts $report "sclk registers in func mode (ns)"
  puts $report [format "  %-5s %8s %7s %7s" corner mean min max]
  foreach result $results {
    lassign $result mode corner figures
    if {$mode eq "func"} {
      puts $report [format "  %-5s %8.3f %7.3f %7.3f" $corner {*}[dict get $figures sclk]]
    }
  }
  puts $report ""
  puts $report "Largest fanout of a clock net: [dict get [lindex $results 0 2] clock_fanout]"
  puts $report "Standard cells inside the halos and the keep-out: [dict get [lindex $results 0 2] blocked_cells]"
  puts $report ""
  puts $report "Stream outputs against clk_out (ns)"
  puts $report [format "  %-5s %8s %8s" corner setup hold]
  foreach result $results {
    lassign $result mode corner figures
    if {$mode eq "func"} {
      puts $report [format "  %-5s %8.3f %8.3f" $corner {*}[dict get $figures stream]]
    }
  }
  puts $report ""
  puts $report "Clock slew (ns), the sign-off limit at register and macro clock pins is 0.150 at the typical corner"
  puts $report [format "  %-6s %-5s %12s %12s  %s" mode corner "clock pins" "whole tree" "worst pin"]
  foreach result $results {
    lassign $result mode corner figures
    puts $report [format "  %-6s %-5s %12.3f %12.3f  %s" $mode $corner {*}[dict get $figures slew]]
  }
  foreach result $results {
    lassign $result mode corner figures
    puts $report ""
    puts $report "Worst endpoints, $mode at the $corner corner"
    foreach line [dict get $figures worst_paths] {
      puts $report "  $line"
    }
  }
  close $report
  puts "Wrote $stage_dir/timing.rpt"
} elseif {$phase eq "repair"} {
  set start_time [clock seconds]
  set mode $::env(CTS_MODE)

  # The first pass repairs from the tree with the flow constraints, the second adds the
  # hold cells that only shift mode needs, on the tester's inputs
  if {$mode eq "flow"} {
    set database $tree_database
  } else {
    set database $cts_database
    set sdc_files [list constraints/${design_name}_${mode}.sdc]
  }
  puts "Reading $database"
  read_db $database
  read_timing_views {slow fast typ}
  set_dont_use $dont_use_cells
  set_corner_rc slow
  set_corner_rc fast
  set_corner_rc typ
  set block [ord::get_db_block]

  # Read the constraints again now that the tree stands
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # Keep the resizer off the stream outputs. With two corners loaded, the forwarded
  # clock's latency mixes them, so these paths were balanced by hand at one corner.
  if {$mode eq "flow"} {
    set_false_path -to [get_ports {out_data[*] out_valid}]
  }
  estimate_parasitics -placement
  set start_count [llength [$block getInsts]]
  set design_count 0
  set setup_count 0

  # Repair slew, capacitance and fanout, then setup, with margins for routing
  if {$mode eq "flow"} {
    puts "Repairing the design"
    set count [llength [$block getInsts]]
    repair_design -slew_margin 20 -cap_margin 20
    set design_count [expr {[llength [$block getInsts]] - $count}]
    puts "Repairing setup"
    set count [llength [$block getInsts]]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    set setup_count [expr {[llength [$block getInsts]] - $count}]
  }

  # Repair hold, legalize, and repair again what the legalizer undid. Hold cells for
  # the SRAM inputs and the ADC inputs land beside their pins, and the legalizer moves
  # them out of the pin-edge halos and into the core rows.
  set count [llength [$block getInsts]]
  for {set round 1} {$round <= 3} {incr round} {
    puts "Repairing hold, round $round"
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    estimate_parasitics -placement
    set hold_slack [worst_slack -min]
    puts [format "Worst hold slack after legalization %.3f ns" $hold_slack]
    if {$hold_slack >= 0.0} {
      break
    }
  }
  set hold_count [expr {[llength [$block getInsts]] - $count}]

  # Check the placement, then join the new cells to the supply nets
  check_placement -verbose
  global_connect

  # Count the hold cells by type
  array set hold_masters {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_masters([[$inst getMaster] getName])
    }
  }
  set handle [open $stage_dir/repair_$mode.txt w]
  puts $handle [dict create design $design_count setup $setup_count hold $hold_count \
    total [expr {[llength [$block getInsts]] - $start_count}] hold_masters [array get hold_masters]]
  close $handle
  save_stage cts
  puts "Repair with the $mode constraints took [expr {[clock seconds] - $start_time}] s"
} elseif {$phase eq "report"} {

  # Load the repaired design at one corner, with one mode's constraints
  set mode $::env(CTS_MODE)
  set corner $::env(CTS_CORNER)
  set sdc_files [list constraints/${design_name}_${mode}.sdc]
  puts "Reading $cts_database"
  read_db $cts_database
  read_timing_views [list $corner]
  set_corner_rc $corner
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set figures [dict create]

  # Measure slack
  dict set figures setup_wns [worst_slack -max]
  dict set figures setup_tns [total_negative_slack -max]
  dict set figures hold_wns [worst_slack -min]
  dict set figures hold_failures [llength [find_timing_paths -path_delay min -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]]

  # Measure clock arrival at the flops and the SRAM clock pins
  array set edge_triggered {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set edge_triggered([get_full_name $pin]) 1
  }
  array set flop_latency {}
  foreach pin [clock_pins clk_adc] {
    if {[info exists edge_triggered([get_full_name $pin])]} {
      set flop_latency([get_full_name $pin]) [latency $pin]
    }
  }
  set register_figures [spread [lmap name [array names flop_latency] {set flop_latency($name)}]]
  dict set figures registers $register_figures
  set sram_latencies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend sram_latencies [latency [get_pins [iterm_name $iterm]]]
      }
    }
  }
  dict set figures srams [spread $sram_latencies]
  if {$mode eq "func"} {
    dict set figures sclk [spread [lmap pin [clock_pins sclk] {latency $pin}]]
  }

  # Find the flops on port paths and their worst offset from the mean. In shift mode the
  # tester drives and strobes every port against clk_adc, and in the other modes the
  # ADC inputs and the stream outputs are the ports timed against it.
  if {$mode eq "shift"} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
  } else {
    set inputs [get_ports {adc_*}]
    set outputs [get_ports {out_data[*] out_valid}]
  }
  set port_flops {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    lappend port_flops {*}[lmap pin $clock_pin {get_full_name $pin}]
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    lappend port_flops [get_full_name $pin]
  }
  set port_worst 0.0
  foreach name [lsort -unique $port_flops] {
    if {[info exists flop_latency($name)]} {
      set port_worst [expr {max($port_worst, abs($flop_latency($name) - [lindex $register_figures 0]))}]
    }
  }
  dict set figures port_worst $port_worst
  dict set figures port_window [expr {max(0.03 * [get_property [get_clocks clk_adc] period], 0.5)}]

  # Measure the stream outputs against the forwarded clock
  if {$mode eq "func"} {
    dict set figures stream [stream_slack]
  }

  # Measure slew at the clock pins and over the whole tree, and the largest clock fanout
  set pin_slew 0.0
  set tree_slew 0.0
  set worst_pin ""
  set clock_fanout 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set clock_fanout [expr {max($clock_fanout, [llength [load_iterms $net]])}]
    foreach iterm [$net getITerms] {
      set pin [get_pins [iterm_name $iterm]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[$iterm isInputSignal] && ([info exists flop_latency([get_full_name $pin])] \
        || [[$iterm getInst] isBlock])} {
        set pin_slew [expr {max($pin_slew, $slew)}]
      }
      if {$slew > $tree_slew} {
        set tree_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  dict set figures slew [list $pin_slew $tree_slew $worst_pin]
  dict set figures clock_fanout $clock_fanout

  # Count the cells inside the placement blockages, the pin-edge halos among them
  set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set blocked_cells 0
  foreach inst [$block getInsts] {
    if {![$inst isCore]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] \
        && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        incr blocked_cells
        break
      }
    }
  }
  dict set figures blocked_cells $blocked_cells

  # List the worst endpoints
  set lines {}
  foreach {kind delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      lappend lines [format "%-5s %8.3f  %s -> %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  dict set figures worst_paths $lines
  set handle [open $stage_dir/report_${mode}_${corner}.txt w]
  puts $handle $figures
  close $handle
  puts "Reported $mode at the $corner corner"
}
