# ------------------------------------------------------------------
# timing.tcl    Slow-corner timing after placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage place
estimate_parasitics -placement

# Clocks are still ideal here. The constraints carry the 5% derates
# and the 3% setup uncertainty.
require_constraints

set reports $flow_dir/timing
set worst_setup [sta::worst_slack -max]
set total_setup [sta::total_negative_slack -max]
set worst_hold  [sta::worst_slack -min]
set total_hold  [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count $path_count -format end > $reports/setup_endpoints.txt
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} \
  -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count $path_count -format end > $reports/hold_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

set handle [open $reports/summary.txt w]
puts $handle [format "worst setup slack  %8.3f ns" $worst_setup]
puts $handle [format "total setup slack  %8.3f ns" $total_setup]
puts $handle [format "worst hold slack   %8.3f ns" $worst_hold]
puts $handle [format "total hold slack   %8.3f ns" $total_hold]
close $handle
puts [format "timing: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" \
  $worst_setup $total_setup $worst_hold $total_hold]
