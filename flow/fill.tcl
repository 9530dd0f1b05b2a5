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
# n-well within 1.8 um of the SRAM's at a corner (NW.b1). The fillers
# that end such a row are taken out, up to the first cell, so that no
# gap opens between two cells (NW.b).
set reach [dbu 1.8]
set removed 0
set by_row [dict create]
set gone [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set cell [$inst getBBox]
  dict lappend by_row [$cell yMin] [list [$cell xMin] $inst]
}
foreach macro [insts_of_master RM_IHPSG13_*] {
  set box [$macro getBBox]
  set near_x_min [expr {[$box xMin] - $reach}]
  set near_x_max [expr {[$box xMax] + $reach}]
  set near_y_min [expr {[$box yMin] - $reach}]
  set near_y_max [expr {[$box yMax] + $reach}]
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $near_y_min || [$row_box yMin] >= $near_y_max} {
      continue
    }
    # Only rows that end beside the SRAM, left or right of it
    if {[$row_box xMax] > $near_x_min && [$row_box xMax] <= [$box xMin]} {
      set side west
    } elseif {[$row_box xMin] < $near_x_max && [$row_box xMin] >= [$box xMax]} {
      set side east
    } else {
      continue
    }
    set cells {}
    if {[dict exists $by_row [$row_box yMin]]} {
      foreach entry [dict get $by_row [$row_box yMin]] {
        if {[lindex $entry 0] >= [$row_box xMin] && [lindex $entry 0] < [$row_box xMax]} {
          lappend cells $entry
        }
      }
    }
    set cells [lsort -integer -index 0 $cells]
    if {$side eq "west"} {
      set cells [lreverse $cells]
    }
    foreach entry $cells {
      set inst [lindex $entry 1]
      if {[dict exists $gone $inst]} {
        continue
      }
      set cell [$inst getBBox]
      if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        break
      }
      if {$side eq "west" && [$cell xMax] <= $near_x_min} {
        break
      }
      if {$side eq "east" && [$cell xMin] >= $near_x_max} {
        break
      }
      dict set gone $inst 1
      odb::dbInst_destroy $inst
      incr removed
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
