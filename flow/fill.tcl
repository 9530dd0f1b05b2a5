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

# A row beside an SRAM ends a micron from it, and a filler there put its
# n-well within 1.8 um of the SRAM's at a corner (NW.b1). Fillers that
# close to an SRAM are taken out again.
set reach [dbu 1.8]
set keepouts {}
foreach macro [insts_of_master RM_IHPSG13_*] {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set removed 0
foreach inst [[block] getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set cell [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {[$cell xMax] > $x_min && [$cell xMin] < $x_max && [$cell yMax] > $y_min && [$cell yMin] < $y_max} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "fill: $removed fillers beside the SRAMs taken out"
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
