# ------------------------------------------------------------------
# shift_cycles.toml    Shift workload, power over the shift cycles only
# ------------------------------------------------------------------

# The shift run of shift.toml, with the power taken only while scan_en
# is high. The locked bench's timing fixes the window: core_clk rises
# first at 21.3 ns and then every 40 ns; rst_n is released at 200 ns,
# scan_en rises 4 ns after the rising edge at 221.3 ns and falls 4 ns
# after the 401st rising edge that follows, at 16,265.3 ns. The window
# is those 401 periods. The rest of the run, reset and the functional
# idle that follows it, is left out.
[power]
workload = "test=shift +period_ns=40"
mode     = "shift"
from_ns  = 225.3
to_ns    = 16265.3
