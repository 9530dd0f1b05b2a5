# ------------------------------------------------------------------
# scan.tcl    Release 1.2: scan swap and the clock gates' test enable
# ------------------------------------------------------------------

# Release 1.0's swap runs first and saves the stage; the database stays
# open for the clock gates.
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] settings.tcl]

# ==================================================================
# Test enable of every clock gate
# ==================================================================

# The RTL's gates already take scan_en. Synthesis leaves the test
# enable of each inferred gate on a tie-low cell, and here it joins
# scan_en, so that every gate is open in shift. A tie cell that then
# drives nothing is removed with its net.
set joined 0
set freed {}
foreach gate [insts_of_master $clock_gate_master] {
  set pin [$gate findITerm SCE]
  set net [$pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL" && [lsearch -exact $freed $net] < 0} {
    lappend freed $net
  }
  $pin disconnect
  $pin connect $scan_enable
  incr joined
}

# A freed net that nothing reads any more goes with its driver: a tie
# cell, or a buffer or inverter whose input is then freed in turn.
set removed 0
proc remove_unread {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers $iterm
  }
  set tie_masters [list [lindex $::tie_low 0] [lindex $::tie_high 0]]
  foreach iterm $drivers {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
    } elseif {[lsearch -exact $tie_masters $master] < 0} {
      error "[$inst getName] ($master) drove a gate's test enable and is neither a tie cell nor a buffer"
    }
    odb::dbInst_destroy $inst
    incr ::removed
    foreach input $inputs {
      remove_unread $input
    }
  }
  odb::dbNet_destroy $net
}

foreach net $freed {
  remove_unread $net
}

# No gate may be left off scan_en
foreach gate [insts_of_master $clock_gate_master] {
  if {[[$gate findITerm SCE] getNet] ne $scan_enable} {
    error "[$gate getName] has its test enable off scan_en"
  }
}
puts "scan: [llength [insts_of_master $clock_gate_master]] clock gates on scan_en, $joined joined here,\
 $removed tie cells and buffers removed"

save_stage scan
