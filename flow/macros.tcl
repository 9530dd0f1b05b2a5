# ------------------------------------------------------------------
# macros.tcl    SRAM pairs, pin channels and keep-outs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage floorplan

# ==================================================================
# Pair geometry
# ==================================================================

# Every SRAM pin lies on the bottom edge in R0. A pair puts its upper
# macro in R0 and its lower one in MX, so both pin rows face an 80 um
# channel that runs east-west between them. Both ends of the channel
# stay open, and the pair stands so that one end faces the logic that
# reads the macros.
set core [[block] getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_height [expr {$core_top - $core_bottom}]

set frame_lib   [[ord::get_db] findMaster $frame_master]
set softbit_lib [[ord::get_db] findMaster $softbit_master]
set macro_width    [microns [$frame_lib getWidth]]
set frame_height   [microns [$frame_lib getHeight]]
set softbit_height [microns [$softbit_lib getHeight]]
set frame_pair     [expr {2 * $frame_height + $pin_channel}]
set softbit_pair   [expr {2 * $softbit_height + $pin_channel}]

proc place_pair {lower upper x bottom height} {
  set x [snap $x $::manufacturing_grid]
  set lower_y [snap $bottom $::manufacturing_grid]
  set upper_y [expr {$lower_y + $height + $::pin_channel}]
  place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
  $lower setPlacementStatus FIRM
  $upper setPlacementStatus FIRM
}

# Frame pairs 0/1, 2/3 and 4/5 stand in the east column from south to
# north on equal gaps, with the channels open to the west. The east
# ends face the host and ring pads, which line up with the channels.
set east_x [expr {$core_right - $macro_halo - $macro_width}]
set east_gap [expr {($core_height - 3 * $frame_pair) / 4}]
if {$east_gap < 2 * $macro_halo} {
  error "the east column does not fit the core"
}
for {set pair 0} {$pair < 3} {incr pair} {
  set bottom [expr {$core_bottom + $east_gap + $pair * ($frame_pair + $east_gap)}]
  place_pair [sram_by_number frame [expr {2 * $pair}]] [sram_by_number frame [expr {2 * $pair + 1}]] \
    $east_x $bottom $frame_height
}

# North pair 6/7, east of the centre line and a street away from the
# column. The top column pair's channel opens west right under it, and
# with only two halos between them the halo of pair 6/7 covered that
# mouth, which left its nets the Metal5 over pair 6/7.
set north_x [expr {$east_x - $north_street - $macro_width}]
set north_bottom [expr {$core_top - $macro_halo - $frame_pair}]
place_pair [sram_by_number frame 6] [sram_by_number frame 7] $north_x $north_bottom $frame_height

# Soft-bit pairs 0/1 and 2/3 in the north-west, channels open to the
# east, toward the decoder in the centre.
set west_x [expr {$core_left + $macro_halo}]
set top_bottom [expr {$core_top - $macro_halo - $softbit_pair}]
set lower_bottom [expr {$top_bottom - 2 * $macro_halo - $softbit_pair}]
place_pair [sram_by_number softbit 0] [sram_by_number softbit 1] $west_x $top_bottom $softbit_height
place_pair [sram_by_number softbit 2] [sram_by_number softbit 3] $west_x $lower_bottom $softbit_height

# ==================================================================
# Rows and keep-outs
# ==================================================================

# Rows are cut under the macros and a margin of one micron, so that no
# rail touches a macro's Metal1 blockage. The halo is a hard blockage
# on the three sides without pins, and the channel keeps its rows for
# the capture registers and BIST collars.
cut_rows -halo_width_x $row_cut_margin -halo_width_y $row_cut_margin

set halo [dbu $macro_halo]
foreach inst [insts_of_master RM_IHPSG13_*] {
  set box [$inst getBBox]
  set x_min [expr {max([$box xMin] - $halo, [$core xMin])}]
  set x_max [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y_min [expr {max([$box yMin] - $halo, [$core yMin])}]
  set y_max [expr {min([$box yMax] + $halo, [$core yMax])}]
  if {[$inst getOrient] eq "MX"} {
    set y_max [$box yMax]
  } else {
    set y_min [$box yMin]
  }
  odb::dbBlockage_create [block] $x_min $y_min $x_max $y_max
}

# The placer packs the capture and pointer logic of the frame store into
# the open end of each channel, and the channel of pair 4/5 then
# overflowed at global route. A partial blockage at half density over
# each mouth, two halos deep outside the open end and four inside it,
# spreads it. With two halos inside, that channel's logic piled up at
# the blockage's inner edge and overflowed there instead.
set outer_depth [dbu [expr {2 * $macro_halo}]]
set inner_depth [dbu [expr {4 * $macro_halo}]]
foreach inst [insts_of_master RM_IHPSG13_*] {
  if {[$inst getOrient] ne "MX"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] > [$core xMax] - [$box xMax]} {
    set x_min [expr {[$box xMin] - $outer_depth}]
    set x_max [expr {[$box xMin] + $inner_depth}]
  } else {
    set x_min [expr {[$box xMax] - $inner_depth}]
    set x_max [expr {[$box xMax] + $outer_depth}]
  }
  set mouth [odb::dbBlockage_create [block] $x_min [$box yMax] $x_max \
    [expr {[$box yMax] + [dbu $pin_channel]}]]
  $mouth setMaxDensity $mouth_density
}

# ==================================================================
# Checks
# ==================================================================

# Inside the core, on the grid, apart from each other
set grid [dbu $manufacturing_grid]
set macros [insts_of_master RM_IHPSG13_*]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] &&
        [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  puts [format "macros: %-40s %-3s (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
if {[llength $macros] != 12} {
  error "[llength $macros] SRAMs, not 12"
}

save_stage macros
