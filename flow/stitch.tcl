# ------------------------------------------------------------------
# stitch.tcl    Scan chains stitched by location
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage gplace

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [master_of $inst]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ==================================================================
# Shift groups
# ==================================================================

# A flop's group is the group clock that reaches its clock pin in
# test mode: through buffers, inverters and clock gates, and through
# the test input (A1) of the clock muxes.
array set group_of {}
foreach {group pattern} $group_cells {
  set cells [lsearch -all -inline -glob [lmap inst [[block] getInsts] {$inst getName}] $pattern]
  if {[llength $cells] != 1} {
    error "group $group clock cell: [llength $cells] matches of $pattern"
  }
  set cell [[block] findInst [lindex $cells 0]]
  set group_net($group) [[$cell findITerm X] getNet]
  set pending [list $group_net($group)]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [master_of $inst]
      if {[is_scan_flop $inst] && $pin eq "CLK"} {
        if {[info exists group_of($inst)] && $group_of($inst) ne $group} {
          error "[$inst getName] is clocked from both groups"
        }
        set group_of($inst) $group
      } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_mux2* $master] && $pin eq "A1"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
}

set flops {}
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst]} {
    if {![info exists group_of($inst)]} {
      error "[$inst getName] is clocked by neither shift group"
    }
    lappend flops $inst
  }
}

# ==================================================================
# Order over the placement
# ==================================================================

# The flops of a group are cut by height into equal stripes, one per
# chain, and each stripe runs west to east in a serpentine over
# columns. Chains so start near their scan input pads on the west edge
# and end near the scan output pads on the east edge.
set column [dbu $scan_band]
set chains_per_group [expr {$scan_chains / [llength $scan_groups]}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Odd columns run downward
proc serpentine_key {inst} {
  lassign [centre $inst] x y
  set index [expr {$x / $::column}]
  if {$index % 2 == 1} {
    set y [expr {1000000000 - $y}]
  }
  return [format "%06d %010d" $index $y]
}

set chain 0
foreach group $scan_groups {
  set by_height {}
  foreach inst $flops {
    if {$group_of($inst) eq $group} {
      lappend by_height [list [lindex [centre $inst] 1] $inst]
    }
  }
  set by_height [lmap pair [lsort -integer -index 0 $by_height] {lindex $pair 1}]
  set total [llength $by_height]
  set group_size($group) $total
  for {set part 0} {$part < $chains_per_group} {incr part} {
    set first [expr {($total * $part) / $chains_per_group}]
    set last [expr {($total * ($part + 1)) / $chains_per_group - 1}]
    set keyed [lmap inst [lrange $by_height $first $last] {list [serpentine_key $inst] $inst}]
    set members($chain) [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
    set chain_group($chain) $group
    incr chain
  }
}

# ==================================================================
# Functional clocks
# ==================================================================

# Scan flops that a clock pad reaches in function: through buffers,
# inverters and clock gates, and through the functional input (A0) of
# the clock muxes
proc function_flops {pad} {
  set inst [[block] findInst $pad]
  set pending [list [[$inst findITerm p2c] getNet]]
  set seen {}
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [master_of $inst]
      if {[is_scan_flop $inst] && $pin eq "CLK"} {
        lappend found $inst
      } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_mux2* $master] && $pin eq "A0"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The front-end and ring clocks share no functional path and have no
# common period, so a chain never joins their flops directly, which
# the functional mode would time as a path between them. A flop of
# another clock, the next one along the chain, goes between.
array set domain_of {}
foreach {domain pad} $apart_clocks {
  foreach inst [function_flops $pad] {
    set domain_of($inst) $domain
  }
}

proc unrelated {first second} {
  return [expr {[info exists ::domain_of($first)] && [info exists ::domain_of($second)]
                && $::domain_of($first) ne $::domain_of($second)}]
}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set list $members($chain)
  for {set index 0} {$index < [llength $list] - 1} {incr index} {
    if {![unrelated [lindex $list $index] [lindex $list $index+1]]} {
      continue
    }
    set other [expr {$index + 2}]
    while {$other < [llength $list] && [info exists domain_of([lindex $list $other])]} {
      incr other
    }
    if {$other >= [llength $list]} {
      error "chain $chain: no flop to put between [[lindex $list $index] getName] and [[lindex $list $index+1] getName]"
    }
    set flop [lindex $list $other]
    set list [linsert [lreplace $list $other $other] [expr {$index + 1}] $flop]
    incr moved
  }
  set members($chain) $list
}

# A synchronizer's first stage that would end a chain swaps places with
# the flop before it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set list $members($chain)
  set tail [lindex $list end]
  if {[string match $sync_first [$tail getName]]} {
    set before [lindex $list end-1]
    set members($chain) [concat [lrange $list 0 end-2] [list $tail $before]]
  }
  set list $members($chain)
  for {set index 0} {$index < [llength $list] - 1} {incr index} {
    if {[unrelated [lindex $list $index] [lindex $list $index+1]]} {
      error "chain $chain joins [[lindex $list $index] getName] and [[lindex $list $index+1] getName]"
    }
  }
}
puts "stitch: [array size domain_of] flops on the front-end and ring clocks, $moved moved between them"

