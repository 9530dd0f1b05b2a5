# ------------------------------------------------------------------
# func.sdc    Release 1.2: functional mode, as in release 1.0 and 1.1
# ------------------------------------------------------------------

source [file join [file dirname [info script]] ../func.sdc]
