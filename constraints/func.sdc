# ------------------------------------------------------------------
# func.sdc    Functional mode at 115.2 MHz
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name core_clk -period 8.68  [get_ports core_clk]
create_clock -name fe_clk   -period 34.72 [get_ports fe_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# host_div is declared on its select mux, one cell after the divider
# register, because the tree builder fails on a clock that starts at a
# divider's own output.
set host_div_pin [get_pins u_core.u_clock_reset.u_host_clock_mux/X]
create_generated_clock -name host_div -source [get_ports core_clk] \
  -divide_by 4 $host_div_pin

# Forwarded host clock
create_generated_clock -name host_clk -source $host_div_pin \
  -master_clock host_div -divide_by 1 -combinational [get_ports host_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 1.042 [get_clocks {fe_clk host_div host_clk}]
set_clock_uncertainty -setup 3.0   [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05  [all_clocks]

# ==================================================================
# Mode
# ==================================================================

# Functional mode selects the boundary clocks at the test muxes and the
# functional input of every scan flip-flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ==================================================================
# Front-end bus
# ==================================================================

set fe_inputs [get_ports {fe_strobe fe_tag[*] fe_i[*] fe_q[*]}]
set_input_delay -clock fe_clk -max 15.0 $fe_inputs
set_input_delay -clock fe_clk -min 2.0  $fe_inputs

# ==================================================================
# Host bus
# ==================================================================

set host_outputs [get_ports {host_data[*] host_valid host_last}]
set_output_delay -clock host_clk -max 14.0 $host_outputs
set_output_delay -clock host_clk -min 0.0  $host_outputs

set_input_delay  -clock host_clk -max 14.0 [get_ports host_ready]
set_input_delay  -clock host_clk -min 0.0  [get_ports host_ready]

# No path ends at the host_clk port, which carries a clock. A zero
# delay against its master only marks the port as constrained for the
# flow's checks.
set_output_delay -clock host_div 0.0 [get_ports host_clk]

# ==================================================================
# Register ring
# ==================================================================

# In a chain the inputs come from the ring_do of another Oneonta-DEMOD.
# Its shortest clock-to-output is 2.40 ns (fast corner, 10 pF, 5% OCV,
# sign-off parasitics of layout run 18, scripts/ring_timing.tcl), so the
# hold check takes 2.4 ns and credits no board delay.
set ring_inputs [get_ports {ring_frame ring_di}]
set_input_delay  -clock ring_clk -max 45.0 $ring_inputs
set_input_delay  -clock ring_clk -min 2.4  $ring_inputs

set_output_delay -clock ring_clk -max 40.0 [get_ports ring_do]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_do]

# ==================================================================
# Reset pin
# ==================================================================

# rst_n is asynchronous and reaches only the reset synchronizers. One
# core period keeps its arrival in every domain within a cycle, and
# hold is left to the synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ==================================================================
# Crossings
# ==================================================================

# Sample FIFO between fe_clk and the core. Gray pointers cross through
# two flip-flops each way and a word is read only after its pointer.
# One core period bounds the pointer skew and the word's lead, and hold
# is left to the synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks fe_clk]   -to [get_clocks core_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks fe_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]

# Register ring between ring_clk and the core. The request and
# acknowledge toggles cross through two flip-flops and the frame and
# read data stay held meanwhile. One core period is ample, and hold is
# left to the synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
