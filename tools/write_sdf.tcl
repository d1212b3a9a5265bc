# Delay file of one corner

source [file dirname [info script]]/../flow/scripts/common.tcl

proc fail {message} {
  puts "write_sdf: FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {SDF_DB SDF_CORNER SDF_PARASITICS SDF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SDF_CORNER)
if {![info exists liberty_files($corner)]} {
  fail "no timing views for the corner $corner"
}
set sdc_file constraints/${design_name}_func.sdc
foreach file [list $::env(SDF_DB) $::env(SDF_PARASITICS) $sdc_file {*}$liberty_files($corner)] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# Load the layout, the corner's Liberty and the sign-off parasitics
puts "write_sdf: $corner corner, [file normalize $::env(SDF_DB)]"
puts "write_sdf: Liberty [join [lmap file $liberty_files($corner) {file tail $file}] {, }]"
if {[catch {
  read_db $::env(SDF_DB)
  read_timing_views [list $corner]
  read_sdc $sdc_file
  read_spef $::env(SDF_PARASITICS)
} message]} {
  fail "cannot read the layout: $message"
}
set_propagated_clock [all_clocks]

# Refuse a driver without parasitics unless its net reaches only ports or nothing. The sign-off
# parasitics hold no wire between the pads and the ports, and the load cells of the clock tree
# and the spare gates leave their outputs open.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set open_drivers 0
set port_drivers 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    incr port_drivers
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "cannot find the unannotated driver $name"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    incr port_drivers
  } elseif {$loads == 0} {
    incr open_drivers
  } else {
    lappend missing $name
  }
}
puts "write_sdf: drivers without parasitics: $port_drivers on port nets, $open_drivers with no load,\
  [llength $missing] others"
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers of loaded nets have no parasitics, first [lrange $missing 0 4]"
}

# Report the corner's slack as a reference for the simulation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the delays with a dot divider, as the netlist names hold the hierarchy in escaped dots
write_sdf -corner $corner -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
puts "write_sdf: wrote $::env(SDF_OUT)"
