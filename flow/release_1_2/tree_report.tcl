# ------------------------------------------------------------------
# tree_report.tcl    The core_clk network by branch, at one corner
# ------------------------------------------------------------------

# report_tree FILE walks the clock network from the core_clk pad down
# to the register and SRAM clock pins, through the tree's buffers and
# inverters, the group cells, the test multiplexers (their test input)
# and the clock gates, and writes for each kind of cell its count, its
# depth in cells from the pad, the latest arrival at its input and the
# wire of the nets that it drives, then the depth of every sink, the
# latency and skew at the sinks, and the deepest path cell by cell.
# Arrivals are those of the timer's loaded corner and mode; the wire is
# the half perimeter of each net's pins.

proc tree_kind {inst pin behind_group behind_gate} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_IOPad* $master]} {
    return pad
  }
  if {[string match *u_group_?_cell $name]} {
    return group_cells
  }
  if {[string match *_clock_mux $name] || [string match *u_host_clock_buffer $name]} {
    return test_muxes
  }
  if {[string match sg13g2_*lgcp* $master]} {
    return gates
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    if {$behind_gate} {
      return behind_gates
    }
    if {!$behind_group} {
      return trunk_to_groups
    }
    return tree
  }
  return other
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

proc pin_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {[llength $sta_pin] == 0} {
    return ""
  }
  # Behind an odd number of inverters the clock's rising edge arrives
  # as a fall; the other transition is the falling edge, half a period
  # later.
  set values {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $sta_pin $property]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc report_tree {file} {
  # The pad's core-side net is the root
  set port [[block] findBTerm core_clk]
  set pad ""
  foreach iterm [[$port getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "tree_report: no pad on core_clk"
  }
  # Each entry: net, depth, behind a group cell, behind a gate, path
  set queue [list [list [[$pad findITerm p2c] getNet] 1 0 0 [list [list [$pad getName] pad]]]]
  array set count {}
  array set depth_min {}
  array set depth_max {}
  array set arrival_max {}
  array set wire {}
  array set sink_depth {}
  set sinks 0
  set latencies {}
  set deepest {}
  set seen [dict create]
  foreach kind {pad trunk_to_groups group_cells test_muxes tree gates behind_gates other} {
    set count($kind) 0
    set wire($kind) 0.0
  }
  set count(pad) 1
  set depth_min(pad) 1
  set depth_max(pad) 1
  set arrival_max(pad) [pin_arrival $pad p2c]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth behind_group behind_gate path
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver_kind [lindex [lindex $path end] 1]
    set wire($driver_kind) [expr {$wire($driver_kind) + [net_hpwl $net]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      # Sinks: register and latch clock pins, SRAM clock pins
      if {($pin eq "CLK" && ![string match sg13g2_*lgcp* $master]) || $pin in {GATE_N A_CLK A_BIST_CLK}} {
        incr sinks
        set d [expr {$depth}]
        incr sink_depth($d) 0
        incr sink_depth($d)
        set arrival [pin_arrival $inst $pin]
        if {$arrival ne ""} {
          lappend latencies $arrival
        }
        if {[llength $path] > [llength $deepest]} {
          set deepest [concat $path [list [list "[$inst getName]/$pin" sink]]]
        }
        continue
      }
      set kind [tree_kind $inst $pin $behind_group $behind_gate]
      if {$kind eq "other" || $kind eq "pad"} {
        continue
      }
      set output ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set output [$out getNet]
        }
      }
      if {$output eq ""} {
        continue
      }
      set d [expr {$depth + 1}]
      incr count($kind)
      if {![info exists depth_min($kind)] || $d < $depth_min($kind)} {
        set depth_min($kind) $d
      }
      if {![info exists depth_max($kind)] || $d > $depth_max($kind)} {
        set depth_max($kind) $d
      }
      set arrival [pin_arrival $inst $pin]
      if {$arrival ne "" && (![info exists arrival_max($kind)] || $arrival > $arrival_max($kind))} {
        set arrival_max($kind) $arrival
      }
      # The test multiplexers pass core_clk only in test mode: counted
      # here as ends of core_clk's tree, and not followed.
      if {$kind eq "test_muxes"} {
        continue
      }
      set group [expr {$behind_group || $kind eq "group_cells"}]
      set gate [expr {$behind_gate || $kind eq "gates"}]
      lappend queue [list $output $d $group $gate [concat $path [list [list [$inst getName] $kind]]]]
    }
  }

  set handle [open $file w]
  puts $handle [format "%-16s %6s %7s %7s %12s %10s" kind cells depth_lo depth_hi arrival_ns wire_um]
  foreach kind {pad trunk_to_groups group_cells test_muxes tree gates behind_gates} {
    if {$count($kind) == 0} {
      continue
    }
    set arrival [expr {[info exists arrival_max($kind)] && $arrival_max($kind) ne "" ? [format %.3f $arrival_max($kind)] : "-"}]
    puts $handle [format "%-16s %6d %7s %7s %12s %10.0f" $kind $count($kind) \
      $depth_min($kind) $depth_max($kind) $arrival $wire($kind)]
  }
  set buffers [expr {$count(trunk_to_groups) + $count(tree) + $count(behind_gates)}]
  set total_wire 0.0
  foreach kind [array names wire] {
    set total_wire [expr {$total_wire + $wire($kind)}]
  }
  puts $handle [format "sinks %d, buffers and inverters %d, clock wire %.0f um (half perimeters)" \
    $sinks $buffers $total_wire]
  set levels [lsort -integer [array names sink_depth]]
  puts $handle "sink depth (cells from the pad, the pad counted): [join [lmap d $levels {format %d:%d $d $sink_depth($d)}] { }]"
  if {[llength $latencies] > 0} {
    set sorted [lsort -real $latencies]
    puts $handle [format "latency at the sinks %.3f to %.3f ns, spread %.3f ns" \
      [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  puts $handle "deepest path:"
  set previous ""
  foreach step $deepest {
    lassign $step name kind
    set inst [[block] findInst [lindex [split $name /] 0]]
    set where ""
    if {$inst ne "NULL"} {
      lassign [$inst getLocation] x y
      set where [format "(%.0f, %.0f)" [microns $x] [microns $y]]
      set fanout ""
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set fanout [expr {[llength [[$out getNet] getITerms]] - 1}]
        }
      }
      set step_um ""
      if {$previous ne ""} {
        set step_um [format "%.0f um" [expr {abs([microns $x] - [lindex $previous 0]) + abs([microns $y] - [lindex $previous 1])}]]
      }
      set previous [list [microns $x] [microns $y]]
      set in_pin [dict get {pad p2c trunk_to_groups A group_cells A tree A gates CLK behind_gates A sink ""} $kind]
      if {$kind eq "sink"} {
        set in_pin [lindex [split $name /] end]
      }
      set arrival [pin_arrival $inst $in_pin]
      if {$arrival ne ""} {
        set arrival [format "%.3f ns" $arrival]
      }
      puts $handle [format "  %-14s %-58s %-18s %-18s fanout %-4s %-8s %s" $kind $name $where \
        [[$inst getMaster] getName] $fanout $step_um $arrival]
    } else {
      puts $handle [format "  %-12s %s" $kind $name]
    }
  }
  close $handle
  puts "tree_report: $sinks sinks, $buffers buffers, deepest path [llength $deepest] cells, see $file"
}
