# Clock arrival by branch

source [file dirname [info script]]/../flow/scripts/common.tcl

proc fail {message} {
  puts "clock_skew: FAIL: $message"
  exit 1
}

# Read the inputs
foreach name {CHECK_DB SKEW_PARASITICS SKEW_CORNER SKEW_MODE SKEW_SDC SKEW_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SKEW_CORNER)
set mode $::env(SKEW_MODE)
if {![info exists liberty_files($corner)]} {
  fail "no timing views for the corner $corner"
}
set parasitics $::env(SKEW_PARASITICS)
set inputs [list $::env(CHECK_DB) $::env(SKEW_SDC)]
if {$parasitics ne "placement"} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
puts "clock_skew: $mode at the $corner corner, [file normalize $::env(CHECK_DB)], parasitics $parasitics"
if {[catch {
  read_db $::env(CHECK_DB)
  read_timing_views [list $corner]
  if {$parasitics ne "placement"} {
    read_spef $parasitics
  }
} message]} {
  fail "cannot read the layout: $message"
}
set block [ord::get_db_block]

# Estimate the wires of an unrouted database as the flow stages do
if {$parasitics eq "placement"} {
  set_corner_rc $corner
}

# Load the mode's constraints with the tree built
set ::clock_tree_built 1
set sdc_files [list $::env(SKEW_SDC)]
if {[catch {read_constraints} message]} {
  fail "cannot read $::env(SKEW_SDC): $message"
}
if {[llength [all_clocks]] == 0} {
  fail "$::env(SKEW_SDC) defines no clock"
}
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

# List the drivers that the parasitics leave out
array set unannotated {}
if {$parasitics ne "placement"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    set word [string map {\\ {}} [string trim $line]]
    if {$word ne "" && ![string match Found* $word]} {
      set unannotated($word) 1
    }
  }
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net up to its pad. The result holds the pad, the nearest clock gate
# or mux above the net, the cells passed and whether the clock is inverted.
proc trace_net {net clock} {
  set key "[$net getName] $clock"
  if {[info exists ::traced($key)]} {
    return $::traced($key)
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    fail "clock net [clean [$net getName]] has no driving cell"
  }
  if {$::parasitics ne "placement" && [info exists ::unannotated([clean [iterm_name $driver]])]} {
    fail "clock net [clean [$net getName]] has no parasitics"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isPad]} {
    set result [list [$inst getName] "" 0 0]
  } else {

    # Pick the input that carries this clock in the mode
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins -quiet [iterm_name $iterm]]
        if {$pin ne "" && $clock in [clock_names $pin]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1} {
      fail "[clean [$inst getName]] ($master) has [llength $inputs] inputs that carry $clock"
    }
    lassign [trace_net [[lindex $inputs 0] getNet] $clock] pad gate cells inverted
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      set gate [$inst getName]
    }
    set result [list $pad $gate [expr {$cells + 1}] $inverted]
  }
  set ::traced($key) $result
  return $result
}

# Clock latency midway between early and late, as the tree stage reports it (ns)
proc latency {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no $edge arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc unit_of {name} {
  set parts [split [clean $name] .]
  if {[llength $parts] >= 3} {
    return [join [lrange $parts 0 1] .]
  }
  return top
}

proc add_sink {table group clock value levels x y} {
  dict lappend ::groups [list $table $group $clock] [list $value $levels $x $y]
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$::block getDbUnitsPerMicron]}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / [$::block getDbUnitsPerMicron]}]]
}

# Measure the register clock pins
set groups [dict create]
set register_count 0
set spare_flop_count 0
set latch_count 0
array set edge_triggered {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set edge_triggered([get_full_name $pin]) 1
}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock]} {
    continue
  }
  if {![info exists edge_triggered([get_full_name $pin])]} {
    incr latch_count
    continue
  }
  set clocks [clock_names $pin]
  if {[llength $clocks] != 1} {
    fail "[get_full_name $pin] sees [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  lassign [trace_net [$iterm getNet] $clock] pad gate cells inverted
  set value [latency $pin $inverted]
  lassign [location $iterm] x y
  set name [clean [[$iterm getInst] getName]]
  if {$gate eq ""} {
    set branch "$clock tree from [clean $pad]"
    add_sink unit [unit_of $name] $clock $value $cells $x $y
    add_sink depth [format "%s, %2d cells from the pad" $clock $cells] $clock $value $cells $x $y
  } else {
    set branch "$clock through [regsub -all {\[[0-9]+\]} [clean $gate] {[*]}]"
    add_sink gate [clean $gate] $clock $value $cells $x $y
  }
  add_sink branch $branch $clock $value $cells $x $y
  add_sink overall "registers of $clock" $clock $value $cells $x $y
  incr register_count

  # Show the spare flops apart as well, since a metal-only change may clock logic from them
  if {[string match spare_* $name]} {
    add_sink branch "spare flops on $clock" $clock $value $cells $x $y
    incr spare_flop_count
  }
}
puts "clock_skew: $register_count edge-triggered registers, $spare_flop_count of them spare flops,\
  $latch_count latches left out"
if {$register_count == 0} {
  fail "no register clock pin is clocked"
}

# Measure the SRAM clock pins
set sram_count 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [iterm_name $iterm]]
    set clocks [clock_names $pin]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] sees [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    lassign [trace_net [$iterm getNet] $clock] pad gate cells inverted
    lassign [location $iterm] x y
    set value [latency $pin $inverted]
    add_sink branch "SRAM clock pins" $clock $value $cells $x $y
    add_sink unit [clean [$inst getName]] $clock $value $cells $x $y
    incr sram_count
  }
}
puts "clock_skew: $sram_count SRAM clock pins"
if {$sram_count == 0} {
  fail "no SRAM clock pin is clocked"
}

# Measure the forwarded clock at its pad, where a generated clock is defined on an output port
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![get_property $clock is_generated] || [llength $sources] != 1} {
    continue
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    foreach core_pin [$pad getITerms] {
      set net [$core_pin getNet]
      if {![$core_pin isInputSignal] || $net eq "NULL" || $net eq [$port getNet] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [iterm_name $core_pin]]
      set master_clock [lindex [clock_names $pin] 0]
      if {$master_clock eq ""} {
        fail "no clock reaches [get_full_name $pin]"
      }
      lassign [trace_net $net $master_clock] pad_name gate cells inverted
      lassign [location $core_pin] x y
      set group "[get_name $clock] at [clean [iterm_name $core_pin]]"
      add_sink branch $group $master_clock [latency $pin $inverted] $cells $x $y
    }
  }
}

# Write one row a group
set handle [open $::env(SKEW_CSV) w]
puts $handle "mode,corner,table,group,clock,sinks,min_ns,mean_ns,max_ns,spread_ns,levels_min,levels_max,x_um,y_um"
foreach key [lsort [dict keys $groups]] {
  lassign $key table group clock
  set sinks [dict get $groups $key]
  set values [lmap sink $sinks {lindex $sink 0}]
  set levels [lmap sink $sinks {lindex $sink 1}]
  set count [llength $sinks]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double($count)}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]] / double($count)}]
  puts $handle [format "%s,%s,%s,\"%s\",%s,%d,%.4f,%.4f,%.4f,%.4f,%d,%d,%.0f,%.0f" $mode $corner $table \
    $group $clock $count $low $mean $high [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $x $y]
  if {$table in {overall branch}} {
    puts [format "clock_skew: %-60s %5d sinks %7.3f to %7.3f ns" $group $count $low $high]
  }
}
close $handle
puts "clock_skew: wrote $::env(SKEW_CSV)"
