# ------------------------------------------------------------------
# floorplan.tcl    Die, core rows, tracks and the pad ring
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design oneonta
read_constraints

# ==================================================================
# Core and die
# ==================================================================

# Area that sets the core at the target utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set fitted_side [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, side at %.0f%% %.1f um" \
  $cell_area $macro_area [expr {100 * $target_utilization}] $fitted_side]
if {$core_side eq "auto"} {
  set core_side $fitted_side
}

# Core width on the site grid, height on whole rows, and the core's
# corner on both, so that the cells' pins stay on the tracks.
set core_width  [snap $core_side $site_width]
set core_height [snap $core_side $row_height]
set core_x      [snap $core_margin $site_width]
set core_y      [snap $core_margin $row_height]
set die_side    [expr {ceil(max($core_width, $core_height) + 2 * $core_margin)}]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $site_name
puts [format "floorplan: die %.2f um, core %.2f x %.2f um at (%.2f %.2f)" \
  $die_side $core_width $core_height $core_x $core_y]

# ==================================================================
# Tracks
# ==================================================================

# The platform's tracks miss the cells' grid, so every signal layer
# gets tracks at 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ==================================================================
# Pad ring
# ==================================================================

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name oneonta_corner_site -width $pad_depth -height $pad_depth
make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site oneonta_corner_site \
  -offset $io_offset

# Signal pads are found by the port on their pad pin, supply pads by
# master in netlist order. A supply pad that the netlist lacks is made.
proc signal_pad {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

foreach master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  set spare($master) {}
  foreach inst [insts_of_master $master] {
    lappend spare($master) [$inst getName]
  }
}

set edge_length [expr {$die_side - 2 * ($io_offset + $pad_depth)}]
set placed_pads {}
set created 0
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  set count [llength $pad_order($row)]
  set gap [expr {($edge_length - $count * $pad_width) / $count}]
  if {$gap < 1.0} {
    error "$count pads do not fit $row"
  }
  set index 0
  foreach entry $pad_order($row) {
    set location [expr {round($io_offset + $pad_depth + $gap / 2 + $index * ($pad_width + $gap))}]
    if {[string match sg13g2_IOPad* $entry]} {
      if {[llength $spare($entry)] > 0} {
        set name [lindex $spare($entry) 0]
        set spare($entry) [lrange $spare($entry) 1 end]
        place_pad -row $row -location $location $name
      } else {
        set name [string tolower "pad_${entry}_${row}_$index"]
        place_pad -master $entry -row $row -location $location $name
        incr created
      }
    } else {
      set name [signal_pad $entry]
      place_pad -row $row -location $location $name
    }
    lappend placed_pads $name
    incr index
  }
}

# Every pad of the netlist has a place
foreach inst [insts_of_master sg13g2_IOPad*] {
  if {[lsearch -exact $placed_pads [$inst getName]] < 0} {
    error "pad [$inst getName] is on no edge"
  }
}
puts "floorplan: [llength $placed_pads] pads, $created supply pads added by the flow"

# Corner cells that the netlist holds go into the corner rows, else
# new ones are made.
set corners [insts_of_master $corner_master]
if {[llength $corners] == 0} {
  place_corners $corner_master
} else {
  set corner_rows {}
  foreach row [[block] getRows] {
    if {[string match IO_CORNER_* [$row getName]]} {
      lappend corner_rows $row
    }
  }
  if {[llength $corners] != [llength $corner_rows]} {
    error "[llength $corners] corner cells for [llength $corner_rows] corners"
  }
  # Cells named for their corner (u_corner_ne) go to it
  foreach row $corner_rows {
    regexp {IO_CORNER_([A-Z])[A-Z]*_([A-Z])} [$row getName] -> north_south east_west
    set suffix [string tolower "_$north_south$east_west"]
    set inst [lindex $corners 0]
    foreach candidate $corners {
      if {[string match *$suffix [$candidate getName]]} {
        set inst $candidate
      }
    }
    set corners [lsearch -all -inline -not -exact $corners $inst]
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

# Fillers sit between all pads, because the kit's supply pads break
# its rules where they touch another pad.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_master -offset $bond_offset $placed_pads
remove_io_rows
global_connect

save_stage floorplan
