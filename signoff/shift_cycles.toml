# ------------------------------------------------------------------
# shift_cycles.toml    Shift workload, power over the shift cycles only
# ------------------------------------------------------------------

# The bench's shift run, random data shifted through every chain at
# 25 MHz, with the power taken over its last 400 shift cycles. The
# locked bench's timing fixes the window: core_clk
# rises first at 21.3 ns and then every 40 ns; rst_n is released at
# 200 ns and scan_en rises 4 ns after the rising edge at 221.3 ns. The
# bench fills the chains in 2,560 cycles and shifts 400 more, so scan_en
# falls 4 ns after the 2,961st rising edge that follows, at 118,665.3 ns.
# The window is the last 400 periods, from 4 ns after the 2,561st edge.
# The fill, reset and the functional idle after the shift are left out.
[power]
workload = "test=shift +period_ns=40"
mode     = "shift"
from_ns  = 102665.3
to_ns    = 118665.3
