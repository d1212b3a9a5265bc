# Shared stage settings

set design_name bpm_chip
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir build/$design_name
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

set thread_count 8
if {[info exists ::env(NUM_CORES)]} {
  set thread_count $::env(NUM_CORES)
}
set_thread_count $thread_count

# Macros and routing layers
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist}
set signal_layer_bottom Metal2
set signal_layer_top Metal5

# Physical views
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}

# Timing views by corner
set liberty_files(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty_files(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set liberty_files(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend liberty_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend liberty_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  lappend liberty_files(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

set sdc_files [list constraints/${design_name}_flow.sdc]
if {[info exists ::env(SDC_FILES)]} {
  set sdc_files $::env(SDC_FILES)
}

# Read a platform setting from its config.mk
proc platform_setting {name} {
  set handle [open $::platform_dir/config.mk]
  set text [regsub -all {\\\n} [read $handle] " "]
  close $handle
  if {![regexp -line "^export $name \\??= *(.*)$" $text -> value]} {
    error "$name is not set in the platform's config.mk"
  }
  return [string trim $value]
}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  foreach file $::lef_files {
    read_lef $file
  }
}

proc read_timing_views {{corners {slow fast typ}}} {
  if {[llength $corners] == 0} {
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::liberty_files($corner) {
      read_liberty -corner $corner $file
    }
  }
}

proc read_constraints {} {
  foreach file $::sdc_files {
    if {![file exists $file]} {
      error "constraint file $file is missing"
    }
    read_sdc $file
  }
}

proc stage_database {stage} {
  return $::build_dir/$stage/$stage.odb
}

proc load_stage {stage {corners {slow fast typ}}} {
  set database [stage_database $stage]
  if {![file exists $database]} {
    error "$database is missing; run the $stage stage first"
  }
  puts "Reading $database"
  read_db $database
  read_timing_views $corners
}

proc save_stage {stage} {
  set database [stage_database $stage]
  file mkdir [file dirname $database]
  write_db $database
  puts "Wrote $database"
}

# Rename each net that shares its name with an instance, because a Verilog netlist cannot
# hold both. Inserted buffers and their nets can end up with one name.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL"} {
        append new_name _x
      }
      $net rename $new_name
      incr count
    }
  }
  return $count
}

# Sign-off extracts the slow corner with maximum RC and the fast one with minimum RC. Its
# SPEF holds the nominal extraction under a capacitance unit of 1.12 pF at slow and 0.88 pF
# at fast, with the resistances and the kit's 20 ohm vias unscaled, so the flow scales
# capacitance alone, in estimates and extraction alike.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Set the platform's wire RC and the technology LEF's via resistance for one corner
proc set_corner_rc {corner} {
  set handle [open $::platform_dir/setRC.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if {![regexp {^set_(layer|wire)_rc } $line] || [string match "* -via *" $line]} {
      continue
    }
    set command {}
    set previous ""
    foreach word $line {
      if {$previous eq "-capacitance"} {
        set word [expr {$word * $::capacitance_scale($corner)}]
      }
      lappend command $word
      set previous $word
    }
    {*}$command -corner $corner
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] -corner $corner
    }
  }
}

# Extract the routed wires, write each corner's SPEF as sign-off scales it and annotate the
# loaded corners with theirs
proc extract_corner_parasitics {spef_prefix corners {loaded_corners ""}} {
  if {$loaded_corners eq ""} {
    set loaded_corners $corners
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set nominal ${spef_prefix}_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set unit [format "*C_UNIT %g PF" $::capacitance_scale($corner)]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text $unit corner_text] != 1} {
      error "$nominal has no capacitance unit line of 1 PF"
    }
    set handle [open ${spef_prefix}_$corner.spef w]
    puts -nonewline $handle $corner_text
    close $handle
    if {$corner in $loaded_corners} {
      read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
  }
}

# Count the decoupling cells in the block
proc decap_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Stop when a stage has lost or added decaps since the route stage placed them. They stand
# locked in the rows, and any placed after detailed routing could break Metal1 spacing.
proc check_decaps {stage} {
  set property [odb::dbIntProperty_find [ord::get_db_block] decap_count]
  if {$property eq "NULL"} {
    error "$stage: the database carries no decap count from the route stage"
  }
  set placed [$property getValue]
  set count [decap_count]
  puts "$stage: $count decap cells, $placed placed at the route stage"
  if {$count != $placed} {
    error "$stage: the database holds $count decap cells where the route stage placed $placed"
  }
}

