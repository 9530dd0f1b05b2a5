# ------------------------------------------------------------------
# goals_1_2_shift_cycles.toml    Release 1.2 power goal, shift cycles
# ------------------------------------------------------------------

# Release 1.1 over the same window took 34.823 mW (runs/release_1_2.rst,
# section 1), and release 1.2 may take no more.
[[goal]]
figure = "power_mw"
max    = 34.823
