# ------------------------------------------------------------------
# scan_enable.tcl    Worst scan_en paths of each shift group
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. corners.tcl]

open_scenes final
propagate_clocks
read_spef $flow_dir/final/oneonta.spef

# ==================================================================
# Scan enables by group
# ==================================================================

# Flip-flops by the chain description's group; a gate goes with the
# group of the first register behind it.
set group_of [dict create]
set handle [open $flow_dir/scan/chains.txt]
set chain_group [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) ([AB]) } $line -> chain group]} {
    dict set chain_group $chain $group
  } elseif {[regexp {^flop (\d+) (\S+)} $line -> chain name]} {
    dict set group_of $name [dict get $chain_group $chain]
  }
}
close $handle

# The database escapes the brackets of a name, the description does not
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set enables [dict create A {} B {}]
set found 0
foreach inst [[block] getInsts] {
  if {[dict exists $group_of [plain_name $inst]]} {
    dict lappend enables [dict get $group_of [plain_name $inst]] [get_pins "[$inst getName]/SCE"]
    incr found
  }
}
if {$found != [dict size $group_of]} {
  error "scan_enable: [dict size $group_of] flip-flops in the chains, $found found"
}
foreach gate [insts_of_master sg13g2_slgcp_1] {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set group ""
  while {$group eq "" && [llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $group_of [plain_name $inst]]} {
        set group [dict get $group_of [plain_name $inst]]
        break
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  if {$group eq ""} {
    error "[$gate getName] reaches no register of the chains"
  }
  dict lappend enables "$group gates" [get_pins "[$gate getName]/SCE"]
}

# ==================================================================
# Reports
# ==================================================================

set report $flow_dir/scan_enable.txt
set handle [open $report w]
puts $handle [format "%-10s %-14s %6s %10s %10s  %s" group scene pins setup_ns hold_ns "worst setup end"]
foreach group {A B "A gates" "B gates"} {
  set pins [dict get $enables $group]
  foreach scene {capture_slow capture_fast} {
    set setup [find_timing_paths -to $pins -path_delay max -scenes $scene -group_path_count 1]
    set hold [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 1]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      error "scan_enable: no timed path to the scan enables of group $group in $scene"
    }
    set setup [lindex $setup 0]
    set hold [lindex $hold 0]
    puts $handle [format "%-10s %-14s %6d %10.3f %10.3f  %s" $group $scene [llength $pins] \
      [get_property $setup slack] [get_property $hold slack] [get_full_name [get_property $setup endpoint]]]
  }
}
close $handle
puts "scan_enable: [exec cat $report]"
foreach group {A B "A gates" "B gates"} {
  report_checks -to [dict get $enables $group] -path_delay max -scenes capture_slow -format full_clock_expanded \
    >> $flow_dir/scan_enable_paths.txt
}
