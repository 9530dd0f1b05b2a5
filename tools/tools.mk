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
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(Note: \[FLOW-040\]|cells|registers|area|worst slack)' $(@D)/synth.log
endef

# ==================================================================
# Layout
# ==================================================================

# A constraint that names nothing is only a warning to the timer.
# The stage fails on it here, as on any error.
LAYOUT_UNMATCHED := STA-0(349|363|366|367|368|471|472|473)

define LAYOUT_RUN
	@mkdir -p $(FLOW)/$(1)
	laypnr -exit -no_splash -threads $(THREADS) flow/$(1).tcl > $(FLOW)/$(1)/$(1).log 2>&1 \
	  || { tail -30 $(FLOW)/$(1)/$(1).log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(FLOW)/$(1)/$(1).log; then \
	  echo "$(1): a constraint names nothing"; exit 1; fi
	@grep -E '^$(1):' $(FLOW)/$(1)/$(1).log || true
endef

# ==================================================================
# Equivalence
# ==================================================================

# Two proofs: the RTL against the synthesized netlist, guided by the
# synthesis stages, then that netlist against the placed and stitched
# one, register by register with scan_en held at 0 and the scan outputs
# (host_data) taken off both. The checker refuses links and inputs in
# its own folder, so it runs in the real build folder with its inputs
# one folder below.
EQUIV_DIR     := $(or $(realpath build),$(CURDIR)/build)/flow/eqcheck
EQUIV_REMOVED := host_data
EQUIV_CLOCKS  := core_clk fe_clk ring_clk
PAD_LIBERTY   := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIV_LIBERTY := $(filter-out $(PAD_LIBERTY),$(SYNTH_LIBERTY))

define EQUIV_RUN
	cd $(EQUIV_DIR) && eqcheck --config $(1).yaml > $(1).log 2>&1; \
	  status=$$?; grep -E 'Verdict' $(1).log | cut -c1-400; exit $$status
endef

eqcheck: $(FLOW)/place/oneonta.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/inputs/stages
	cp $(FLOW)/synth/corner_cells.v $(EQUIV_DIR)/inputs/corner_cells.v
	python3 tools/equivalence.py --synthesized $(FLOW)/synth/oneonta.v --placed $(FLOW)/place/oneonta.v \
	  --liberty "$(EQUIV_LIBERTY)" --pad-liberty $(PAD_LIBERTY) \
	  --remove $(EQUIV_REMOVED) --clocks $(EQUIV_CLOCKS) --out $(EQUIV_DIR)
	cd $(EQUIV_DIR) && gatesyn ref --top oneonta $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
	  -v inputs/corner_cells.v -o inputs/reference.v --findings inputs/findings.txt \
	  $(abspath $(SYNTH_RTL)) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	$(call EQUIV_RUN,synthesis)
	$(call EQUIV_RUN,layout)
