# ------------------------------------------------------------------
# views.tcl    Abstract, constraints and timing models for hand-off
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

set view      $::env(FLOW_VIEW)
set views_dir $flow_dir/views
set final     $flow_dir/final
set sdc_dir   [file dirname $::env(FLOW_SDC)]
file mkdir $views_dir

# ==================================================================
# Typical corner
# ==================================================================

set typical_liberty [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

# ==================================================================
# Constraints
# ==================================================================

# A mode file with every sourced file written in its place, so that
# it stands on its own outside the repository
proc flat_sdc {path} {
  set lines {}
  set handle [open $path]
  foreach line [split [read -nonewline $handle] \n] {
    set pattern {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$}
    if {[regexp $pattern $line -> name]} {
      lappend lines [flat_sdc [file join [file dirname $path] $name]]
    } elseif {[regexp {^\s*source\s} $line]} {
      error "$path: cannot resolve '$line'"
    } else {
      lappend lines $line
    }
  }
  close $handle
  return [join $lines \n]
}

proc write_text {path text} {
  set handle [open $path w]
  puts $handle $text
  close $handle
}

# ==================================================================
# Abstract and mode constraints
# ==================================================================

if {$view eq "abstract"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_db $final/oneonta.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/oneonta.lef
  puts "views: abstract written"

  foreach mode $timing_modes {
    write_text $views_dir/$mode.sdc [flat_sdc $sdc_dir/$mode.sdc]
  }

  # The models are written without the board's input drivers. A driving
  # cell on the clock port would add its delay to every arc of the
  # model and hide hold at the next level.
  set kept {}
  foreach line [split [flat_sdc $sdc_dir/func.sdc] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  file mkdir $views_dir/model
  write_text $views_dir/model/func.sdc [join $kept \n]
  puts "views: constraints of $timing_modes written"
  exit
}

# ==================================================================
# Timing model
# ==================================================================

# One corner a session. With more corners loaded, a model can take the
# slow corner's clock-to-output at the fast one.
switch -- $view {
  slow    { set liberty $slow_liberty }
  typical { set liberty $typical_liberty }
  fast    { set liberty $fast_liberty }
  default { error "unknown view $view" }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty {
  read_liberty $lib
}
read_db $final/oneonta.odb

set clock_tree_built 1
read_sdc $views_dir/model/func.sdc
set_propagated_clock [all_clocks]

# The rules hold one extraction model, so the one SPEF serves every
# corner.
read_spef $final/oneonta.spef

puts [format "views: %s setup %.3f ns, hold %.3f ns" $view \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name oneonta_$view $views_dir/oneonta_$view.lib
puts "views: $view timing model written"
