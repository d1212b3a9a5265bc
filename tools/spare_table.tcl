# Spare cell table

source [file dirname [info script]]/../flow/scripts/common.tcl

set failures 0

proc fail {message} {
  puts "spare_table: FAIL: $message"
  incr ::failures
}

proc stop {message} {
  puts "spare_table: FAIL: $message"
  exit 1
}

foreach name {REPORT_DB SPARE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(REPORT_DB)
set out_dir $::env(SPARE_DIR)
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set csv_file $out_dir/spares.csv
set type_file $out_dir/spare_types.csv
set rst_file $out_dir/spares.rst
file mkdir $out_dir
file delete -force $csv_file $type_file $rst_file

# Read the layout and the typical timing views, which tell the registers apart
if {![file readable $database]} {
  stop "$database cannot be read"
}
puts "spare_table: reading $database"
if {[catch {
  read_db $database
  read_timing_views typ
} message]} {
  stop "cannot read the layout or its timing views: $message"
}
set block [ord::get_db_block]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Index the registers and their clock pins
array set register {}
foreach inst [all_registers -cells] {
  set register([[sta::sta_to_db_inst $inst] getName]) 1
}
array set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  set register_clock_pin([iterm_name [sta::sta_to_db_pin $pin]]) 1
}
puts "spare_table: [array size register] registers"

# Find the spares and parse their names
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_([0-9]+)_(.+)$} $name -> column row rest]} {
    fail "$name does not name its cluster as spare_<column>_<row>_<kind><index>"
    continue
  }
  if {![regexp {^(.+)_([0-9]+)$} $rest -> kind index] && ![regexp {^([a-z]+)([0-9]+)$} $rest -> kind index]} {
    fail "$name does not end in <kind><index>"
    continue
  }
  lassign [lmap number [list $column $row $index] {scan $number %d}] column row index
  set master [[$inst getMaster] getName]
  set role gate
  if {$master in $tie_masters} {
    set role tie
  } elseif {[info exists register($name)]} {
    set role flop
  }
  lappend spares [list $inst $column $row $kind $index $role]
}
if {[llength $spares] == 0} {
  stop "$database holds no spare cell (no instance named spare_*)"
}
set clusters [lsort -unique [lmap spare $spares {list [lindex $spare 1] [lindex $spare 2]}]]
puts "spare_table: [llength $spares] spare cells in [llength $clusters] clusters"

proc cluster_of {name} {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_} $name -> column row]} {
    return "[scan $column %d] [scan $row %d]"
  }
  return ""
}

# Check that every input is tied to a tie cell, the flops' clock pins aside
puts "spare_table: checking inputs"
set tied 0
set tied_elsewhere 0
foreach spare $spares {
  lassign $spare inst column row kind index role
  if {$role eq "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [info exists register_clock_pin([iterm_name $iterm])]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[iterm_name $iterm] is not connected"
      continue
    }
    set tie ""
    set drivers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
        if {[[[$other getInst] getMaster] getName] in $tie_masters} {
          set tie [$other getInst]
        }
      }
    }
    if {$tie eq "" || $drivers != 1 || [llength [$net getBTerms]] > 0} {
      fail "[iterm_name $iterm] is on [$net getName], which no tie cell alone drives"
      continue
    }
    incr tied
    if {[cluster_of [$tie getName]] ne "$column $row"} {
      incr tied_elsewhere
    }
  }
}
puts "spare_table: $tied inputs tied, $tied_elsewhere of them to a tie cell outside their own cluster"

# Check that every output is open
puts "spare_table: checking outputs"
set open_outputs 0
foreach spare $spares {
  lassign $spare inst column row kind index role
  if {$role eq "tie"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      fail "[iterm_name $iterm] is not open: [$net getName] has [expr {[llength [$net getITerms]] - 1}]\
        other pins and [llength [$net getBTerms]] ports"
      continue
    }
    incr open_outputs
  }
}
puts "spare_table: $open_outputs outputs open"

# Walk up from each spare flop's clock pin through buffers and inverters to a net that also
# clocks ordinary registers or feeds another clock buffer
proc clock_join {iterm} {
  set net [$iterm getNet]
  set came_from [$iterm getInst]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set registers 0
    set buffers 0
    set driver ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[$other isOutputSignal]} {
        set driver $inst
        continue
      }
      if {$inst eq $came_from || [string match spare_* [$inst getName]]} {
        continue
      }
      if {[info exists ::register_clock_pin([iterm_name $other])]} {
        incr registers
      } elseif {[clock_buffer $inst]} {
        incr buffers
      }
    }
    if {$registers > 0 || $buffers > 0} {
      return [list [$net getName] $level $registers $buffers]
    }
    if {$driver eq "" || ![clock_buffer $driver]} {
      return ""
    }
    set came_from $driver
    set net [[single_input $driver] getNet]
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# A clock buffer has one input and drives a clock net or register clock pins
proc clock_buffer {inst} {
  if {[info exists ::register([$inst getName])] || [$inst isPad] || [$inst isBlock]
      || [single_input $inst] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[info exists ::register_clock_pin([iterm_name $load])]} {
        return 1
      }
    }
  }
  return 0
}

