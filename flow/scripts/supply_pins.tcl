# Chervil-BPM check that every supply pin of every instance is on a supply net

# global_connect passes over dont_touch instances, and a cell whose supply pins are on no net
# is left out of the grid that sign-off checks, so the stages fail on any such pin
proc check_supply_pins {stage} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set sig_type [[$term getMTerm] getSigType]
      if {$sig_type ne "POWER" && $sig_type ne "GROUND"} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $sig_type} {
        lappend open_pins [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "$stage: [llength $open_pins] supply pins on no supply net of their kind, such as\
      [join [lrange $open_pins 0 4] {, }]"
  }
  puts "$stage: every supply pin is on a supply net of its kind"
}
