# ------------------------------------------------------------------
# eco.tcl    Drive strength ECO on the routed design
# ------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_scenes droute
propagate_clocks
set_dont_use $dont_use_cells

set reports $flow_dir/eco
file mkdir $reports

# ==================================================================
# Slew on extracted wires
# ==================================================================

# Pins over their slew limit, pad and bond pad pins aside. The
# board-facing pad pins are judged against their delay tables, not
# their Liberty limit. Nets
# that a mode holds constant keep their slew limit too, so the test
# ports' case analysis is lifted for the search and put back after it.
proc slew_violators {report} {
  foreach mode $::timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  report_check_types -max_slew -violators > $report
  propagate_clocks
  set pins {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set block [[[ord::get_db] getChip] getBlock]
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {![$master isPad] && ![$master isCover] && [lsearch $pins $name] < 0} {
      lappend pins $name
    }
  }
  close $handle
  return $pins
}

# The rules extract nominal wires, and sign-off times the slow corner
# with their capacitance 12% higher, so the limit is held with a margin.
set slew_limit [expr {(1.0 - $eco_slew_margin) * $max_slew_limit}]
set_max_transition $slew_limit [current_design]

extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/before.spef
read_spef $reports/before.spef
set violators [slew_violators $reports/slew_before.txt]
puts "eco: [llength $violators] pins over their slew limit"

# ==================================================================
# Stronger drivers
# ==================================================================

# Each net with a pin over its limit gets its driver two sizes up in
# the same family.
proc stronger_master {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> family strength]} {
    return ""
  }
  foreach size {2 4 8 16} {
    if {$size >= 4 * $strength} {
      set candidate [[ord::get_db] findMaster $family$size]
      if {$candidate ne "NULL"} {
        return $family$size
      }
    }
  }
  return ""
}

set block [[[ord::get_db] getChip] getBlock]
set resized {}
foreach name $violators {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore] || [lsearch $resized [$inst getName]] >= 0} {
      continue
    }
    set old [[$inst getMaster] getName]
    set new [stronger_master $old]
    if {$new eq ""} {
      error "eco: no stronger cell for [$inst getName] ($old)"
    }
    replace_cell [get_cells [$inst getName]] $new
    lappend resized [$inst getName]
    puts "eco: [$inst getName] $old to $new"
  }
}

# ==================================================================
# Legalize and reroute
# ==================================================================

# Only the resized cells move, so that the other wires stay.
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $resized [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  if {[lsearch $resized [$inst getName]] < 0 && [dict get $before [$inst getName]] eq [$inst getLocation]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch $touched $net] < 0} {
      lappend touched $net
    }
  }
}
puts "eco: [llength $resized] cells resized, [llength $touched] nets rerouted"

set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit -verbose 1
drt::check_drc -output_file $reports/check.rpt
set markers [count_markers $reports/check.rpt]
puts "eco: $markers router violations"
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "eco: $antennas antenna violations"
save_stage eco
if {$markers > 0} {
  error "$markers router violations after the ECO, see $reports/check.rpt"
}

# ==================================================================
# Check
# ==================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $reports/after.spef
read_spef $reports/after.spef
report_scenes eco $reports/scenes.txt
set remaining [slew_violators $reports/slew_after.txt]
puts "eco: [llength $remaining] pins over their slew limit after the ECO"
if {[llength $remaining] > 0} {
  error "eco: slew limits still missed at $remaining"
}
