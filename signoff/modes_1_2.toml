# ------------------------------------------------------------------
# modes_1_2.toml    Timing modes of release 1.2
# ------------------------------------------------------------------

# Capture times scan_en to every scan enable, flip-flops and clock
# gates alike, since release 1.2's gates take it on their test enable.
[[mode]]
name = "func"
sdc  = ["constraints/release_1_2/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/release_1_2/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/release_1_2/shift.sdc"]
