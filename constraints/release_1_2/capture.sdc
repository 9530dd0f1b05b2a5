# ------------------------------------------------------------------
# capture.sdc    Release 1.2: scan capture at 25 MHz, scan_en timed
# ------------------------------------------------------------------

# In capture every register runs on core_clk, group B on the falling
# edge. Release 1.2's clock gates take scan_en on their test enable, so
# scan_en now opens and closes clocks: a gate that still sees it high
# lets its bank load functional data with the bank's enable low. It is
# therefore not held here, as it is in releases 1.0 and 1.1, but timed
# as a tester input (2 to 10 ns after the rising edge, from the common
# test constraints) to the scan enable of every flip-flop and every
# gate, against group A's rising edge and group B's falling edge. Only
# test_mode is held.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ../common_test.sdc]
