# ------------------------------------------------------------------
# release_1_1.tcl    Back-end reset ECO on the routed release 1.0
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

open_scenes fill
propagate_clocks

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set db [ord::get_db]

# The edits are made inside an incremental global route, so that only
# the nets that they touch are routed again.
set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# ==================================================================
# Netlist queries
# ==================================================================

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc master_kind {inst} {
  regsub {^sg13g2_} [[$inst getMaster] getName] {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc is_supply {term} {
  return [expr {[$term getSigType] in {POWER GROUND}}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && ![is_supply $term]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Input pins on a net, clock pins included
proc signal_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && ![is_supply $term]} {
      lappend loads $term
    }
  }
  return $loads
}

# Buffers, inverters and hold delays pass a signal on, the inverter
# with its polarity turned.
proc passes_signal {inst} {
  return [regexp {^(buf|inv|dlygate4sd[123])$} [master_kind $inst]]
}

# The gates and flops that a load pin reaches through buffers and
# inverters
proc reached_cells {term} {
  set inst [$term getInst]
  if {![passes_signal $inst]} {
    return [list [$inst getName]]
  }
  set cells {}
  foreach load [signal_loads [output_net $inst]] {
    lappend cells {*}[reached_cells $load]
  }
  return $cells
}

proc all_match {names patterns} {
  foreach name $names {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

# The load pins on a signal's buffer tree behind which only the given
# units' cells lie, each with the polarity of the signal at that pin
proc unit_loads {net patterns {polarity 0}} {
  set found {}
  foreach term [signal_loads $net] {
    set inst [$term getInst]
    if {[all_match [reached_cells $term] $patterns]} {
      lappend found [list $term $polarity]
    } elseif {[passes_signal $inst]} {
      set turned [expr {$polarity ^ ([master_kind $inst] eq "inv")}]
      lappend found {*}[unit_loads [output_net $inst] $patterns $turned]
    }
  }
  return $found
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# ==================================================================
# Netlist edits
# ==================================================================

set added_cells {}
set changed_nets {}

proc touch {net} {
  if {[lsearch -exact $::changed_nets $net] < 0} {
    lappend ::changed_nets $net
  }
}

# Cell and net names must differ, since a netlist reader keeps both in
# one name space.
proc add_cell {master name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "eco: a net is named $name already"
  }
  set found [$::db findMaster $master]
  if {$found eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create [block] $found $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  if {[[block] findInst $name] ne "NULL"} {
    error "eco: a cell is named $name already"
  }
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  touch $net
  return $net
}

proc join_pin {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

proc fanout {net} {
  return [llength [signal_loads $net]]
}

# The Liberty fanout limit of the kit's cells
set max_fanout 8

# ==================================================================
# Host send reset
# ==================================================================

# The ring's reset bits come out of reset at 1, and the kit's flip-flops
# only clear, so synthesis keeps such a bit inverted in its flip-flop.
proc inverted_register {name} {
  set inst [find_inst $name]
  if {![regexp {\$_DFFE?_[PN]N1} $name]} {
    return 0
  }
  if {[$inst findITerm RESET_B] eq "NULL" || [$inst findITerm SET_B] ne "NULL"} {
    error "eco: $name is set on reset but its cell has no plain clear"
  }
  return 1
}

# The send sequencer and the host_div registers take HOST_RESET or
# BACKEND_RESET. Only the buffer branches that lead to the host
# interface and the host reset request move to the new signal.
set host_flop     {u_core.u_config_ring.host_reset$_DFFE_PN1P_}
set backend_flop  {u_core.u_config_ring.backend_reset$_DFFE_PN1P_}
set host_reset    [pin_net $host_flop Q]
set backend_reset [pin_net $backend_flop Q]
set host_inverted [inverted_register $host_flop]
if {[inverted_register $backend_flop] != $host_inverted} {
  error "eco: the two reset bits are stored with different polarities"
}

set host_loads [unit_loads $host_reset {u_core.u_host_interface.* u_core.u_clock_reset.*}]
if {[llength $host_loads] == 0} {
  error "eco: no host interface load on the host reset"
}

# Either reset bit, from the flip-flops as they store them
set send_reset_n [add_net eco_host_send_reset_n]
set send_reset   [add_net eco_host_send_reset]
if {$host_inverted} {
  set cell [add_cell sg13g2_nand2_1 eco_host_send_reset_nand]
  join_pin $cell Y $send_reset
  set cell [add_cell sg13g2_inv_1 eco_host_send_reset_inv]
  join_pin $cell A $send_reset
  join_pin $cell Y $send_reset_n
  set first [find_inst eco_host_send_reset_nand]
} else {
  set cell [add_cell sg13g2_nor2_1 eco_host_send_reset_nor]
  join_pin $cell Y $send_reset_n
  set cell [add_cell sg13g2_inv_1 eco_host_send_reset_inv]
  join_pin $cell A $send_reset_n
  join_pin $cell Y $send_reset
  set first [find_inst eco_host_send_reset_nor]
}
join_pin $first A $host_reset
join_pin $first B $backend_reset

foreach load $host_loads {
  lassign $load term polarity
  set true_reset [expr {$polarity ^ !$host_inverted}]
  set signal [expr {$true_reset ? $send_reset : $send_reset_n}]
  puts "eco: [term_name $term] to [$signal getName]"
  join_pin [$term getInst] [[$term getMTerm] getName] $signal
}

# ==================================================================
# Frame control, back-end reset memory
# ==================================================================

set unit u_core.u_frame_control
set flop_master sg13g2_sdfrbpq_1

# The one gate of frame control that reads the back-end reset, which
# it takes true
set refuse_loads [unit_loads $backend_reset [list $unit.*]]
if {[llength $refuse_loads] != 1} {
  error "eco: [llength $refuse_loads] frame control loads on the back-end reset, 1 wanted"
}
lassign [lindex $refuse_loads 0] refuse_term refuse_polarity
if {($refuse_polarity ^ !$host_inverted) != 1} {
  error "eco: [term_name $refuse_term] reads the back-end reset inverted, true wanted"
}
set reset_true [$refuse_term getNet]
puts "eco: refusal gate [term_name $refuse_term] on [$reset_true getName]"

set event_valid   [pin_net "$unit.event_valid\$_DFF_PN0_" Q]
set event_kind    [pin_net "$unit.event_kind\[0\]\$_DFF_PN0_" Q]

# Event decode: a symbol or an expiry of each channel
set reset_p [add_net eco_backend_reset]
set cell [add_cell sg13g2_buf_2 eco_backend_reset_buf]
join_pin $cell A $reset_true
join_pin $cell X $reset_p

set event_clear [add_net eco_event_clear]
set cell [add_cell sg13g2_nor2b_1 eco_event_clear_nor]
join_pin $cell A $event_kind
join_pin $cell B_N $event_valid
join_pin $cell Y $event_clear

for {set bit 0} {$bit < 3} {incr bit} {
  set source [pin_net "$unit.event_channel\[$bit\]\$_DFFE_PP_" Q]
  set channel_bit($bit,1) [add_net eco_event_channel_$bit]
  set channel_bit($bit,0) [add_net eco_event_channel_${bit}_n]
  set cell [add_cell sg13g2_buf_1 eco_event_channel_${bit}_buf]
  join_pin $cell A $source
  join_pin $cell X $channel_bit($bit,1)
  set cell [add_cell sg13g2_inv_1 eco_event_channel_${bit}_inv]
  join_pin $cell A $channel_bit($bit,1)
  join_pin $cell Y $channel_bit($bit,0)
}

# Flops and their next state. In PHR or PSDU, state is 3 or 4: the
# two state bits that are compared twice are taken from the flops
# with the most spare fanout.
for {set channel 0} {$channel < 8} {incr channel} {
  set name "$unit.reset_pending\\\[$channel\\\]"
  set flop($channel) [add_cell $flop_master "$name\$_DFFE_PN0P_"]
  set pending($channel) [add_net $name]
  join_pin $flop($channel) Q $pending($channel)

  for {set bit 0} {$bit < 3} {incr bit} {
    set state($bit) [pin_net "$unit.channel\[$channel\].held_state\[$bit\]\$_DFFE_PN0P_" Q]
  }
  set twice [lindex [lsort -integer -index 1 [list \
    [list 0 [fanout $state(0)]] [list 1 [fanout $state(1)]] [list 2 [fanout $state(2)]]]] 0 0]
  switch $twice {
    0 { set pairs [list xnor2 $state(0) $state(1) xor2 $state(0) $state(2)] }
    1 { set pairs [list xor2 $state(2) $state(1) xnor2 $state(1) $state(0)] }
    2 { set pairs [list xor2 $state(2) $state(0) xor2 $state(2) $state(1)] }
  }
  set terms {}
  foreach {kind a b} $pairs index {0 1} {
    set term [add_net eco_in_frame_${channel}_$index]
    set cell [add_cell sg13g2_${kind}_1 eco_in_frame_${channel}_${index}_$kind]
    join_pin $cell A $a
    join_pin $cell B $b
    join_pin $cell [expr {$kind eq "xor2" ? "X" : "Y"}] $term
    lappend terms $term
  }

  set set_net [add_net eco_pending_set_$channel]
  set cell [add_cell sg13g2_and3_1 eco_pending_set_${channel}_and]
  join_pin $cell A $reset_p
  join_pin $cell B [lindex $terms 0]
  join_pin $cell C [lindex $terms 1]
  join_pin $cell X $set_net

  set keep_net [add_net eco_pending_keep_$channel]
  set cell [add_cell sg13g2_nand4_1 eco_pending_keep_${channel}_nand]
  join_pin $cell A $event_clear
  join_pin $cell B $channel_bit(0,[expr {$channel & 1}])
  join_pin $cell C $channel_bit(1,[expr {($channel >> 1) & 1}])
  join_pin $cell D $channel_bit(2,[expr {($channel >> 2) & 1}])
  join_pin $cell Y $keep_net

  set next_net [add_net eco_pending_next_$channel]
  set cell [add_cell sg13g2_a21o_1 eco_pending_next_${channel}_ao]
  join_pin $cell A1 $pending($channel)
  join_pin $cell A2 $keep_net
  join_pin $cell B1 $set_net
  join_pin $cell X $next_net
  join_pin $flop($channel) D $next_net
}

# The event channel's memory, joined to the reset at the refusal gate
set low_half  [add_net eco_pending_low]
set high_half [add_net eco_pending_high]
set selected  [add_net eco_pending_selected]
set held      [add_net eco_reset_held]
foreach {name half first} [list eco_pending_low_mux $low_half 0 eco_pending_high_mux $high_half 4] {
  set cell [add_cell sg13g2_mux4_1 $name]
  for {set input 0} {$input < 4} {incr input} {
    join_pin $cell A$input $pending([expr {$first + $input}])
  }
  join_pin $cell S0 $channel_bit(0,1)
  join_pin $cell S1 $channel_bit(1,1)
  join_pin $cell X $half
}
set cell [add_cell sg13g2_mux2_1 eco_pending_mux]
join_pin $cell A0 $low_half
join_pin $cell A1 $high_half
join_pin $cell S $channel_bit(2,1)
join_pin $cell X $selected
set cell [add_cell sg13g2_or2_1 eco_reset_held_or]
join_pin $cell A $reset_true
join_pin $cell B $selected
join_pin $cell X $held
join_pin [$refuse_term getInst] [[$refuse_term getMTerm] getName] $held

# ==================================================================
# Placement
# ==================================================================

# Each new cell goes where its existing neighbours are, and cells that
# meet only new cells go to the mean of those.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set supply_pins {VDD VSS}
set is_new [dict create]
foreach inst $added_cells {
  dict set is_new [$inst getName] 1
}

proc neighbours {inst} {
  set old {}
  set new {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[dict exists $::is_new [$peer getName]]} {
        lappend new $peer
      } else {
        lappend old $peer
      }
    }
  }
  return [list $old $new]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

foreach inst $added_cells {
  lassign [neighbours $inst] old new
  set placed_peers($inst) [lmap peer $old {cell_center $peer}]
  set new_peers($inst) $new
}
foreach round {1 2 3} {
  foreach inst $added_cells {
    set points $placed_peers($inst)
    foreach peer $new_peers($inst) {
      if {[info exists target($peer)]} {
        lappend points $target($peer)
      }
    }
    if {[llength $points] > 0} {
      set target($inst) [mean_point $points]
    }
  }
}
foreach inst $added_cells {
  if {![info exists target($inst)]} {
    error "eco: [$inst getName] meets no placed cell"
  }
}

# A new cell takes the place of a run of fillers of exactly its width,
# the nearest to its target, so that no other cell moves and no gap
# opens in a row.
set filler_rows [dict create]
foreach inst [[block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend filler_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach row [dict keys $filler_rows] {
  dict set filler_rows $row [lsort -integer -index 0 [dict get $filler_rows $row]]
}
set row_pitch [dbu $row_height]
set removed_fillers {}

proc filler_run {fillers first width} {
  set start [lindex $fillers $first 0]
  set end $start
  set run {}
  for {set index $first} {$index < [llength $fillers]} {incr index} {
    lassign [lindex $fillers $index] x_min x_max inst
    if {$x_min != $end} {
      return {}
    }
    lappend run $index
    set end $x_max
    if {$end - $start == $width} {
      return $run
    }
    if {$end - $start > $width} {
      return {}
    }
  }
  return {}
}

proc place_on_fillers {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost {}
  for {set reach 0} {$reach < 40 && $best eq ""} {incr reach 8} {
    foreach row [dict keys $::filler_rows] {
      set rows_away [expr {abs($row - $y) / $::row_pitch}]
      if {$rows_away < $reach || $rows_away >= $reach + 8} {
        continue
      }
      set fillers [dict get $::filler_rows $row]
      for {set first 0} {$first < [llength $fillers]} {incr first} {
        set x_min [lindex $fillers $first 0]
        set cost [expr {abs($x_min - $x) + abs($row - $y)}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        set run [filler_run $fillers $first $width]
        if {[llength $run] > 0} {
          set best [list $row $run]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of fillers for [$inst getName]"
  }
  lassign $best row run
  set fillers [dict get $::filler_rows $row]
  set first [lindex $fillers [lindex $run 0]]
  set orient [[lindex $first 2] getOrient]
  foreach index $run {
    set filler [lindex $fillers $index 2]
    lappend ::removed_fillers "[$filler getName] [[$filler getMaster] getName]"
    odb::dbInst_destroy $filler
  }
  dict set ::filler_rows $row [lreplace $fillers [lindex $run 0] [lindex $run end]]
  $inst setOrient $orient
  $inst setLocation [lindex $first 0] $row
  $inst setPlacementStatus PLACED
}

# Flops and the widest cells first, while the fillers near the targets
# are still whole
set order [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $added_cells]
foreach inst $order {
  lassign $target($inst) x y
  place_on_fillers $inst $x $y
}
puts "eco: [llength $added_cells] cells placed, [llength $removed_fillers] fillers taken out"

# ==================================================================
# Clock, reset and scan of the new flops
# ==================================================================

# The new flops hang on leaves of the tree that clocks the event
# registers, each on the nearest leaf with a free sink.
set reference "$unit.event_valid\$_DFF_PN0_"
set leaf_name [[pin_net $reference CLK] getName]
if {![regsub {^clknet_leaf_[0-9]+_} $leaf_name {} tree]} {
  error "eco: $reference is not clocked by a leaf of the tree ($leaf_name)"
}
set leaves {}
foreach net [[block] getNets] {
  if {[string match "clknet_leaf_*_$tree" [$net getName]]} {
    lappend leaves $net
  }
}

proc leaf_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

for {set channel 0} {$channel < 8} {incr channel} {
  lassign [cell_center $flop($channel)] x y
  set best {}
  set best_distance {}
  foreach net $leaves {
    if {[fanout $net] >= $max_fanout} {
      continue
    }
    lassign [cell_center [leaf_driver $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $tree with a free sink"
  }
  join_pin $flop($channel) CLK $best
  puts "eco: [$flop($channel) getName] on [$best getName], [microns $best_distance] um from its driver"
}

# Reset and scan enable come from a new buffer on the tree that feeds
# the reference flop, taken where that tree has room for one more load.
proc tree_source {net} {
  while {[fanout $net] >= $::max_fanout} {
    set driver [leaf_driver $net]
    if {[master_kind $driver] ne "buf"} {
      error "eco: no buffer above [$net getName] with a free load"
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

foreach {pin name} {RESET_B eco_pending_reset SCE eco_pending_scan_enable} {
  set source [tree_source [pin_net $reference $pin]]
  set net [add_net $name]
  set cell [add_cell sg13g2_buf_2 ${name}_buf]
  join_pin $cell A $source
  join_pin $cell X $net
  for {set channel 0} {$channel < 8} {incr channel} {
    join_pin $flop($channel) $pin $net
  }
  lassign [mean_point [lmap channel {0 1 2 3 4 5 6 7} {cell_center $flop($channel)}]] x y
  place_on_fillers $cell $x $y
}

# The new flops join the reference flop's chain right after it, in
# the order of a walk to the nearest next flop.
set chains_in  [open $flow_dir/scan/chains.txt]
set lines [split [read $chains_in] \n]
close $chains_in
set position -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[regexp {^flop ([0-9]+) (\S+)$} [lindex $lines $index] -> chain name] && $name eq $reference} {
    set position $index
    break
  }
}
if {$position < 0} {
  error "eco: $reference is in no chain"
}
if {![regexp "^flop $chain (\\S+)\$" [lindex $lines [expr {$position + 1}]] -> next_flop]} {
  error "eco: $reference ends chain $chain"
}
set chain_net [pin_net $reference Q]
if {[[[find_inst $next_flop] findITerm SCD] getNet] ne $chain_net} {
  error "eco: $next_flop does not follow $reference in the netlist"
}

set remaining [lmap channel {0 1 2 3 4 5 6 7} {set channel}]
set walk {}
set from [cell_center [find_inst $reference]]
while {[llength $remaining] > 0} {
  set nearest [lindex $remaining 0]
  set nearest_distance {}
  foreach channel $remaining {
    lassign [cell_center $flop($channel)] x y
    set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $channel
      set nearest_distance $distance
    }
  }
  lappend walk $nearest
  set from [cell_center $flop($nearest)]
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
}

set previous $chain_net
set inserted {}
foreach channel $walk {
  join_pin $flop($channel) SCD $previous
  set previous $pending($channel)
  lappend inserted "flop $chain [string map {\\ {}} [$flop($channel) getName]]"
}
join_pin [find_inst $next_flop] SCD $previous

# Chain description of the ECO: the chain grows by the new flops
set lines [linsert $lines [expr {$position + 1}] {*}$inserted]
set header_index [lsearch -regexp $lines "^chain $chain "]
if {![regexp {^(chain \S+ \S+ \S+ \S+ )([0-9]+)( .*)$} [lindex $lines $header_index] -> head length tail]} {
  error "eco: chain $chain has no length in its header"
}
set header "$head[expr {$length + [llength $inserted]}]$tail"
set lines [lreplace $lines $header_index $header_index $header]
regsub {generated by flow/stitch.tcl} [lindex $lines 0] {generated by flow/stitch.tcl and eco/release_1_1.tcl} first
set lines [lreplace $lines 0 0 $first]
set chains_out [open $eco_dir/chains.txt w]
puts -nonewline $chains_out [join $lines \n]
close $chains_out

global_connect
check_placement -verbose

# ==================================================================
# Route
# ==================================================================

# Every net whose pins changed loses its wires and is routed again.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [llength $changed_nets]
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

detailed_route -output_drc $eco_dir/drc.rpt -droute_time_limit $route_time_limit -verbose 1
drt::check_drc -output_file $eco_dir/check.rpt
set markers [count_markers $eco_dir/check.rpt]
puts "eco: $markers router violations"
set antennas [check_antennas -report_file $eco_dir/antennas.rpt]
puts "eco: $antennas antenna violations"

# ==================================================================
# Results
# ==================================================================

set summary [open $eco_dir/summary.txt w]
puts $summary "cells_added    [llength $added_cells]"
puts $summary "fillers_taken  [llength $removed_fillers]"
puts $summary "nets_rerouted  $rerouted"
foreach inst $added_cells {
  puts $summary "added   [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
foreach filler $removed_fillers {
  puts $summary "removed $filler"
}
close $summary
puts "eco: [llength $added_cells] cells added, $rerouted nets rerouted"

write_db  $eco_dir/oneonta.odb
write_def $eco_dir/oneonta.def
write_verilog $eco_dir/oneonta.v
if {$markers > 0 || $antennas > 0} {
  error "eco: $markers router violations and $antennas antenna violations, see $eco_dir"
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/oneonta.spef
read_spef $eco_dir/oneonta.spef
report_scenes eco $eco_dir/scenes.txt
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count $path_count -format end \
    > $eco_dir/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count $path_count -format end \
    > $eco_dir/hold_$scene.txt
  report_checks -path_delay min_max -scenes $scene -through [get_pins eco_*/*] -format full_clock_expanded \
    > $eco_dir/new_paths_$scene.txt
}
