# ------------------------------------------------------------------
# synth.tcl    Synthesis of the chip top to kit cells
# ------------------------------------------------------------------

# Inputs from the make include
set top      $env(DESIGN_TOP)
set sources  $env(SYNTH_SOURCES)
set sdc      $env(SYNTH_SDC)
set out_dir  $env(SYNTH_DIR)
set threads  $env(FLOW_THREADS)

set_thread_count $threads

# Libraries, macros last
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)

# Cells kept out of the netlist
# Scan twins, latches and clock gates are placed by the flow or the
# RTL only, and pads never serve as buffers.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dfrbp_2
  sg13g2_dfrbpq_2
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
}

# Register and polarity rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# Units keep their borders in place, so that every cell name starts
# with its unit's path and the netlist can be counted unit by unit.
set units {
  oneonta_core clock_reset sample_intake channel_frontend sample_buffer
  correlator symbol_detector carrier_loop frame_control deinterleaver
  viterbi_decoder frame_backend frame_store host_interface config_ring
  memory_bist sram_wrapper
}
# Release 1.2's gated RTL has a module for each place of a unit that
# is placed several times, and names its units by patterns instead.
if {[info exists env(SYNTH_UNITS)]} {
  set units $env(SYNTH_UNITS)
}
set_keep_hierarchy -in_place {*}$units

# The pad ring's corner cells have no Liberty. Their models, cut from
# the kit's, make them black boxes.
read_rtl -top $top -empty_blackboxes -library_file $out_dir/corner_cells.v {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Instantiated kit cells stay as written. The scan port gates and
# multiplexers among them are where the chains are stitched after
# placement, so all sixteen must be there.
set kept [get_cells -hierarchical -quiet -filter {ref_name =~ sg13g2_* || ref_name =~ RM_IHPSG13_*}]
set scan_ports [get_cells -hierarchical -quiet {g_scan_port*u_scan_in_gate g_scan_port*u_scan_out_mux}]
if {[llength $scan_ports] != 16} {
  error "[llength $scan_ports] scan port cells, 16 wanted"
}
set_dont_touch [concat $kept $scan_ports]

# Release 1.2's first step writes the elaborated RTL, with the units
# kept, for the clock gates to be inferred in it, and stops there.
if {[info exists env(SYNTH_ELABORATED)]} {
  write_elaborated_rtl -keep_hier $env(SYNTH_ELABORATED)
} else {
  synthesize -stages $out_dir/stages

  # Results
  report_results
  write_netlist -flat -paths $out_dir/oneonta.v
  report_cell_usage -flat > $out_dir/cell_usage.rpt
  report_checks -path_count 20 > $out_dir/timing.rpt
}
