# Chervil-BPM hand-off parasitics of one corner

source [file dirname [info script]]/common.tcl

set corner $::env(VIEWS_CORNER)
set nominal $::env(VIEWS_NOMINAL_SPEF)
set output $::env(VIEWS_DIR)/${design_name}_$corner.spef
if {![info exists capacitance_scale($corner)]} {
  error "views: common.tcl gives no capacitance scale for the $corner corner"
}

# Scale the nominal extraction by its capacitance unit, as sign-off does, leaving resistance as it is
set handle [open $nominal]
set text [read $handle]
close $handle
set unit [format "*C_UNIT %g PF" $capacitance_scale($corner)]
if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit text] != 1} {
  error "views: $nominal is not a nominal extraction, it has no capacitance unit line of 1 PF"
}

# Replace the extraction's date with a fixed text, because write_spef gives the time of the run
# and the view would change with every rebuild of the layout
if {![regexp -line {^\*DATE (".*")$} $text -> date]} {
  error "views: $nominal has no *DATE line"
}
set fixed_date {*DATE "not recorded"}
if {[regsub -all -line {^\*DATE ".*"$} $text $fixed_date text] != 1} {
  error "views: $nominal has more than one *DATE line"
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $output with $unit and $fixed_date in place of $date"
