# ------------------------------------------------------------------
# shift.toml    Random-fill shift workload for power and IR drop
# ------------------------------------------------------------------

# Random data shifted through every chain at 25 MHz in shift mode
[power]
workload = "test=shift +period_ns=40"
mode     = "shift"
