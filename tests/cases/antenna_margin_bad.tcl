# The sign-off ECO's antenna margin on a finished database that the kit's antenna deck fails
# but OpenROAD's check_antennas passes. Run twice: MARGIN_STEP=raise reads CHECK_DB, raises
# the factors and requires check_antennas to name nets, then writes the database with the
# kit's factors; MARGIN_STEP=plain reads that copy and requires the kit's factors and no
# violation.

source flow/scripts/antenna_margin.tcl
set step $::env(MARGIN_STEP)
set work $::env(MARGIN_WORK)
file mkdir $work

if {$step eq "raise"} {
  read_db $::env(CHECK_DB)
  raise_antenna_factors
  set count [check_antennas -report_file $work/margin.rpt]
  puts "antenna-margin-bad: $count nets within $antenna_margin_percent% of an antenna limit"
  if {$count == 0} {
    error "antenna-margin-bad: the margin found no net near its limit"
  }
  set handle [open $work/margin.rpt]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
  close $handle
  set names {}
  foreach {line name} $nets {
    lappend names $name
  }
  puts "antenna-margin-bad: nets [lsort $names]"
  write_plain_db $work/plain.odb
} elseif {$step eq "plain"} {
  read_db $work/plain.odb
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set factor [expr {[$rule hasAreaFactor] ? [$rule getAreaFactor] : 1.0}]
    if {$factor != 1.0} {
      error "antenna-margin-bad: [$layer getName] was written with area factor $factor"
    }
  }
  set count [check_antennas -report_file $work/plain.rpt]
  puts "antenna-margin-bad: $count nets over an antenna limit with the kit's factors"
  if {$count != 0} {
    error "antenna-margin-bad: the kit's rules found $count nets; this input is meant to pass them"
  }
} else {
  error "antenna-margin-bad: MARGIN_STEP is $step, not raise or plain"
}
