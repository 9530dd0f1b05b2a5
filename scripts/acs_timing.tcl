# ------------------------------------------------------------------
# acs_timing.tcl    Worst path between the Viterbi path metrics
# ------------------------------------------------------------------

# The flow settings read the core side, which timing does not use
if {![info exists ::env(CORE_SIDE)]} {
  set ::env(CORE_SIDE) 0
}
source [file join $::env(ACS_ROOT) flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_liberty {
  read_liberty $lib
}
read_def $::env(ACS_DEF)
read_sdc $::env(ACS_SDC)
source $rc_script
estimate_parasitics -placement

# ==================================================================
# Path-metric registers
# ==================================================================

set metrics [get_cells $::env(ACS_PATTERN)]
puts "acs: [llength $metrics] path-metric registers"
set clock_pins [get_pins -of_objects $metrics -filter "direction == input && is_clock"]
set data_pins {}
foreach cell $metrics {
  lappend data_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
}

# ==================================================================
# Worst loop path
# ==================================================================

set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "acs: no timed path between the path metrics"
  exit 1
}
# The path object is read before the report, which replaces it
set slack [get_property [lindex $paths 0] slack]
report_checks -from $clock_pins -to $data_pins -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew}
puts [format "acs: clock period %.3f ns" [get_property [get_clocks core_clk] period]]
puts [format "acs: worst slack %.3f ns" $slack]
