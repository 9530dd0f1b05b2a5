# ------------------------------------------------------------------
# gplace.tcl    Global placement around the fixed macros
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage pdn
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

require_constraints
report_worst_slack -max -digits 3
report_tns -digits 3
puts [format "gplace: worst setup slack %.3f ns" [sta::worst_slack -max]]

save_stage gplace
