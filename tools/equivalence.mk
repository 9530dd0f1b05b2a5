# ------------------------------------------------------------------
# equivalence.mk    RTL-to-netlist proofs, unit by unit
# ------------------------------------------------------------------

# Included after tools.mk, whose library list and platform paths it
# reads. The checker refuses links and inputs in its own folder, so
# every proof runs in the real build folder with its inputs below it.

.PHONY: equivalence

EQUIVALENCE_DIR     ?= $(or $(realpath build),$(CURDIR)/build)/flow/equivalence
EQUIVALENCE_PAD_LIB  = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIVALENCE_LIBERTY  = $(filter-out $(EQUIVALENCE_PAD_LIB),$(SYNTH_LIBERTY))
EQUIVALENCE_CLOCKS  := core_clk fe_clk ring_clk
EQUIVALENCE_BUDGET  ?= 240

# Units are those that synthesis keeps in place
EQUIVALENCE_UNITS   := $(shell sed -n '/^set units {/,/}/p' tools/synth.tcl | tr -d '{}' | sed 's/set units//')


# ==================================================================
# Same build with the units kept
# ==================================================================

# The script runs again on the same inputs and writes the netlist a
# second time with its modules. The first proof holds this netlist
# against the flat one of synthesis, so any difference between the
# two builds fails there.
$(EQUIVALENCE_DIR)/synth/oneonta_units.v: $(SYNTH_DIR)/oneonta.v tools/equivalence.mk
	@mkdir -p $(@D)
	cp $(SYNTH_DIR)/corner_cells.v $(@D)/corner_cells.v
	DESIGN_TOP=oneonta \
	SYNTH_SOURCES="$(abspath $(SYNTH_RTL))" \
	SYNTH_SDC=$(abspath $(SDC)) \
	SYNTH_DIR=$(@D) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	gatesyn -e 'source tools/synth.tcl' 'write_netlist $@' > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# ==================================================================
# Proofs
# ==================================================================

equivalence: $(EQUIVALENCE_DIR)/synth/oneonta_units.v
	python3 tools/equivalence.py \
	  --synthesized $(SYNTH_DIR)/oneonta.v \
	  --hierarchical $(EQUIVALENCE_DIR)/synth/oneonta_units.v \
	  --rtl $(abspath $(SYNTH_RTL)) \
	  --liberty "$(EQUIVALENCE_LIBERTY)" \
	  --pad-liberty $(EQUIVALENCE_PAD_LIB) \
	  --corner-cells $(EQUIVALENCE_DIR)/synth/corner_cells.v \
	  --units $(EQUIVALENCE_UNITS) \
	  --clocks $(EQUIVALENCE_CLOCKS) \
	  --threads $(THREADS) \
	  --budget $(EQUIVALENCE_BUDGET) \
	  --out $(EQUIVALENCE_DIR)/proofs
