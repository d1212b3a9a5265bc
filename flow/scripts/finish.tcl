# Chervil-BPM finishing and hand-off views

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/supply_pins.tcl

load_stage eco slow
set block [ord::get_db_block]
check_decaps finish
check_supply_pins finish
set final_dir $build_dir/final
file mkdir $final_dir
set stage_start [clock seconds]

proc elapsed {start} {
  set seconds [expr {[clock seconds] - $start}]
  return [format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# Run a helper program with its output in a log of its own
proc run_logged {name args} {
  set log $::final_dir/$name.log
  set start [clock seconds]
  puts "finish: $name"
  if {[catch {exec {*}$args >& $log} message]} {
    error "finish: $name failed ($message); see $log"
  }
  set handle [open $log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(stream|fill|timing model):} $line]} {
      puts $line
    }
  }
  close $handle
  puts "finish: $name done in [elapsed $start] (min:s)"
}

# Save the database, DEF and netlist ahead of extraction, which drops the router's patches.
# The database takes its final name only once the GDS is written, so that make never sees a
# half-finished stage. The netlist keeps the pads and leaves out fillers, bond pads and I/O
# spacers, which have no function.
puts "finish: renamed [rename_nets_apart] nets that shared a name with an instance"

set saved_db $final_dir/incomplete.odb
write_db $saved_db
write_def $final_dir/$design_name.def
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $final_dir/$design_name.v
puts "finish: wrote the database, DEF and netlist"

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef
puts "finish: wrote the abstract"

# Extract the wiring once and write each corner's file with sign-off's capacitance scale
set start [clock seconds]
extract_corner_parasitics $final_dir/$design_name {slow typ fast} {slow}
puts "finish: extraction done in [elapsed $start] (min:s)"

# Write each corner's timing model in a session of its own, because with several corners
# loaded every model takes the slow corner's clock-to-output
foreach corner {slow typ fast} {
  run_logged timing_model_$corner env CORNER=$corner DATABASE=$saved_db BUILD_DIR=$build_dir \
    openroad -exit -no_init -threads $thread_count [file dirname [info script]]/timing_model.tcl
}

# Find the keep-out by its fill blockages
set keepout_boxes {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction isFillObstruction]} {
    set box [$obstruction getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.3f [ord::dbu_to_microns $value]
    }]
    if {$corners ni $keepout_boxes} {
      lappend keepout_boxes $corners
    }
  }
}
if {[llength $keepout_boxes] == 0} {
  error "finish: the database holds no fill blockage for the keep-out"
}
puts "finish: fill blockages [join $keepout_boxes {; }]"

# Stream the layout with the kit's cell, pad and SRAM layouts
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set gds_files [list $library_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $library_dir/sg13g2_io/gds/sg13g2_io.gds $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}
set streamed_gds $final_dir/${design_name}_unfilled.gds
run_logged gds_stream klayout -zz -rd design_name=$design_name \
  -rd def_file=$final_dir/$design_name.def -rd out_file=$streamed_gds \
  -rd tech_file=$platform_dir/sg13g2.lyt -rd map_file=$platform_dir/sg13g2.map \
  -rd lef_files=[join [concat $platform_dir/lef/sg13g2_tech.lef $lef_files]] \
  -rd gds_files=[join $gds_files] \
  -rd allow_empty=[platform_setting GDS_ALLOW_EMPTY] \
  -r [file dirname [info script]]/stream_gds.py

# Draw the seal ring with the kit's generator. It lays the height argument along x, so the
# die's sides are passed crosswise.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set klayout_path $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
run_logged seal_ring env PDK=ihp-sg13g2 KLAYOUT_PATH=$klayout_path \
  klayout -n sg13g2 -zz -rd width=$die_height -rd height=$die_width \
  -rd output=[file normalize $final_dir/sealring.gds] -r $klayout_path/tech/scripts/sealring.py

# Merge the seal ring and fill the die
run_logged gds_fill klayout -zz -rd design_name=$design_name -rd input_file=$streamed_gds \
  -rd seal_file=$final_dir/sealring.gds -rd output_file=$final_dir/$design_name.gds \
  -rd keepout_boxes=[join $keepout_boxes {;}] \
  -r [file dirname [info script]]/gds_fill.py
file delete $streamed_gds
file rename -force $saved_db $final_dir/$design_name.odb

set size [expr {[file size $final_dir/$design_name.gds] / 1e6}]
puts [format "finish: wrote %s (%.0f MB) in %s (min:s)" $final_dir/$design_name.gds $size \
  [elapsed $stage_start]]
