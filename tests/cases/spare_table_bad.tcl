# Broken spare cells for the spare table

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc first_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Pick three spare gates and one spare flop
set gates {}
set flop ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_dfrbp_1" && $flop eq ""} {
    set flop $inst
  } elseif {$master ni {sg13g2_dfrbp_1 sg13g2_tielo sg13g2_tiehi} && [llength $gates] < 3} {
    lappend gates $inst
  }
}
if {[llength $gates] < 3 || $flop eq ""} {
  error "$::env(CHECK_DB) holds too few spare cells to break"
}
lassign $gates cut driver load

# Lift dont_touch, which the flow sets on spare gates and their tie nets
foreach inst [concat $gates [list $flop]] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Cut an input from its tie cell
set iterm [first_input $cut]
puts "Cutting [$cut getName]/[[$iterm getMTerm] getName]"
$iterm disconnect

# Let one spare drive another
set net [odb::dbNet_create $block spare_table_bad_load]
set output [first_output $driver]
set input [first_input $load]
$output connect $net
$input disconnect
$input connect $net
puts "Driving [$load getName]/[[$input getMTerm] getName] from [$driver getName]/[[$output getMTerm] getName]"

# Move a spare flop's clock onto its tie net
set clock [$flop findITerm CLK]
set tie_net [[$flop findITerm D] getNet]
$clock disconnect
$clock connect $tie_net
puts "Moving [$flop getName]/CLK onto [$tie_net getName]"
write_db $::env(BAD_DB)
puts "Wrote $::env(BAD_DB)"

# Remove every spare for the empty case
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $::env(EMPTY_DB)
puts "Wrote $::env(EMPTY_DB)"
