# ------------------------------------------------------------------
# settings.tcl    Layout settings of the chip, by stage
# ------------------------------------------------------------------

# ==================================================================
# Kit views
# ==================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]

set slow_liberty [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

set rc_script    $platform_dir/setRC.tcl

# ==================================================================
# Floorplan
# ==================================================================

# The core side is a make variable until RTL freeze, when it is set
# from the synthesized area at the target utilization. The scan twins
# and the repair buffers then add about seven points, which the placed
# design is allowed.
set core_side          $::env(CORE_SIDE)
set target_utilization 0.56
set repair_allowance   0.08
set site_width         0.48
set row_height         3.78
set core_margin        340.0
set site_name          CoreSite

# Pad ring
set io_offset          140.0
set pad_depth          180.0
set pad_width          80.0
set corner_master      sg13g2_Corner
set bond_master        bondpad_70x70
set bond_offset        {5.0 -70.0}
set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}

# Pads in order along each edge: north and south from west to east,
# east and west from south to north. A supply entry names its pad
# master, a signal entry its port.
set pad_order(IO_NORTH) {
  sg13g2_IOPadVss sg13g2_IOPadVdd sg13g2_IOPadIOVss
  core_clk rst_n test_mode scan_en
  sg13g2_IOPadIOVdd sg13g2_IOPadVdd sg13g2_IOPadVss
}
set pad_order(IO_EAST) {
  sg13g2_IOPadIOVss
  ring_clk ring_frame ring_di ring_do host_ready
  sg13g2_IOPadVss
  host_last host_valid host_data[0] host_data[1] host_data[2] host_data[3]
  sg13g2_IOPadVdd
  host_data[4] host_data[5] host_data[6] host_data[7] host_clk
  sg13g2_IOPadIOVdd
}
set pad_order(IO_SOUTH) {
  sg13g2_IOPadVss fe_i[8] fe_i[9] fe_q[0] fe_q[1] fe_q[2]
  sg13g2_IOPadVdd sg13g2_IOPadIOVss fe_q[3] fe_q[4] fe_q[5] fe_q[6]
  sg13g2_IOPadIOVdd fe_q[7] fe_q[8] fe_q[9] sg13g2_IOPadVdd sg13g2_IOPadVss
}
set pad_order(IO_WEST) {
  sg13g2_IOPadVss fe_i[0] fe_i[1] fe_i[2] fe_i[3]
  sg13g2_IOPadVdd fe_i[4] fe_i[5] fe_i[6] fe_i[7]
  sg13g2_IOPadIOVss fe_tag[0] fe_tag[1] fe_tag[2] fe_strobe fe_clk
  sg13g2_IOPadIOVdd
}

# ==================================================================
# Macros
# ==================================================================

set frame_master   RM_IHPSG13_1P_512x32_c2_bm_bist
set softbit_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_halo     40.0
set pin_channel    80.0
set north_street   240.0
set mouth_density  50.0
set row_cut_margin 1.0
set manufacturing_grid 0.005

# ==================================================================
# Power grid
# ==================================================================

set rail_width        0.44
set ring_width        5.0
set ring_spacing      2.0
set ring_core_offset  4.0
set strap_width       2.2
set strap_pitch       75.6
set strap_offset      13.6
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0

# ==================================================================
# Routing
# ==================================================================

# Signals stay below TopMetal1, which with TopMetal2 carries power
set route_layers   Metal2-Metal5
set supply_layers  {TopMetal1 TopMetal2}

# Capacity held back for the detailed router. Metal2 and Metal3 keep
# the most, for pin access in the cell rows and the SRAM channels. At
# 0.5 the Metal2 of the SRAM halos, which hold no cells, overflowed by a
# track where channel wires turn a macro's corner.
set layer_adjustments {
  Metal2 0.45
  Metal3 0.4
  Metal4 0.15
  Metal5 0.15
}

# ==================================================================
# Placement and scan
# ==================================================================

# Cells that repair and placement never add
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_dfrbpq_2
  sg13g2_sdfbbp_1
  sg13g2_antennanp
}

set place_density   0.62
set scan_chains     8
set scan_band       60.0
set scan_groups     {A B}
set chain_tolerance 0.10
set group_tolerance 0.04
set scan_latch      sg13g2_dllrq_1
set group_cells     {A *u_group_a_cell B *u_group_b_cell}
set sync_first      *first_stage*
set apart_clocks    {fe u_pad_fe_clk ring u_pad_ring_clk}
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}

# Timing
set setup_margin   0.05
set path_count     20

# ==================================================================
# Corners and modes
# ==================================================================

# The fast corner of cells, pads and SRAMs. The SRAM views stop at
# -55 C, the others at -40 C.
set fast_liberty [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

set timing_modes {func capture shift}

# ==================================================================
# Clock tree and hold
# ==================================================================

set cts_cluster_size 8
set cts_max_skew     0.15
set hold_margin      0.0
set sram_hold_margin 0.1
set hold_buffer      sg13g2_dlygate4sd3_1

# Host outputs are held against the forwarded host_clk with this much
# in hand at each corner
set host_hold_target 0.1
set host_outputs     {host_data[*] host_valid host_last}

# ==================================================================
# Detailed route, fill and stream
# ==================================================================

set route_hold_margin  0.05
set antenna_cell       sg13g2_antennanp
set antenna_margin     10
set route_time_limit   5400
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules          $platform_dir/rcx_patterns.rules

# The slow library's default transition limit, held in the ECO with a
# margin for the slow corner's wire capacitance
set max_slew_limit     2.5074
set eco_slew_margin    0.15
