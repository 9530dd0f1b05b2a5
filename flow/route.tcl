# ------------------------------------------------------------------
# route.tcl    Global route of the placement, for congestion
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage place

set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router may otherwise squeeze closer tracks onto the upper layers
# as a last resort, which would hide overflow at the real pitch. A
# report left by an earlier run is removed, since only one with
# overflow is written.
file mkdir $flow_dir/route
set report $flow_dir/route/congestion.rpt
file delete -force $report
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $report

# Each congested tile is one marker in the report
set overflow 0
if {[file exists $report]} {
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[string match *violation* [string tolower $line]] || [string match *overflow* [string tolower $line]]} {
      incr overflow
    }
  }
  close $handle
}
puts "route: $overflow congested tiles"
write_guides $flow_dir/route/oneonta.guide

save_stage route
if {$overflow > 0} {
  error "global route overflows in $overflow tiles, see $report"
}
