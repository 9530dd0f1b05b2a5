# ------------------------------------------------------------------
# oneonta_1_1.toml    Release 1.1 sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/oneonta.limits.toml", "signoff/common.toml", "signoff/modes.toml", "signoff/$variant.toml"]
name    = "oneonta_1_1-$variant"
design  = "build/eco/design.json"

# Release 1.1 is the back-end reset ECO on release 1.0's routed
# database. Its RTL, model, cases and bench are the patched copy that
# the design description names.
[vars]
variant = "func"

# ==================================================================
# Layout
# ==================================================================

[files]
synth = "build/eco/synth/oneonta.v"
def   = "build/eco/final/oneonta.def"
gds   = "build/eco/final/oneonta.gds"

[decks]
extra_rules = false

# ==================================================================
# Frozen layout
# ==================================================================

# Every release 1.0 cell, pin and the clock tree stay where they are.
# The new cells take the place of fillers, which the check does not
# count, and the new flops hang on existing leaves of the tree.
[frozen]
start  = "build/flow/final/oneonta.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_frame_control.reset_pending*"]
reason = "the 8 reset_pending flip-flops of the ECO join existing leaves of the clock tree"

# The edit's own figures. The hand count of eco/release_1_1.tcl is 64
# cells (8 flip-flops, 54 gates and 2 buffers for their reset and scan
# enable) and 107 nets (64 new, 43 with a pin added or moved). Hold
# repair of the new scan hops and slew repair may add up to 16 cells
# and two nets for each. The router also reroutes neighbouring nets to
# clear its first pass, which the hand count left out and the first
# frozen check of the edit showed (142 nets against 107), so a third of
# the hand count is allowed for them.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "nets_rerouted"
max    = 175

# ==================================================================
# Committed views
# ==================================================================

# The scan chain description, as the ECO writes it after the stitch
[[rebuilt]]
committed = "views/oneonta_chains_1_1.txt"
built     = "build/eco/final/chains.txt"
