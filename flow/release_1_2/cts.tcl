# ------------------------------------------------------------------
# cts.tcl    Release 1.2: clock trees, host output delay and repair
# ------------------------------------------------------------------

# Release 1.0's tree stage, with release 1.2's tree settings, a buffer
# on each gated clock net that the tree builder leaves without a tree,
# and the tree's report by branch. Capture is timed with scan_en free
# (constraints/release_1_2/capture.sdc), so the repair below also
# mends setup and hold from the scan_en pin to every scan enable.

source [file join [file dirname [info script]] .. corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tree_report.tcl]

open_scenes place
set_dont_use $dont_use_cells
estimate_parasitics -placement

set reports $flow_dir/cts
file mkdir $reports

# ==================================================================
# Clock trees
# ==================================================================

# One build covers core_clk with both group clocks behind their
# matched cells and the clock gates behind them, and the boundary
# clocks behind their muxes. The settings are release 1.2's
# (flow/release_1_2/settings.tcl).
puts "cts: clock_tree_synthesis $tree_options"
clock_tree_synthesis {*}$tree_options
report_cts -out_file $reports/cts.rpt

# A clock net with few sinks can be left without a tree. Each register
# clock net that still hangs on a mux, a port or a clock gate gets one
# buffer.
proc register_sinks {net} {
  set registers 0
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $sink is_register_clock]} {
      incr registers
    }
  }
  return $registers
}

set mux_outputs [get_pins -hierarchical {*u_fe_clock_mux/X *u_ring_clock_mux/X *u_host_clock_mux/X}]
foreach pin $mux_outputs {
  set net [get_nets -of_objects $pin]
  set registers [register_sinks $net]
  if {$registers > 0} {
    puts "cts: [get_full_name $net] drives $registers registers without a tree, buffered"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] \
      -buffer_name clkbuf_fix -net_name clknet_fix
  }
}

set gated_buffered 0
foreach gate [insts_of_master $clock_gate_master] {
  set net [get_nets -of_objects [get_pins "[$gate getName]/GCLK"]]
  set registers [register_sinks $net]
  if {$registers > 0} {
    insert_buffer -buffer_cell $gated_net_buffer -net [get_full_name $net] \
      -buffer_name clkbuf_gated -net_name clknet_gated
    incr gated_buffered
  }
}
puts "cts: $gated_buffered gated clock nets drove registers without a tree, one buffer each"

propagate_clocks
require_constraints
estimate_parasitics -placement
report_scenes cts $reports/after_tree.txt

# The tree by branch at the slow corner, in functional mode
set_mode func
report_tree $reports/tree.txt
report_clock_latency -scenes func_slow > $reports/latency.txt

# ==================================================================
# SRAM hold margin
# ==================================================================

# Hold into the kit's SRAMs has needed 0.1 ns beyond their Liberty, so
# their inputs are padded against a larger hold uncertainty at the
# clock pins (50 ps in the constraints). This margin lives in the
# flow alone.
set sram_clock_pins [get_pins -hierarchical {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
foreach mode $timing_modes {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] $sram_clock_pins
}
set_mode [lindex $timing_modes 0]

# ==================================================================
# Host output delay
# ==================================================================

# The forwarded host_clk and the host outputs leave through the same
# pad type, and pad OCV takes the hold at the port below zero. Delay
# cells go in front of each output until it meets hold at both
# corners. On host_data they drive the functional input of the scan
# output mux, so that the shift path keeps its speed. They are kept
# from the repair below, which would take them out for setup.
proc host_hold_slack {port} {
  set worst 1e9
  foreach scene {func_slow func_fast} {
    set path [find_timing_paths -path_delay min -to [get_ports $port] -scenes $scene]
    if {[llength $path] > 0} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

proc host_load_pin {port} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
      set pad $cell
    }
  }
  set feed [get_nets -of_objects [get_pins -of_objects $pad -filter "name == c2p"]]
  foreach pin [get_pins -of_objects $feed -filter "direction == output"] {
    if {[get_property $pin name] eq "X" && [string match *u_scan_out_mux* [get_full_name $pin]]} {
      return [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == A0"]
    }
  }
  return [get_pins -of_objects $pad -filter "name == c2p"]
}

set host_cells 0
foreach port_object [get_ports $host_outputs] {
  set port [get_full_name $port_object]
  set before [host_hold_slack $port]
  set slack $before
  set added 0
  while {$slack < $host_hold_target && $added < 6} {
    set cell [insert_buffer -buffer_cell $hold_buffer -load_pins [host_load_pin $port] \
      -buffer_name hold_host -net_name hold_host_net]
    set_dont_touch $cell
    incr added
    incr host_cells
    estimate_parasitics -placement
    set slack [host_hold_slack $port]
  }
  puts [format "cts: %-13s hold %7.3f ns to %7.3f ns with %d delay cells" $port $before $slack $added]
}

# ==================================================================
# Repair
# ==================================================================

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

report_scenes cts $reports/scenes.txt
foreach scene [scene_names] {
  report_checks -path_delay max -scenes $scene -group_path_count $path_count -format end \
    > $reports/setup_$scene.txt
  report_checks -path_delay min -scenes $scene -group_path_count $path_count -format end \
    > $reports/hold_$scene.txt
}
report_clock_skew -setup -digits 3 > $reports/skew.txt
report_clock_skew -hold -digits 3 >> $reports/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# Loads of the scan_en pad, the roots of its buffer tree
set scan_net [get_nets -of_objects [get_pins -of_objects \
  [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]]]] \
  -filter "name == p2c"]]
puts "cts: scan_en pad drives [llength [get_pins -of_objects $scan_net -filter {direction == input}]] pins"

puts "cts: $host_cells delay cells on the host outputs"

save_stage cts
write_verilog $flow_dir/cts/oneonta.v
