# Chervil-BPM timing model of one corner

source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set final_dir $build_dir/final
set spef_file $final_dir/${design_name}_$corner.spef
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}
set liberty_file $final_dir/${design_name}_$corner.lib
if {[info exists ::env(LIBERTY_FILE)]} {
  set liberty_file $::env(LIBERTY_FILE)
}
read_db $::env(DATABASE)
read_timing_views $corner

# Drop the board's driving cell, because write_timing_model would count it into every arc
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}

# Drop the forwarded clock and its budgets. As a generated clock, clk_out would become its own
# related pin; without it, clk_out gets its arcs from the clk_adc edges.
rename create_generated_clock board_generated_clock
proc create_generated_clock {args} {}
rename set_output_delay board_output_delay
proc set_output_delay {args} {
  if {[lsearch -exact $args clk_out] < 0} {
    board_output_delay {*}$args
  }
}
rename set_clock_uncertainty board_clock_uncertainty
proc set_clock_uncertainty {args} {
  if {![string match {*clk_out*} $args]} {
    board_clock_uncertainty {*}$args
  }
}
read_sdc constraints/${design_name}_func.sdc

read_spef $spef_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

puts "timing model: $corner corner, parasitics $spef_file"
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $liberty_file

# Keep only the clk_out edges that the inverting clock path makes: a rising clk_adc edge gives
# a falling clk_out and a falling edge a rising one. write_timing_model fills the other sense
# of each arc with values that no path has, some of them negative.
set handle [open $liberty_file]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set in_pin 0
set edge ""
set skipping 0
set dropped 0
foreach line $lines {
  if {$skipping} {
    set skipping [expr {![regexp {^\s*\}$} $line]}]
    continue
  }
  if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
    set in_pin [expr {$pin eq "clk_out"}]
  }
  regexp {timing_type : (rising|falling)_edge;} $line -> edge
  if {$in_pin && [regexp {^\s*(cell_rise|rise_transition|cell_fall|fall_transition)\(} $line -> table]} {
    set sense [expr {[string match *rise* $table] ? "rising" : "falling"}]
    if {$sense eq $edge} {
      set skipping 1
      incr dropped
      continue
    }
  }
  lappend kept $line
}
if {$dropped != 4} {
  error "timing model: expected 4 tables of the wrong sense on clk_out, found $dropped"
}

# Sort the timing groups of each pin by their text. write_timing_model orders the groups of a
# pin by the memory addresses of their clock edges, so the rising and falling clk_adc groups on
# clk_out, and the clk_adc and sclk groups on rst_n, swap places from one session to the next.
set sorted {}
set groups {}
set depth 0
foreach line $kept {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      lappend groups [join $group "\n"]
    }
    continue
  }
  lappend sorted {*}[lsort $groups] $line
  set groups {}
}
if {$depth != 0 || [llength $groups] > 0} {
  error "timing model: $liberty_file ends inside a timing group"
}

set handle [open $liberty_file w]
puts -nonewline $handle [join $sorted "\n"]
close $handle
puts "timing model: wrote $liberty_file"