puts "spare_table: checking the spare flops' clocks"
set flop_count 0
foreach spare $spares {
  lassign $spare inst column row kind index role
  if {$role ne "flop"} {
    continue
  }
  incr flop_count
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[info exists register_clock_pin([iterm_name $iterm])]} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] != 1} {
    fail "[$inst getName] has [llength $clock_pins] clock pins"
    continue
  }
  set iterm [lindex $clock_pins 0]
  if {[$iterm getNet] eq "NULL"} {
    fail "[iterm_name $iterm] is not connected"
    continue
  }
  set join [clock_join $iterm]
  if {$join eq ""} {
    fail "[iterm_name $iterm] is on [[$iterm getNet] getName], which reaches no net of the register clock tree"
    continue
  }
  lassign $join net_name level registers buffers
  set clock_net([$inst getName]) [[$iterm getNet] getName]
  dict incr join_levels $level
}
if {$flop_count == 0} {
  fail "no spare flop (no spare register) in $database"
} elseif {[info exists join_levels]} {
  set joined [tcl::mathop::+ {*}[dict values $join_levels]]
  puts "spare_table: $joined of $flop_count spare flops join the register clock tree, by level above\
    their pin: [join [lmap {level count} [lsort -stride 2 -integer $join_levels] {format "%d: %d" $level $count}] ", "]"
}

if {$failures > 0} {
  puts "spare_table: FAIL: $failures problems, no table written"
  exit 1
}

# Sort by cluster, kind and index
proc compare_rows {first second} {
  foreach position {0 1 2 3} {
    set a [lindex $first $position]
    set b [lindex $second $position]
    set order [expr {[string is integer -strict $a] && [string is integer -strict $b] ? $a - $b \
      : [string compare $a $b]}]
    if {$order != 0} {
      return $order
    }
  }
  return 0
}

set rows {}
foreach spare $spares {
  lassign $spare inst column row kind index role
  set box [$inst getBBox]
  lappend rows [list $column $row $kind $index [[$inst getMaster] getName] [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $role]
}
set rows [lsort -command compare_rows $rows]

# Count by cell type
set type_counts [dict create]
foreach entry $rows {
  dict incr type_counts [lindex $entry 4]
}

# Write the tables
set source "Written by tools/spare_table.tcl (make spare-table) from [file tail $database]"
set handle [open $csv_file w]
puts $handle "# $source"
puts $handle "cell,name,x_um,y_um,orientation,cluster_column,cluster_row,role"
foreach entry $rows {
  lassign $entry column row kind index master name x y orient role
  puts $handle [join [list $master $name $x $y $orient $column $row $role] ,]
}
close $handle

set handle [open $type_file w]
puts $handle "# $source"
puts $handle "cell,count"
dict for {master count} [lsort -stride 2 $type_counts] {
  puts $handle "$master,$count"
}
puts $handle "total,[llength $rows]"
close $handle

set handle [open $rst_file w]
puts $handle ".. $source"
puts $handle ""
puts $handle ".. list-table:: Spare cells by type"
puts $handle "   :header-rows: 1"
puts $handle ""
puts $handle "   * - cell"
puts $handle "     - count"
dict for {master count} [lsort -stride 2 $type_counts] {
  puts $handle "   * - ``$master``"
  puts $handle "     - $count"
}
puts $handle "   * - all, in [llength $clusters] clusters"
puts $handle "     - [llength $rows]"
puts $handle ""
puts $handle ".. list-table:: Spare cells by cluster, lower left corners"
puts $handle "   :header-rows: 1"
puts $handle ""
foreach heading {cell name "x (um)" "y (um)" orientation cluster} {
  puts $handle "   [expr {$heading eq "cell" ? "* -" : "  -"}] $heading"
}
foreach entry $rows {
  lassign $entry column row kind index master name x y orient role
  puts $handle "   * - ``$master``"
  puts $handle "     - ``$name``"
  puts $handle "     - $x"
  puts $handle "     - $y"
  puts $handle "     - $orient"
  puts $handle "     - $column, $row"
}
close $handle

dict for {master count} [lsort -stride 2 $type_counts] {
  puts [format "spare_table: %-18s %4d" $master $count]
}
puts "spare_table: wrote $csv_file, $type_file and $rst_file"
