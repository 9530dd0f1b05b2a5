# ------------------------------------------------------------------
# common_test.sdc    Tester clock and pin timing in scan modes
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# host_clk carries group A's clock in test mode and is not strobed by
# the tester. It is declared as a forwarded clock rather than as data.
create_generated_clock -name host_clk -source [get_ports core_clk] \
  -divide_by 1 -combinational [get_ports host_clk]

set_clock_uncertainty -setup 1.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

source [file join [file dirname [info script]] common.sdc]

# ==================================================================
# Tester pins
# ==================================================================

# inputs at 5% to 25% of the period, outputs strobed 25% before the edge
set test_inputs [get_ports {rst_n test_mode scan_en fe_clk fe_strobe fe_tag[*] fe_i[*] fe_q[*]
                            host_ready ring_clk ring_frame ring_di}]
set_input_delay  -clock core_clk -max 10.0 $test_inputs
set_input_delay  -clock core_clk -min 2.0  $test_inputs

set test_outputs [get_ports {host_data[*] host_valid host_last ring_do}]
set_output_delay -clock core_clk -max 10.0 $test_outputs
set_output_delay -clock core_clk -min 0.0  $test_outputs

# No path ends at the host_clk port, which carries a clock. A zero
# delay against its master only marks the port as constrained for the
# flow's checks.
set_output_delay -clock core_clk 0.0 [get_ports host_clk]
