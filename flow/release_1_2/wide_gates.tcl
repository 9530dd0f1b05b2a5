# ------------------------------------------------------------------
# wide_gates.tcl    Copies of clock gates with too many registers
# ------------------------------------------------------------------

# A drive-1 gate with more registers than gate_bank_max behind it needs
# several levels of buffers, and the tree builder balances every other
# branch against its depth. Such a gate (the RTL's correlator gates
# hold up to 240 registers) is copied, and its registers are shared out
# among the copies by place, halving the larger side each time.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc split_by_place {pins parts} {
  if {$parts <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list compare_place $axis] $pins]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                 [split_by_place [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc compare_place {axis a b} {
  set first [lindex [[$a getInst] getLocation] $axis]
  set second [lindex [[$b getInst] getLocation] $axis]
  return [expr {$first < $second ? -1 : ($first > $second ? 1 : 0)}]
}

set gate_master_object [[ord::get_db] findMaster $clock_gate_master]
set copies 0
set split_gates 0
foreach gate [insts_of_master $clock_gate_master] {
  set gclk [[$gate findITerm GCLK] getNet]
  set pins [register_clock_pins $gclk]
  if {[llength $pins] <= $gate_bank_max} {
    continue
  }
  incr split_gates
  set parts [expr {([llength $pins] + $gate_bank_max - 1) / $gate_bank_max}]
  set groups [split_by_place $pins $parts]
  foreach group [lrange $groups 1 end] {
    incr copies
    set name "[$gate getName]_copy$copies"
    set copy [odb::dbInst_create [block] $gate_master_object $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] px py
      incr x $px
      incr y $py
      $pin disconnect
      $pin connect $net
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
}
detailed_placement
puts "cts: $split_gates clock gates over $gate_bank_max registers, $copies copies added"

