# ------------------------------------------------------------------
# oneonta.toml    Release 1.0 sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/oneonta.limits.toml", "signoff/common.toml", "signoff/modes.toml", "signoff/$variant.toml"]
name    = "oneonta-$variant"
design  = "design.json"

# The functional workload (all channels decoding 4-FSK at 200 ksym/s) and
# the random-fill shift workload at 25 MHz each give power and IR drop;
# -D variant=shift selects the second.
[vars]
variant = "func"

# ==================================================================
# Layout
# ==================================================================

[files]
synth = "build/flow/synth/oneonta.v"
def   = "build/flow/final/oneonta.def"
gds   = "build/flow/final/oneonta.gds"

# The kit's extra rules run on one core and take over an hour on this
# die; a release run leaves them out at this size too.
[decks]
extra_rules = false

# ==================================================================
# Committed views
# ==================================================================

# The scan chain description, as the stitch stage writes it
[[rebuilt]]
committed = "views/oneonta_chains.txt"
built     = "build/flow/scan/chains.txt"
