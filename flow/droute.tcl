# ------------------------------------------------------------------
# droute.tcl    Global route, antenna repair and detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_scenes cts
propagate_clocks
set_dont_use $dont_use_cells

set reports $flow_dir/droute
file mkdir $reports

# ==================================================================
# Global route
# ==================================================================

set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set report $reports/congestion.rpt
file delete -force $report
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $report
if {[file exists $report] && [file size $report] > 0} {
  error "global route of the tree stage overflows, see $report"
}

estimate_parasitics -global_routing
report_scenes droute $reports/global_route.txt

# Hold is repaired again on the global routes, where the wires first
# take the fast corner's few narrow ends below zero.
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes droute $reports/repaired.txt

# ==================================================================
# Antennas
# ==================================================================

# The diode is kept from repair and placement, so it is freed here
# alone.
unset_dont_use $antenna_cell
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set_dont_use $antenna_cell
check_placement -verbose

# ==================================================================
# Detailed route
# ==================================================================

detailed_route -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit -verbose 1

# The router's checker runs once more over the finished wires
drt::check_drc -output_file $reports/check.rpt
set violations [count_markers $reports/check.rpt]
puts "droute: $violations router violations"
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "droute: $antennas antenna violations"

save_stage droute
if {$violations > 0} {
  error "$violations router violations remain, see $reports/check.rpt"
}
