# ------------------------------------------------------------------
# modes.toml    Timing modes of releases 1.0 and 1.1
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
