# Cell list for the decap report

proc fail {message} {
  puts "decap_report: FAIL: $message"
  exit 1
}

foreach name {REPORT_DB CELL_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(REPORT_DB)
if {![file readable $database]} {
  fail "$database cannot be read"
}
puts "decap_report: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box {shape} {
  return [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
}

# Mark the clock tree cells, which drive a clock net and are neither pads nor registers
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isPad] && ![$inst isBlock]} {
      set clock_cell([$inst getName]) 1
    }
  }
}
puts "decap_report: $clock_nets clock nets"

# Write the core, rows, macros and the cells in rows
set handle [open $::env(CELL_LIST) w]
puts $handle "# Written by tools/decap_report.tcl from $database"
puts $handle [join [list core {*}[box [$block getCoreArea]]] "\t"]
foreach row [$block getRows] {
  puts $handle [join [list row [$row getName] {*}[box [$row getBBox]]] "\t"]
}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$inst isBlock]} {
    puts $handle [join [list macro [$inst getName] [$master getName] [$inst getOrient] \
      {*}[box [$inst getBBox]]] "\t"]
    continue
  }
  if {![string match CORE* $type] || ![$inst isPlaced]} {
    continue
  }
  set is_clock [info exists clock_cell([$inst getName])]
  dict incr counts $type
  puts $handle [join [list cell [$inst getName] [$master getName] $type [$inst getPlacementStatus] \
    $is_clock {*}[box [$inst getBBox]]] "\t"]
}
close $handle
dict for {type count} $counts {
  puts "decap_report: $count placed $type cells"
}
puts "decap_report: wrote $::env(CELL_LIST)"
