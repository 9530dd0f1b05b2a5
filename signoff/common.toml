# ------------------------------------------------------------------
# common.toml    Sign-off settings of every release of the chip
# ------------------------------------------------------------------

# ==================================================================
# Macros
# ==================================================================

# Own shells around the kit's behavioural core carry the R11 test-mode
# guard and the stuck bit of the bench's +sram_fault run.
[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/sram_macros.sv"]

# The pad ring's cells and bond pads are the platform's views; the I/O
# LEF holds every pad cell, so one entry brings them all in.
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["tb/models/bondpad_70x70.v"]

[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# ==================================================================
# Corners
# ==================================================================

# The pads are timed from the kit's I/O library at each corner, with
# the I/O supply at 3.0 V slow, 3.3 V typical and 3.6 V fast.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

# ==================================================================
# Board loads
# ==================================================================

[[timing.macro_pin]]
name   = ["u_pad_host_clk/pad", "u_pad_host_data_*/pad", "u_pad_host_valid/pad",
          "u_pad_host_last/pad", "u_pad_ring_do/pad"]
reason = "output pads drive the 10 pF board load, which lies above their Liberty limit but inside their delay tables"

# ==================================================================
# Crossings
# ==================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the reset pin is asynchronous and is released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives every asynchronous clear from the pin, timed against core_clk"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_config_ring.intake_reset"]
modes  = ["func"]
reason = "CONTROL.INTAKE_RESET asserts the front-end reset at once and is released through the fe_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_intake.write_gray", "u_core.u_sample_intake.read_gray",
          "u_core.u_sample_intake.drop_toggle"]
reason = "FIFO Gray pointers in both directions and the drop toggle, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_intake.entries"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_config_ring.request", "u_core.u_config_ring.acknowledge"]
reason = "register ring request and acknowledge toggles, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_config_ring.shift", "u_core.u_config_ring.read_hold"]
reason = "the frame and the read data are held while the toggle that announces them crosses"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops, chain stitching and the lockup and retiming latches are added after placement, so the netlists are compared in functional mode"

[[allow]]
what   = "latch"
names  = ["scan_retime_latch_*"]
reason = "each group B scan chain ends in an sg13g2_dllrq_1 retiming latch on clk_group_b, so that every scan output changes after the rising edge"
