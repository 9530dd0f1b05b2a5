# ------------------------------------------------------------------
# tree_trial.tcl    Trial clock trees on release 1.2's first placement
# ------------------------------------------------------------------

# Builds the tree on the placed database with the skew bound of
# TREE_SKEW (none, or a time in ns) and writes the report by branch to
# FLOW_DIR/tree_trial/TREE_LABEL.txt. Nothing is saved: the tree stage
# builds its own tree. The functional constraints alone are loaded, at
# the slow corner.

source [file join [file dirname [info script]] .. library.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tree_report.tcl]

# TREE_DB names another database whose tree stands, such as release
# 1.1's final one (TREE_SKEW built), with its SPEF in TREE_SPEF.
if {[info exists ::env(TREE_DB)]} {
  read_views
  read_db $::env(TREE_DB)
  read_constraints
} else {
  open_stage place
}
set_dont_use $dont_use_cells
estimate_parasitics -placement

set skew $::env(TREE_SKEW)
set options [list -sink_clustering_size $cts_cluster_size]
if {$skew eq "none"} {
  lappend options -max_skew 0
} else {
  lappend options -max_skew $skew
}
if {[info exists ::env(TREE_OPTIONS)]} {
  set options [concat $options $::env(TREE_OPTIONS)]
}
if {$skew ne "built"} {
  if {[info exists ::env(TREE_SPLIT)]} {
    source [file join [file dirname [info script]] wide_gates.tcl]
  }
  puts "tree_trial: clock_tree_synthesis $options"
  clock_tree_synthesis {*}$options
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir $flow_dir/tree_trial
report_tree $flow_dir/tree_trial/$::env(TREE_LABEL).txt
set latency_file $flow_dir/tree_trial/$::env(TREE_LABEL)_latency.txt
report_clock_latency > $latency_file
set handle [open $latency_file a]
puts $handle [format "pad output arrival %.3f ns" \
  [get_property [get_pins u_pad_core_clk/p2c] arrival_max_rise]]
close $handle
