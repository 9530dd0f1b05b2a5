# ------------------------------------------------------------------
# oneonta_1_2.toml    Release 1.2 sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/oneonta.limits.toml", "signoff/common.toml", "signoff/modes_1_2.toml",
           "signoff/$variant.toml", "signoff/goals_1_2_$variant.toml"]
name    = "oneonta_1_2-$variant"
design  = "build/eco/design.json"

# Release 1.2 is a new layout of release 1.1's RTL, the patched copy
# that the design description names, with clock gates inferred by
# synthesis. Its workloads are func and shift_cycles.
[vars]
variant = "func"

# ==================================================================
# Layout
# ==================================================================

[files]
synth = "build/r12/synth/oneonta.v"
def   = "build/r12/final/oneonta.def"
gds   = "build/r12/final/oneonta.gds"

[decks]
extra_rules = false

# ==================================================================
# Frozen layout
# ==================================================================

# Release 1.2 replaces release 1.1 on a board: the die, the ports and
# their pins stay as release 1.1 has them.
[frozen]
start  = "build/eco/final/oneonta.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is a new layout of release 1.1's RTL on its floorplan, with the same die, ports, pins and pin order"

# ==================================================================
# Committed views
# ==================================================================

# The scan chain description, as the stitch writes it
[[rebuilt]]
committed = "views/oneonta_chains_1_2.txt"
built     = "build/r12/scan/chains.txt"
