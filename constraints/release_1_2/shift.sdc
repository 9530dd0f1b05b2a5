# ------------------------------------------------------------------
# shift.sdc    Release 1.2: scan shift, as in release 1.0 and 1.1
# ------------------------------------------------------------------

# scan_en is high through the shift, so every clock gate is open.
source [file join [file dirname [info script]] ../shift.sdc]
