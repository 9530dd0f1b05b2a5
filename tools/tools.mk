# ------------------------------------------------------------------
# tools.mk    Tool commands behind the flow's make targets
# ------------------------------------------------------------------

# ==================================================================
# Synthesis
# ==================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Standard cells first, since the first library sets the units, and
# the macros last.
SYNTH_LIBERTY := \
  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

IO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

define SYNTH_RUN
	@mkdir -p $(@D)
	sed -n '/^module sg13g2_Corner/,/^endmodule/p' $(IO_MODELS) > $(@D)/corner_cells.v
	DESIGN_TOP=oneonta \
	SYNTH_SOURCES="$(abspath $(SYNTH_RTL))" \
	SYNTH_SDC=$(abspath $(SDC)) \
	SYNTH_DIR=$(abspath $(@D)) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	$(if $(SYNTH_UNITS),SYNTH_UNITS="$(SYNTH_UNITS)") \
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(Note: \[FLOW-040\]|cells|registers|area|worst slack)' $(@D)/synth.log
endef

# The elaborated RTL, with the units kept, in which release 1.2's clock
# gates are inferred before synthesis
define ELABORATE_RUN
	@mkdir -p $(@D)
	sed -n '/^module sg13g2_Corner/,/^endmodule/p' $(IO_MODELS) > $(@D)/corner_cells.v
	DESIGN_TOP=oneonta \
	SYNTH_SOURCES="$(abspath $(SYNTH_RTL))" \
	SYNTH_SDC=$(abspath $(SDC)) \
	SYNTH_DIR=$(abspath $(@D)) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_ELABORATED=$(abspath $@).new \
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/elaborate.log 2>&1 \
	  || { tail -20 $(@D)/elaborate.log; exit 1; }
	mv $@.new $@
endef

# ==================================================================
# Layout
# ==================================================================

# A constraint that names nothing is only a warning to the timer.
# The stage fails on it here, as on any error.
LAYOUT_UNMATCHED := STA-0(349|363|366|367|368|471|472|473)

# A layout script with the log where the caller names it
define LAYOUT_SCRIPT
	@mkdir -p $(dir $(2))
	laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(2); then \
	  echo "$(1): a constraint names nothing"; exit 1; fi
endef
