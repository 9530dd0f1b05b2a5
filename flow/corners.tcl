# ------------------------------------------------------------------
# corners.tcl    Timing scenes of every mode at both corners
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

set sdc_dir [file dirname $::env(FLOW_SDC)]

# ==================================================================
# Views and scenes
# ==================================================================

# Both corners are read into one session, and each mode gets a scene
# at each corner (func_slow, shift_fast and so on).
proc read_mode_constraints {} {
  foreach mode $::timing_modes {
    read_sdc -mode $mode $::sdc_dir/$mode.sdc
  }
}

proc open_scenes {stage} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib [concat $::slow_liberty $::fast_liberty] {
    read_liberty $lib
  }
  read_db $::flow_dir/$stage/oneonta.odb
  read_mode_constraints
  foreach mode $::timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_liberty
    define_scene ${mode}_fast -mode $mode -liberty $::fast_liberty
  }
  source $::rc_script
}

# Once the tree stands, the constraints are read again with the flag
# that the sign-off command's SDC procedures read, and every clock is propagated.
proc propagate_clocks {} {
  set ::clock_tree_built 1
  read_mode_constraints
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::timing_modes 0]
}

# ==================================================================
# Reports
# ==================================================================

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}

# One line a scene, written to the log and to a file
proc report_scenes {stage file} {
  set handle [open $file w]
  puts $handle [format "%-14s %10s %10s %10s %10s" scene setup_ns tns_ns hold_ns hold_tns_ns]
  foreach scene [scene_names] {
    set line [format "%-14s %10.3f %10.3f %10.3f %10.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    puts $handle $line
    puts "$stage: $line"
  }
  close $handle
}

# Markers in a report of the router's checker
proc count_markers {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}
