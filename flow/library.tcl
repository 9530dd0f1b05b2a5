# ------------------------------------------------------------------
# library.tcl    Views, stage databases and common queries
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)

# ==================================================================
# Views and stages
# ==================================================================

proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_liberty {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::rc_script
}

# Each stage reads the database of the stage before it and writes its
# own, with a DEF beside it for the picture and the checks.
proc open_stage {stage} {
  read_views
  read_db $::flow_dir/$stage/oneonta.odb
  read_constraints
}

proc save_stage {stage} {
  file mkdir $::flow_dir/$stage
  write_db $::flow_dir/$stage/oneonta.odb
  write_def $::flow_dir/$stage/oneonta.def
}

# ==================================================================
# Queries
# ==================================================================

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Frame and soft-bit macros by their number in the instance name
proc sram_by_number {kind number} {
  foreach inst [insts_of_master RM_IHPSG13_*] {
    if {[regexp "${kind}_ram${number}\[^0-9\]" "[$inst getName]."]} {
      return $inst
    }
  }
  error "no SRAM ${kind}_ram${number} in the netlist"
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ==================================================================
# Constraint checks
# ==================================================================

# Every endpoint must be timed and every register clocked. A port that
# carries a forwarded clock is the source of that clock, not an open
# endpoint, and is passed over.
proc require_constraints {} {
  set report $::flow_dir/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set handle [open $report]
  set gaps {}
  foreach line [split [read $handle] \n] {
    set item [string trim $line]
    if {$item eq "" || [string match Warning:* $item]} {
      continue
    }
    if {[lsearch -exact $sources $item] < 0} {
      lappend gaps $item
    }
  }
  close $handle
  if {[llength $gaps] > 0} {
    puts [join $gaps \n]
    error "[llength $gaps] gaps in the constraints, see $report"
  }
}
