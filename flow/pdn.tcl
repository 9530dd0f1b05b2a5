# ------------------------------------------------------------------
# pdn.tcl    Core ring, straps, rails and SRAM grids
# ------------------------------------------------------------------

source [file join [file dirname [info script]] library.tcl]

open_stage scan

# ==================================================================
# Supply nets
# ==================================================================

# The SRAM array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# Ring on the two top metals between the core and the pad row, fed
# from the twelve core supply pads
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core_grid -layers $supply_layers \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ==================================================================
# SRAM grids
# ==================================================================

# The macros' supply pins run upright on Metal4 over their full
# height. Metal5 stripes cross them and climb to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_stripe_width \
  -pitch $sram_stripe_pitch -offset [expr {$sram_stripe_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ==================================================================
# Checks
# ==================================================================

# An unconnected shape or pin of either supply stops the flow
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/pdn/$net.errors
}

# Every SRAM supply pin is on its net
foreach inst [insts_of_master RM_IHPSG13_*] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply"
    }
  }
}
puts "pdn: grid built, VDD and VSS connected"

save_stage pdn
