# ------------------------------------------------------------------
# capture.sdc    Scan capture at 25 MHz
# ------------------------------------------------------------------

# In capture every register runs on core_clk, group B on the falling
# edge, and each scan flip-flop takes its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common_test.sdc]
