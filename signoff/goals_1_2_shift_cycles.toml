# ------------------------------------------------------------------
# goals_1_2_shift_cycles.toml    Release 1.2 power goal, shift cycles
# ------------------------------------------------------------------

# Release 1.1 took 69.513 mW over the same window of the same bench
# (runs/release_1_2.rst, section 1), and release 1.2 may take no more.
[[goal]]
figure = "power_mw"
max    = 69.513