# ==================================================================
# Stitching
# ==================================================================

# The scan port cells of the pad logic, by their RTL names
proc scan_port_cell {chain name} {
  set wanted "g_scan_port\[$chain\].$name"
  foreach inst [[block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $wanted} {
      return $inst
    }
  }
  error "no scan port cell $wanted"
}

[[block] findNet scan_tie_low] setDoNotTouch 0
set tie_high_cell [odb::dbInst_create [block] \
  [[ord::get_db] findMaster [lindex $tie_high 0]] u_scan_tie_high]
set tie_high_net [odb::dbNet_create [block] scan_tie_high]
[$tie_high_cell findITerm [lindex $tie_high 1]] connect $tie_high_net
set latch_master [[ord::get_db] findMaster $scan_latch]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set list $members($chain)

  # Chain k starts at the gated fe_i[k] and ends at the test input of
  # the host_data[k] multiplexer.
  set scan_in_gate [scan_port_cell $chain u_scan_in_gate]
  set scan_out_mux [scan_port_cell $chain u_scan_out_mux]
  set previous [output_net $scan_in_gate X]
  foreach inst $list {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst Q]
  }

  # Group B chains end in a latch that opens while clk_group_b is low,
  # so the scan output changes after the rising edge of core_clk.
  set latch($chain) ""
  if {$chain_group($chain) eq "B"} {
    set tail [lindex $list end]
    set name "scan_retime_latch_$chain"
    set latch_inst [odb::dbInst_create [block] $latch_master $name]
    [$latch_inst findITerm D] connect $previous
    [$latch_inst findITerm GATE_N] connect $group_net(B)
    [$latch_inst findITerm RESET_B] connect $tie_high_net
    $latch_inst setLocation {*}[$tail getLocation]
    $latch_inst setPlacementStatus PLACED
    if {![$tie_high_cell isPlaced]} {
      $tie_high_cell setLocation {*}[$tail getLocation]
      $tie_high_cell setPlacementStatus PLACED
    }
    set previous [output_net $latch_inst Q]
    set latch($chain) $name
  }

  # Synthesis leaves the test input open, since the core drives no
  # scan output before stitching.
  set test_input [$scan_out_mux findITerm A1]
  set open_net [$test_input getNet]
  $test_input disconnect
  if {$open_net ne "NULL" && [llength [$open_net getITerms]] == 0 && [llength [$open_net getBTerms]] == 0} {
    odb::dbNet_destroy $open_net
  }
  $test_input connect $previous
}

# The placeholder tie serves nothing now
set tie_low_inst [[block] findInst u_scan_tie_low]
if {$tie_low_inst ne "NULL"} {
  set tie_low_net [[block] findNet scan_tie_low]
  if {[llength [$tie_low_net getITerms]] > 1} {
    error "scan inputs still on the placeholder tie"
  }
  odb::dbInst_destroy $tie_low_inst
  odb::dbNet_destroy $tie_low_net
}

# ==================================================================
# Checks and chain description
# ==================================================================

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach inst $members($chain) {
    if {$group_of($inst) ne $chain_group($chain)} {
      error "chain $chain crosses groups at [$inst getName] and has no lockup latch"
    }
  }
  lappend lengths [llength $members($chain)]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
# Balance is reported here and held by the floorplan check
if {$shortest < (1.0 - $chain_tolerance) * $longest} {
  puts "stitch: chains of $shortest and $longest flops differ by more than [expr {100 * $chain_tolerance}]%"
}
set flop_count [llength $flops]
foreach group $scan_groups {
  set share [expr {double($group_size($group)) / $flop_count}]
  if {abs($share - 0.5) > $group_tolerance / 2} {
    puts [format "stitch: group %s holds %.1f%% of the flops" $group [expr {100 * $share}]]
  }
}

file mkdir $flow_dir/scan
set handle [open $flow_dir/scan/chains.txt w]
puts $handle "# Scan chains of oneonta, generated by flow/stitch.tcl"
puts $handle "# chain group scan_in scan_out length retiming_latch lockup_latches"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set retiming [expr {$latch($chain) eq "" ? "none" : $latch($chain)}]
  puts $handle [format "chain %d %s fe_i\[%d\] host_data\[%d\] %d %s none" \
    $chain $chain_group($chain) $chain $chain [llength $members($chain)] $retiming]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $handle ""
  puts $handle "# chain $chain, from scan_in to scan_out"
  foreach inst $members($chain) {
    puts $handle "flop $chain [string map {\\ {}} [$inst getName]]"
  }
  if {$latch($chain) ne ""} {
    puts $handle "latch $chain $latch($chain)"
  }
}
close $handle

puts "stitch: $flop_count flops, chains [join $lengths { }]"
puts "stitch: groups A $group_size(A) B $group_size(B)"

save_stage stitch
