# ------------------------------------------------------------------
# fill.tcl    Filler cells, extraction and the final views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_scenes eco
propagate_clocks

set final $flow_dir/final
file mkdir $final

# ==================================================================
# Filler cells
# ==================================================================

# Plain fillers only, since the kit's decap cells break M1.b
filler_placement $filler_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $flow_dir/fill/check.rpt
set violations [count_markers $flow_dir/fill/check.rpt]
puts "fill: $violations router violations with the fillers in"
if {$violations > 0} {
  error "$violations router violations after the fillers"
}

# The database and the DEF are written before extraction, which drops
# the router's patches.
save_stage fill
write_db  $final/oneonta.odb
write_def $final/oneonta.def
write_verilog $final/oneonta.v

# ==================================================================
# Extraction and timing
# ==================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $final/oneonta.spef
read_spef $final/oneonta.spef
report_scenes fill $flow_dir/fill/scenes.txt
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count $path_count -format end \
    > $flow_dir/fill/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count $path_count -format end \
    > $flow_dir/fill/hold_$scene.txt
}
report_clock_skew -setup -digits 3 > $flow_dir/fill/skew.txt
report_clock_skew -hold -digits 3 >> $flow_dir/fill/skew.txt
