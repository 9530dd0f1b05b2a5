# ------------------------------------------------------------------
# scan.tcl    Swap of every flip-flop for its scan twin
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage macros

# This runs before the power grid is built, since the swap cannot
# follow once the grid stands.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ==================================================================
# Scan enable and placeholder input
# ==================================================================

proc pad_core_net {port} {
  set bterm [[block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  error "no input pad on $port"
}

set scan_enable [pad_core_net scan_en]

# Scan inputs wait on one tie cell until the chains are stitched after
# global placement. The net is kept from repair, which would otherwise
# buffer it for its fanout.
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_cell [odb::dbInst_create [block] $tie_master u_scan_tie_low]
set tie_net [odb::dbNet_create [block] scan_tie_low]
[$tie_cell findITerm [lindex $tie_low 1]] connect $tie_net

# ==================================================================
# Swap
# ==================================================================

set swapped 0
foreach {plain scan} $scan_twin {
  set scan_master [[ord::get_db] findMaster $scan]
  foreach flop [insts_of_master $plain] {
    set name [$flop getName]
    set twin [odb::dbInst_create [block] $scan_master "${name}_twin"]
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect $tie_net
    odb::dbInst_destroy $flop
    $twin rename $name
    incr swapped
  }
}

# No plain flip-flop may stay
set left 0
foreach {plain scan} $scan_twin {
  incr left [llength [insts_of_master $plain]]
}
if {$left > 0} {
  error "$left flip-flops have no scan twin"
}
$tie_net setDoNotTouch 1
puts "scan: $swapped flip-flops swapped, enable on [$scan_enable getName]"

save_stage scan
