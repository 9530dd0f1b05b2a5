# ------------------------------------------------------------------
# ring_timing.tcl    Register ring pin timing for a chip-to-chip chain
# ------------------------------------------------------------------

if {![info exists ::env(CORE_SIDE)]} {
  set ::env(CORE_SIDE) 0
}
source [file join $::env(RING_ROOT) flow settings.tcl]

set corner $::env(RING_CORNER)
if {$corner eq "slow"} {
  set libraries $slow_liberty
} else {
  set libraries $fast_liberty
}
foreach lib $libraries {
  read_liberty $lib
}
read_liberty [file join $::env(RING_ROOT) views bondpad_70x70.lib]
# A sign-off run's database, or a release's final DEF
if {[info exists ::env(RING_DEF)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(RING_DEF)
} else {
  read_db $::env(RING_ODB)
}
read_spef $::env(RING_SPEF)
set ::clock_tree_built 1
read_sdc [file join $::env(RING_ROOT) constraints func.sdc]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ==================================================================
# Clock to ring_do
# ==================================================================

# ring_clk is created at its pin, so the arrival at ring_do is the
# clock-to-output with the 10 pF board load
proc output_arrival {side} {
  set paths [find_timing_paths -to [get_ports ring_do] -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "ring: no timed path to ring_do"
    exit 1
  }
  set point [lindex [get_property [lindex $paths 0] points] end]
  return [get_property $point arrival]
}

set output_max [output_arrival max]
set output_min [output_arrival min]
report_checks -to [get_ports ring_do] -path_delay min_max -format full_clock_expanded

# ==================================================================
# Slack at the ring inputs
# ==================================================================

# The slack of each check and the input delay that the SDC gave it
set inputs [get_ports {ring_di ring_frame}]
proc input_check {side} {
  set paths [find_timing_paths -from $::inputs -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "ring: no timed path from the ring inputs"
    exit 1
  }
  set path [lindex $paths 0]
  set port_delay [get_property [lindex [get_property $path points] 0] arrival]
  return [list [get_property $path slack] $port_delay]
}

lassign [input_check max] setup_slack setup_delay
lassign [input_check min] hold_slack hold_delay
report_checks -from $inputs -path_delay min_max -format full_clock_expanded

# ==================================================================
# Chain of two chips at this corner
# ==================================================================

# The next chip's inputs see this chip's ring_do in place of the SDC's
# input delays, with no board delay
set chain_setup [expr {$setup_slack + $setup_delay - $output_max}]
set chain_hold  [expr {$hold_slack - $hold_delay + $output_min}]

puts [format "ring: corner %s" $corner]
puts [format "ring: ring_do clock-to-output max %.3f ns" $output_max]
puts [format "ring: ring_do clock-to-output min %.3f ns" $output_min]
puts [format "ring: input setup slack %.3f ns at an input delay of %.3f ns" $setup_slack $setup_delay]
puts [format "ring: input hold slack %.3f ns at an input delay of %.3f ns" $hold_slack $hold_delay]
puts [format "ring: chain setup margin %.3f ns" $chain_setup]
puts [format "ring: chain hold margin %.3f ns" $chain_hold]
if {$chain_setup < 0.0 || $chain_hold < 0.0} {
  puts "ring: a chain of two chips fails at the $corner corner"
  exit 1
}
