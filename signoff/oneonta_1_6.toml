# ------------------------------------------------------------------
# oneonta_1_6.toml    Release 1.6 sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/oneonta.limits.toml", "signoff/common.toml", "signoff/modes_1_2.toml",
           "signoff/$variant.toml", "signoff/goals_1_2_$variant.toml"]
name    = "oneonta_1_6-$variant"
design  = "build/tree/design.json"

# Release 1.6 is a new layout of the RTL with the acquisition rules of
# specification 3.6 and 3.8 (gap, repeats after a match, SFD guard),
# with release 1.2's clock gates, constraints and goals. Its bench is the
# bench tree's. Its workloads are func and shift_cycles.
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

# Release 1.6 replaces releases 1.2 to 1.5 on a board: the die, the
# ports and their pins stay as releases 1.1 to 1.5 have them. The start is the
# die, rows, pins and pad ring of release 1.2's final DEF.
[frozen]
start  = "views/oneonta_pins_1_2.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is a new layout on release 1.2's floorplan, with the same die, ports, pins and pin order"

# ==================================================================
# Committed views
# ==================================================================

# The scan chain description, as the stitch writes it
[[rebuilt]]
committed = "views/oneonta_chains_1_6.txt"
built     = "build/layout/scan/chains.txt"

# ==================================================================
# Extra benches
# ==================================================================

# The bench holds twelve runs at most. With the acquisition run among
# them, the BIST run with a planted fault moves here; it still runs in
# every sign-off run, and make bist-netlist repeats it on the final
# netlist.
[[extra_bench]]
top      = "oneonta_tb"
files    = ["tb/ring_chip.sv", "tb/oneonta_tb.sv"]
plusargs = ["+test=bist +sram_fault=u_frame_ram6:0x1a3:17:0"]

# The directed acquisition cases drive the whole chip at its pins: a
# frame after a DC residue, 2-FSK and 4-FSK frames at the span edges,
# frames after foreign transmissions, one of them received only with the
# downward half-cycle step and one only with the timing trim, two frames
# over a front-end DC, pairs of frames at the lower edge, one of them
# without a gap, a frame that the gain drives beyond the 10-bit range,
# three noise-free frames after foreign transmissions, and two frames
# whose acquisition time depends on the gap rule and on the downward
# half-cycle step. Each case also compares the acquisition with the
# model's time.
[[extra_bench]]
top      = "acquisition_tb"
files    = ["tests/unit/acquisition/acquisition_tb.sv"]
plusargs = ["+case=tests/unit/acquisition/cases/dc_residue",
            "+case=tests/unit/acquisition/cases/span_edge",
            "+case=tests/unit/acquisition/cases/foreign_sync",
            "+case=tests/unit/acquisition/cases/frontend_dc",
            "+case=tests/unit/acquisition/cases/foreign_timing",
            "+case=tests/unit/acquisition/cases/edge_4fsk",
            "+case=tests/unit/acquisition/cases/foreign_offset",
            "+case=tests/unit/acquisition/cases/foreign_half",
            "+case=tests/unit/acquisition/cases/lower_pair",
            "+case=tests/unit/acquisition/cases/gain_clip",
            "+case=tests/unit/acquisition/cases/foreign_trim",
            "+case=tests/unit/acquisition/cases/foreign_down",
            "+case=tests/unit/acquisition/cases/lower_gap_a",
            "+case=tests/unit/acquisition/cases/lower_gap_b",
            "+case=tests/unit/acquisition/cases/foreign_round_c",
            "+case=tests/unit/acquisition/cases/foreign_round_d",
            "+case=tests/unit/acquisition/cases/foreign_match_e",
            "+case=tests/unit/acquisition/cases/foreign_gap",
            "+case=tests/unit/acquisition/cases/foreign_half_down"]
