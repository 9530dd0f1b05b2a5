# ------------------------------------------------------------------
# settings.tcl    Release 1.2: layout settings beside release 1.0's
# ------------------------------------------------------------------

# Read after flow/settings.tcl by release 1.2's own stage scripts
# (scan.tcl, cts.tcl); the stages that release 1.2 shares with release
# 1.0 read release 1.0's settings alone.

# Every clock gate, from the RTL or inferred by synthesis
set clock_gate_master sg13g2_slgcp_1

# A gated clock net that the tree builder leaves without a tree gets
# one buffer of this cell
set gated_net_buffer sg13g2_buf_4

# The tree builder's options (runs/release_1_2.rst, section 4): leaves
# of at most eight registers; no bound on skew; a slew aim of 0.15 ns
# at the slow corner, where the builder's own aim from the libraries
# was 84 ps and cost levels
set tree_options [list -sink_clustering_size $cts_cluster_size -max_skew 0 -max_slew 0.15]

# Most registers behind one clock gate in the tree trial's copies of
# wide gates (tree_trial.tcl with TREE_SPLIT), as synthesis splits its
# own (gating.toml)
set gate_bank_max 64
