# ------------------------------------------------------------------
# place.tcl    Buffering, legal placement and the netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage stitch
set_dont_use $dont_use_cells

# ==================================================================
# Repair
# ==================================================================

# Slew, load and fanout limits. This also gives scan_en and the long
# scan hops their buffers.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts [format "place: worst setup slack %.3f ns, total %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]

save_stage place
write_verilog $flow_dir/place/oneonta.v
