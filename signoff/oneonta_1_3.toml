# ------------------------------------------------------------------
# oneonta_1_3.toml    Release 1.3 sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/oneonta.limits.toml", "signoff/common.toml", "signoff/modes_1_2.toml",
           "signoff/$variant.toml", "signoff/goals_1_2_$variant.toml"]
name    = "oneonta_1_3-$variant"
design  = "build/tree/design.json"

# Release 1.3 is a new layout of the RTL with the mended acquisition,
# with release 1.2's clock gates, constraints and goals. Its bench is
# the bench tree's. Its workloads are func and shift_cycles.
[vars]
variant = "func"

# ==================================================================
# Layout
# ==================================================================

[files]
synth = "build/layout/synth/oneonta.v"
def   = "build/layout/final/oneonta.def"
gds   = "build/layout/final/oneonta.gds"

[decks]
extra_rules = false

# ==================================================================
# Frozen layout
# ==================================================================

# Release 1.3 replaces release 1.2 on a board: the die, the ports and
# their pins stay as releases 1.1 and 1.2 have them. The start is the
# die, rows, pins and pad ring of release 1.2's final DEF.
[frozen]
start  = "views/oneonta_pins_1_2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a new layout on release 1.2's floorplan, with the same die, ports, pins and pin order"

# ==================================================================
# Committed views
# ==================================================================

# The scan chain description, as the stitch writes it
[[rebuilt]]
committed = "views/oneonta_chains_1_3.txt"
built     = "build/layout/scan/chains.txt"

# ==================================================================
# Extra bench
# ==================================================================

# The directed acquisition cases drive the whole chip at its pins: a
# frame after a DC residue, a 2-FSK frame at the span edge and a frame
# after a foreign transmission. The top-level runs hold none of them.
[[extra_bench]]
top      = "acquisition_tb"
files    = ["tests/unit/acquisition/acquisition_tb.sv"]
plusargs = ["+case=tests/unit/acquisition/cases/dc_residue",
            "+case=tests/unit/acquisition/cases/span_edge",
            "+case=tests/unit/acquisition/cases/foreign_sync"]
