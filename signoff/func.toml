# ------------------------------------------------------------------
# func.toml    Functional workload for power and IR drop
# ------------------------------------------------------------------

# All eight channels decoding 4-FSK at 200 ksym/s, at 115.2 MHz
[power]
workload = "test=workload"
mode     = "func"
