# Chervil-BPM antenna margin of the sign-off ECO
#
# The kit's deck on the finished GDS, which credits no diode of 0.16 um2 or
# less, read a cumulative ratio of 200.7 on a net that check_antennas read at 199.99 against
# its limit of 200, and repair_antennas -ratio_margin did not take that net on detailed
# routes. The ECO session therefore raises every layer's antenna area factor by 1/0.9 before
# its first antenna check, so that its checks and repairs treat a ratio of 90% of a limit as
# a violation. The antenna checker reads the rules once, at its first use in a session, so
# the factors go back to the kit's values before each database is written and the checker
# keeps the raised ones. The check session reads the kit's own rules.
set antenna_margin_percent 10
set antenna_factors [dict create]

proc raise_antenna_factors {} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set factor [expr {[$rule hasAreaFactor] ? [$rule getAreaFactor] : 1.0}]
    if {![dict exists $::antenna_factors [$layer getName]]} {
      dict set ::antenna_factors [$layer getName] $factor
    }
    set kit [dict get $::antenna_factors [$layer getName]]
    $rule setAreaFactor [expr {$kit / (1.0 - $::antenna_margin_percent / 100.0)}] [$rule isAreaFactorDiffUseOnly]
  }
  if {[dict size $::antenna_factors] == 0} {
    error "no layer has an antenna rule: the antenna margin cannot be set"
  }
}

proc restore_antenna_factors {} {
  dict for {name factor} $::antenna_factors {
    set layer [[ord::get_db_tech] findLayer $name]
    set rule [$layer getDefaultAntennaRule]
    $rule setAreaFactor $factor [$rule isAreaFactorDiffUseOnly]
  }
}

# Write a database with the kit's antenna rules in it
proc write_plain_db {path} {
  restore_antenna_factors
  write_db $path
  raise_antenna_factors
}
