# ------------------------------------------------------------------
# goals_1_2_func.toml    Release 1.2 power goals, functional workload
# ------------------------------------------------------------------

# Ungated flip-flops 17.6 mW, pads 3.7 mW, other logic 1.5 mW, gated
# banks about 2 mW and the clock network 18 mW, from release 1.1's
# power by part
[[goal]]
figure = "power_mw"
max    = 45.0

[[goal]]
figure = "clock_power_mw"
max    = 18.0
