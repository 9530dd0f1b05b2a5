# ------------------------------------------------------------------
# Makefile    Synthesis, layout stages and checks of the chip
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

FLOW               := build/flow
LAYOUT             := build/layout
TREE               := build/tree
THREADS            := 4

# The core side in um, fixed at RTL freeze, where standard cells and
# SRAMs of the placed design fill 56% of the core.
CORE_SIDE          ?= 2160

OFFSET_BINS        ?=
SDC                ?= constraints/func.sdc
SYNTH_DIR          ?= $(FLOW)/synth
PICTURE_RESOLUTION ?= 2.5
BINS_RANGE         := 4 5 6 7 8 9 10 11 12

export FLOW_THREADS  := $(THREADS)
export CORE_SIDE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth counts offset-bins tree elaborate gating gated-synth flow early check gds pictures \
        signoff-test test docs unit clean-flow scan-sim reset-xcheck reset-xcheck-netlist acs-check hold-area \
        bist-netlist ring-timing ring-chains antenna-deck FORCE

all: flow

# All RTL, the package first. A build-time copy of the package carries
# another OFFSET_BINS; the committed one is never edited.
PACKAGE := rtl/oneonta_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
ifneq ($(OFFSET_BINS),)
SYNTH_PACKAGE := $(SYNTH_DIR)/oneonta_pkg.sv
else
SYNTH_PACKAGE := $(PACKAGE)
endif
SYNTH_RTL := $(patsubst $(PACKAGE),$(SYNTH_PACKAGE),$(RTL))

include tools/tools.mk
-include tools/equivalence.mk
include tools/sim.mk

# ==================================================================
# Content stamps
# ==================================================================

# A stamp holds the hashes of a stage's inputs and settings, and is
# rewritten only when they change, so a stage reruns on new content
# and never on a touched file alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_SCRIPTS := flow/library.tcl flow/settings.tcl
SDC_FILES    := $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc))

# ==================================================================
# Synthesis
# ==================================================================

# The plain synthesis of the RTL, without clock gates: the unit counts,
# the trial sizes and the equivalence proofs read it, and the gated
# synthesis must keep its registers.
synth: $(SYNTH_DIR)/oneonta.v $(SYNTH_DIR)/cell_count.txt

$(SYNTH_DIR)/oneonta_pkg.sv: $(PACKAGE) FORCE
	@mkdir -p $(@D)
	@sed -E 's/(localparam int OFFSET_BINS *= *)[0-9]+;/\1$(OFFSET_BINS);/' $< > $@.new
	@grep -q 'OFFSET_BINS = $(OFFSET_BINS);' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The gated synthesis waits for this one, so its own settings are
# kept from reaching it.
PLAIN_RTL := $(SYNTH_RTL)

$(SYNTH_DIR)/inputs.sha $(SYNTH_DIR)/oneonta.v: SYNTH_RTL = $(PLAIN_RTL)
$(SYNTH_DIR)/inputs.sha $(SYNTH_DIR)/oneonta.v: SYNTH_UNITS =

$(SYNTH_DIR)/inputs.sha: $(SYNTH_RTL) $(SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTH_RTL))

$(SYNTH_DIR)/oneonta.v: $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN)

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/oneonta.v scripts/cell_count.py
	python3 scripts/cell_count.py $< > $@
	cat $@

counts: $(SYNTH_DIR)/cell_count.txt

# Per-unit counts over the accepted range of the size parameter
offset-bins:
	for bins in $(BINS_RANGE); do \
	  $(MAKE) --no-print-directory synth OFFSET_BINS=$$bins SYNTH_DIR=$(FLOW)/bins/$$bins || exit 1; \
	done
	python3 scripts/cell_count.py --summary $(foreach bins,$(BINS_RANGE),$(FLOW)/bins/$(bins)/oneonta.v) \
	  | tee $(FLOW)/bins/summary.txt

# ==================================================================
# Bench tree
# ==================================================================

# The top-level testbench and its cases are kept as written for
# release 1.0. Release 1.1 changed the bench and the resets case, and
# eco/release_1_1.patch holds that change, so its tb/ and tests/ part is
# applied to a copy of the tree, which the sign-off command and the unit
# benches read. Its RTL and model parts are in rtl/ and model/ already.
TREE_PATCH   := eco/release_1_1.patch
TREE_COPIED  := design.json $(sort $(shell find rtl tb model tests scripts -type f -not -path '*/__pycache__/*'))
TREE_DESIGN  := $(TREE)/design.json
TREE_RTL     := $(addprefix $(TREE)/,$(RTL))

$(TREE)/tree.sha: FORCE
	$(call stamp,$(TREE_PATCH) $(TREE_COPIED),)

$(TREE_DESIGN): $(TREE)/tree.sha scripts/tree_design.py
	rm -rf $(TREE)/copy
	mkdir -p $(TREE)/copy
	@tar -cf - $(TREE_COPIED) | tar -C $(TREE)/copy -xf -
	awk '/^diff --git / { keep = ($$3 ~ /^a\/(tb|tests)\//) } keep' $(TREE_PATCH) > $(TREE)/bench.patch
	@grep -q '^+++ b/tb/oneonta_tb.sv' $(TREE)/bench.patch
	patch -p1 -s -d $(TREE)/copy < $(TREE)/bench.patch
	python3 scripts/tree_design.py --tree $(TREE)/copy --out $@

tree: $(TREE_DESIGN)

# ==================================================================
# Gated synthesis
# ==================================================================

# Synthesis elaborates the RTL with its units kept, clock gates are
# inferred from its enable registers, and the gated RTL is synthesized.
# Synthesis reads the functional constraints from their own folder,
# since the layout's functional file only sources them.
LAYOUT_SDC       := constraints/release_1_2/func.sdc
LAYOUT_SDC_FILES := $(sort $(wildcard constraints/release_1_2/*.sdc) $(wildcard constraints/*.sdc))
LAYOUT_GATING    := flow/release_1_2/gating.toml
LAYOUT_SETTINGS  := flow/release_1_2/settings.tcl
CONFIG           := signoff/oneonta_1_6.toml
LAYOUT_UNITS      = $(subst sram_wrapper,sram_wrapper*,$(EQUIVALENCE_UNITS))

$(LAYOUT)/elab/inputs.sha: $(RTL) FORCE
	$(call stamp,$(RTL) $(LAYOUT_SDC_FILES) tools/synth.tcl,$(RTL))

$(LAYOUT)/elab/oneonta.v: SYNTH_RTL = $(RTL)
$(LAYOUT)/elab/oneonta.v: SDC = constraints/func.sdc
$(LAYOUT)/elab/oneonta.v: $(LAYOUT)/elab/inputs.sha
	$(ELABORATE_RUN)

elaborate: $(LAYOUT)/elab/oneonta.v

$(LAYOUT)/gating/inputs.sha: $(LAYOUT)/elab/oneonta.v FORCE
	$(call stamp,$(LAYOUT)/elab/oneonta.v scripts/clock_gating.py $(LAYOUT_GATING),)

$(LAYOUT)/gating/gated.v: $(LAYOUT)/gating/inputs.sha
	python3 scripts/clock_gating.py --elaborated $(LAYOUT)/elab/oneonta.v --liberty $(SYNTH_LIBERTY) \
	  --corner-cells $(LAYOUT)/elab/corner_cells.v --settings $(LAYOUT_GATING) --out $(@D) > $(@D)/gating.out 2>&1 \
	  || { tail -20 $(@D)/gating.out; exit 1; }
	tail -2 $(@D)/gating.txt

gating: $(LAYOUT)/gating/gated.v

# The gated netlist must hold the plain synthesis's registers under the
# same names.
$(LAYOUT)/synth/inputs.sha: $(LAYOUT)/gating/gated.v FORCE
	$(call stamp,$(LAYOUT)/gating/gated.v $(LAYOUT_SDC_FILES) tools/synth.tcl,$(LAYOUT_UNITS))

$(LAYOUT)/synth/oneonta.v: SYNTH_RTL = $(LAYOUT)/gating/gated.v
$(LAYOUT)/synth/oneonta.v: SDC = constraints/func.sdc
$(LAYOUT)/synth/oneonta.v: SYNTH_UNITS = $(LAYOUT_UNITS)
$(LAYOUT)/synth/oneonta.v: $(LAYOUT)/synth/inputs.sha | $(SYNTH_DIR)/oneonta.v
	$(SYNTH_RUN)
	python3 scripts/compare_registers.py $(SYNTH_DIR)/oneonta.v $@

gated-synth: $(LAYOUT)/synth/oneonta.v

# ==================================================================
# Layout stages
# ==================================================================

# Stage, the file it starts from, the file it leaves and its scripts.
# A stage reruns when the content of its inputs, scripts or constraints
# changes.
LAYOUT_SCRIPTS := $(FLOW_SCRIPTS) flow/corners.tcl

define layout_stage
$(LAYOUT)/$(1)/inputs.sha: $(2) $(4) FORCE
	$$(call stamp,$(2) $(4) $(LAYOUT_SCRIPTS) $(LAYOUT_SDC_FILES),CORE_SIDE=$(CORE_SIDE))

$(LAYOUT)/$(1)/$(3): export FLOW_DIR := $(CURDIR)/$(LAYOUT)
$(LAYOUT)/$(1)/$(3): export FLOW_NETLIST := $(CURDIR)/$(LAYOUT)/synth/oneonta.v
$(LAYOUT)/$(1)/$(3): export FLOW_SDC := $(CURDIR)/$(LAYOUT_SDC)
$(LAYOUT)/$(1)/$(3): $(LAYOUT)/$(1)/inputs.sha
	$$(call LAYOUT_SCRIPT,$(lastword $(4)),$(LAYOUT)/$(1)/$(1).log)
	@grep -E '^$(1):' $(LAYOUT)/$(1)/$(1).log || true

$(1): $(LAYOUT)/$(1)/$(3)
endef

$(eval $(call layout_stage,floorplan,$(LAYOUT)/synth/oneonta.v,oneonta.odb,flow/floorplan.tcl))
$(eval $(call layout_stage,macros,$(LAYOUT)/floorplan/oneonta.odb,oneonta.odb,flow/macros.tcl))
$(eval $(call layout_stage,scan,$(LAYOUT)/macros/oneonta.odb,oneonta.odb,flow/scan.tcl $(LAYOUT_SETTINGS) flow/release_1_2/scan.tcl))
$(eval $(call layout_stage,pdn,$(LAYOUT)/scan/oneonta.odb,oneonta.odb,flow/pdn.tcl))
$(eval $(call layout_stage,gplace,$(LAYOUT)/pdn/oneonta.odb,oneonta.odb,flow/gplace.tcl))
$(eval $(call layout_stage,stitch,$(LAYOUT)/gplace/oneonta.odb,oneonta.odb,flow/stitch.tcl))
$(eval $(call layout_stage,place,$(LAYOUT)/stitch/oneonta.odb,oneonta.odb,flow/place.tcl))
$(eval $(call layout_stage,timing,$(LAYOUT)/place/oneonta.odb,summary.txt,flow/timing.tcl))
$(eval $(call layout_stage,route,$(LAYOUT)/place/oneonta.odb,oneonta.odb,flow/route.tcl))
$(eval $(call layout_stage,cts,$(LAYOUT)/place/oneonta.odb,oneonta.odb,$(LAYOUT_SETTINGS) flow/release_1_2/tree_report.tcl flow/release_1_2/cts.tcl))
$(eval $(call layout_stage,droute,$(LAYOUT)/cts/oneonta.odb,oneonta.odb,flow/droute.tcl))
$(eval $(call layout_stage,eco,$(LAYOUT)/droute/oneonta.odb,oneonta.odb,flow/eco.tcl))
$(eval $(call layout_stage,fill,$(LAYOUT)/eco/oneonta.odb,oneonta.odb,flow/fill.tcl))

# The flow through global route. Each stage fails on a timing gap or a
# constraint that names nothing, the macro stage on an illegal macro,
# the grid stage on an open supply and the route on any overflow.
flow: place timing route

# The placed database against the early sign-off checks, and against
# the floorplan and scan targets
early: $(LAYOUT)/place/oneonta.odb $(TREE_DESIGN)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(LAYOUT)/place/oneonta.def --out build/signoff/early

check: $(LAYOUT)/place/oneonta.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT)/place/oneonta.def \
	  --chains $(LAYOUT)/scan/chains.txt --settings flow/settings.tcl \
	  --core-side $(CORE_SIDE) | tee $(LAYOUT)/check.txt

# ==================================================================
# Stream
# ==================================================================

# The routed DEF is streamed with the kit's layouts of the cells, pads,
# bond pad and SRAMs, then the kit's seal ring and the own density fill
# of every layer are added in the top cell.
GDS_DIR        := $(FLOW)/gds
KIT_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS   := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
comma          := ,
space          := $(subst ,, )
STREAM_LEFS    := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(KIT_PLATFORM)/lef/sg13g2_io.lef $(KIT_PLATFORM)/lef/bondpad_70x70.lef \
                  $(foreach sram,$(SRAM_MASTERS),$(KIT_SRAM)/lef/$(sram).lef)
STREAM_GDS     := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/gds/sg13g2_io.gds \
                  $(KIT_PLATFORM)/gds/bondpad_70x70.gds \
                  $(foreach sram,$(SRAM_MASTERS),$(KIT_SRAM)/gds/$(sram).gds)
KIT_SCRIPT     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/$(1)

# Stream of a DEF: the merge, the seal ring and the fill, in a work
# folder of its own, with the finished stream moved to its place last
define STREAM
	@mkdir -p $(2)
	klayout -zz -r scripts/gds_merge.py -rd def=$(1) -rd output=$(2)/merged.gds \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(STREAM_LEFS))) \
	  -rd gds=$(subst $(space),$(comma),$(strip $(STREAM_GDS))) \
	  -rd map=$(KIT_PLATFORM)/sg13g2.map -rd top=oneonta > $(2)/merge.log 2>&1 \
	  || { tail -20 $(2)/merge.log; exit 1; }
	@grep '^gds_merge:' $(2)/merge.log
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(1)); \
	$(call KIT_SCRIPT,sealring.py) -rd width=$$die -rd height=$$die \
	  -rd input=$(2)/merged.gds -rd output=$(2)/sealed.gds > $(2)/sealring.log 2>&1
	klayout -zz -r scripts/fill.py -rd input=$(2)/sealed.gds -rd output=$(2)/filled.gds \
	  -rd top=oneonta -rd threads=$(THREADS) > $(2)/fill.log 2>&1 || { tail -20 $(2)/fill.log; exit 1; }
	@grep 'density' $(2)/fill.log
	mv $(2)/filled.gds $(3)
endef

$(LAYOUT)/final/oneonta.gds: $(LAYOUT)/fill/oneonta.odb scripts/gds_merge.py scripts/fill.py
	$(call STREAM,$(LAYOUT)/final/oneonta.def,$(LAYOUT)/gds,$@)

gds: $(LAYOUT)/final/oneonta.gds $(LAYOUT)/synth/oneonta.v

# ==================================================================
# Pictures
# ==================================================================

PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  PICTURE_RESOLUTION=$(3) \
  openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(basename $(2)).log 2>&1

CONGESTION_MAP = python3 scripts/congestion_map.py --def $(LAYOUT)/place/oneonta.def \
  --guides $(LAYOUT)/route/oneonta.guide --settings flow/settings.tcl --png $(1)

# The floorplan, placement and congestion in build/, and for the
# repository the routed layout and the clock gates in orange over the
# cell density, drawn small from the DEF
pictures: $(LAYOUT)/fill/oneonta.odb $(LAYOUT)/route/oneonta.odb
	$(call PICTURE,$(LAYOUT)/macros/oneonta.def,$(CURDIR)/$(LAYOUT)/floorplan.png,$(PICTURE_RESOLUTION))
	$(call PICTURE,$(LAYOUT)/place/oneonta.def,$(CURDIR)/$(LAYOUT)/placement.png,$(PICTURE_RESOLUTION))
	$(call CONGESTION_MAP,$(LAYOUT)/congestion.png)
	$(call PICTURE,$(LAYOUT)/final/oneonta.def,$(CURDIR)/$(LAYOUT)/routed.png,6)
	cp $(LAYOUT)/routed.png doc/images/routed.png
	python3 scripts/placement_map.py --def $(LAYOUT)/final/oneonta.def --png doc/images/gates.png \
	  --mark '*clock_gate_*' --mark '*u_gate'

# ==================================================================
# Netlist checks
# ==================================================================

# The final netlist and layout by default
VERIFY_NETLIST ?= $(LAYOUT)/final/oneonta.v
VERIFY_DEF     ?= $(LAYOUT)/final/oneonta.def
VERIFY_CHAINS  ?= $(LAYOUT)/scan/chains.txt
VERIFY_SYNTH   ?= $(LAYOUT)/synth/oneonta.v

final-check: $(LAYOUT)/fill/oneonta.odb
	python3 scripts/check_floorplan.py --def $(VERIFY_DEF) \
	  --chains $(VERIFY_CHAINS) --settings flow/settings.tcl \
	  --core-side $(CORE_SIDE) | tee $(dir $(VERIFY_DEF))final_check.txt

scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(VERIFY_NETLIST) --chains $(VERIFY_CHAINS) \
	  --work build/verify/scan --threads $(THREADS)

reset-xcheck:
	$(RESET_XCHECK_RUN)

# The same bench on the netlist, from an X start with the kit's cell models
reset-xcheck-netlist:
	$(RESET_XCHECK_NETLIST_RUN)

acs-check:
	python3 scripts/acs_check.py --netlist $(VERIFY_SYNTH) --def $(VERIFY_DEF) \
	  --work build/verify/acs --threads $(THREADS)

hold-area:
	python3 scripts/hold_area.py $(VERIFY_DEF)

bist-netlist:
	python3 scripts/bist_netlist.py --netlist $(VERIFY_NETLIST) --config $(CONFIG) --work build/verify/bist \
	  --threads $(THREADS)

# Ring pin timing and the margins of a two-chip chain, on the layout and
# parasitics of the functional sign-off run
RING_SIGNOFF ?= build/signoff/func
RING_OUT     ?= build/verify/ring

ring-timing:
	@mkdir -p $(RING_OUT)
	@for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  RING_ROOT=$(CURDIR) RING_CORNER=$$corner RING_ODB=$(RING_SIGNOFF)/layout/final.odb \
	    RING_SPEF=$(RING_SIGNOFF)/parasitics/$$spef.spef \
	    openroad -exit -no_splash -threads 1 scripts/ring_timing.tcl > $(RING_OUT)/$$corner.log 2>&1; \
	  status=$$?; grep '^ring:' $(RING_OUT)/$$corner.log; \
	  [ $$status -eq 0 ] || { tail -5 $(RING_OUT)/$$corner.log; exit 1; }; \
	done

# This release driving a release 1.2 chip and the reverse, at both
# corners, on the final DEF and the flow's own SPEF. Release 1.2's ring
# figures are its ring timing lines of run 27 (views/ring_1_2_*.txt).
RING_CHAINS := build/verify/ring_chains

ring-chains: $(LAYOUT)/fill/oneonta.odb
	@mkdir -p $(RING_CHAINS)
	@for corner in slow fast; do \
	  log=$(RING_CHAINS)/$$corner.log; \
	  RING_ROOT=$(CURDIR) RING_CORNER=$$corner RING_DEF=$(LAYOUT)/final/oneonta.def \
	    RING_SPEF=$(LAYOUT)/final/oneonta.spef \
	    openroad -exit -no_splash -threads 1 scripts/ring_timing.tcl > $$log 2>&1; \
	  grep -q '^ring: chain hold margin' $$log || { tail -5 $$log; exit 1; }; \
	done
	@status=0; \
	for corner in slow fast; do \
	  python3 scripts/ring_chain.py --label "1.6 into 1.2, $$corner" \
	    --driver $(RING_CHAINS)/$$corner.log --receiver views/ring_1_2_$$corner.txt || status=1; \
	  python3 scripts/ring_chain.py --label "1.2 into 1.6, $$corner" \
	    --driver views/ring_1_2_$$corner.txt --receiver $(RING_CHAINS)/$$corner.log || status=1; \
	done; \
	exit $$status

# The kit's antenna rules on the final stream, with a driver counted as
# protection only at the layers that join it to the net. Sign-off's own
# antenna check cannot see the gates behind the pads' inputs. About an
# hour on one core, so make signoff leaves it out.
ANTENNA_GDS ?= $(LAYOUT)/final/oneonta.gds

antenna-deck: $(ANTENNA_GDS)
	python3 scripts/antenna_deck.py --gds $< --top oneonta --work build/verify/antenna

# ==================================================================
# Sign-off and tests
# ==================================================================

# The sign-off command spreads its simulations and proofs over its own
# cores; the layout stages keep their pinned thread count.
SIGNOFF_JOBS ?= 12

# The bench, coverage and mutants, on the bench tree
SIGNOFF_TEST_GROUPS := lock,design,bench,coverage,mutants

signoff-test: $(TREE_DESIGN)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_TEST_GROUPS) --out build/signoff/test

# Every document of the project parses without a warning.
DOC_FILES = $(shell git ls-files '*.rst' 2> /dev/null || find . -name '*.rst' -not -path './build/*')

docs:
	python3 scripts/check_docs.py $(DOC_FILES)

# The unit benches of the front end, correlator and detector (dsp_a),
# the carrier loop and frame control (dsp_b), the decoder and frame
# store (fec), the whole core (sys), the back-end reset cases (resets)
# and the acquisition cases (acquisition), each from its own script,
# built by the simulator. Each script takes its output folder under its
# own name; the sys script takes it as its argument.
UNIT_BENCHES := dsp_a dsp_b fec sys resets acquisition
UNIT_DIR     := build/unit

unit: $(TREE_DESIGN)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  dir=$(CURDIR)/$(UNIT_DIR)/$$bench; log=$(UNIT_DIR)/$$bench.log; mkdir -p $$dir; \
	  args=; [ $$bench = sys ] && args=$$dir; \
	  start=$$(date +%s); \
	  if VERILATE="$(UNIT_VERILATE)" WORK=$$dir BUILD_DIR=$$dir BUILD=$$dir \
	     sh $(TREE)/copy/tests/unit/$$bench/run.sh $$args > $$log 2>&1; then \
	    echo "unit: $$bench passed in $$(( $$(date +%s) - start )) s ($$log)"; \
	  else \
	    tail -n 20 $$log; echo "unit: $$bench FAILED ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Every step runs, in this order, and the test fails if any of them
# fails.
TEST_STEPS := docs unit signoff-test flow equivalence early check

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ==================================================================
# Checks beside sign-off
# ==================================================================

.PHONY: abstract-compare tree-latency gating-coverage scan-enable

# The abstract must be release 1.1's and 1.2's, byte for byte, so that a
# board or a top level keeps it.
ABSTRACT_1_1 := 35ab7ac532be72526c905d056981481210036d12542f2dda036ab6320a41a133

abstract-compare: $(LAYOUT)/views/oneonta.lef
	@found=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$found" = "$(ABSTRACT_1_1)" ]; then echo "abstract-compare: $< equals release 1.1's abstract"; \
	else echo "abstract-compare: $< is $$found, release 1.1's is $(ABSTRACT_1_1)"; exit 1; fi

# The core_clk tree by branch and its latency at the slow corner in
# functional mode, with the constraints' derates: on the tree stage's
# database with the placement's parasitics, where the goal of 2.5 ns is
# judged, and on the final database with its SPEF, which is reported.
TREE_LATENCY_GOAL := 2.5
TREE_DIR          := build/verify/tree

$(TREE_DIR)/placed/tree_trial/tree_latency.txt: export FLOW_DIR := $(CURDIR)/$(TREE_DIR)/placed
$(TREE_DIR)/placed/tree_trial/tree_latency.txt: export TREE_DB := $(CURDIR)/$(LAYOUT)/cts/oneonta.odb
$(TREE_DIR)/routed/tree_trial/tree_latency.txt: export FLOW_DIR := $(CURDIR)/$(TREE_DIR)/routed
$(TREE_DIR)/routed/tree_trial/tree_latency.txt: export TREE_DB := $(CURDIR)/$(LAYOUT)/final/oneonta.odb
$(TREE_DIR)/routed/tree_trial/tree_latency.txt: export TREE_SPEF := $(CURDIR)/$(LAYOUT)/final/oneonta.spef
$(TREE_DIR)/%/tree_trial/tree_latency.txt: export FLOW_SDC := $(CURDIR)/$(LAYOUT_SDC)
$(TREE_DIR)/%/tree_trial/tree_latency.txt: export TREE_SKEW := built
$(TREE_DIR)/%/tree_trial/tree_latency.txt: export TREE_LABEL := tree

$(TREE_DIR)/placed/tree_trial/tree_latency.txt: $(LAYOUT)/cts/oneonta.odb flow/release_1_2/tree_trial.tcl \
                                                flow/release_1_2/tree_report.tcl
	$(call LAYOUT_SCRIPT,flow/release_1_2/tree_trial.tcl,$(TREE_DIR)/placed.log)

$(TREE_DIR)/routed/tree_trial/tree_latency.txt: $(LAYOUT)/fill/oneonta.odb flow/release_1_2/tree_trial.tcl \
                                                flow/release_1_2/tree_report.tcl
	$(call LAYOUT_SCRIPT,flow/release_1_2/tree_trial.tcl,$(TREE_DIR)/routed.log)

tree-latency: $(TREE_DIR)/placed/tree_trial/tree_latency.txt $(TREE_DIR)/routed/tree_trial/tree_latency.txt
	python3 scripts/tree_latency.py --release 1.6=$(TREE_DIR)/routed/tree_trial/tree_latency.txt
	python3 scripts/tree_latency.py --goal $(TREE_LATENCY_GOAL) \
	  --release 1.6=$(TREE_DIR)/placed/tree_trial/tree_latency.txt

# The worst scan_en paths to each group's flip-flop and clock gate scan
# enables in capture, at both corners, on the final layout
scan-enable: export FLOW_DIR := $(CURDIR)/$(LAYOUT)
scan-enable: export FLOW_SDC := $(CURDIR)/$(LAYOUT_SDC)
scan-enable: $(LAYOUT)/fill/oneonta.odb
	$(call LAYOUT_SCRIPT,flow/release_1_2/scan_enable.tcl,$(LAYOUT)/scan_enable.log)
	@sed -n '/^scan_enable:/,/^wrote/p' $(LAYOUT)/scan_enable.log | grep -v '^wrote'

# Registers behind clock gates by unit, and the gates' mean enable
# activity in the functional workload's sign-off run
gating-coverage: $(LAYOUT)/fill/oneonta.odb
	python3 scripts/gating_report.py --netlist $(LAYOUT)/final/oneonta.v \
	  --activity build/signoff/func/activity/activity.tcl --out $(LAYOUT)/gating_coverage.txt

# ==================================================================
# Sign-off of the final layout
# ==================================================================

# From a clean checkout: the gated synthesis and every layout stage to
# the filled and sealed GDS, the project's own checks on the final
# netlist and layout, the sign-off command once for each power workload,
# the ring timing on the functional run and against release 1.2, the
# hand-off views, whose IR reports are read from the two sign-off runs,
# the abstract's comparison with release 1.1's, the tree's latency, the
# gating coverage and the scan_en paths. SIGNOFF_RECORD=1 renews
# runs/signoff.csv. The workloads are the functional one and the shift
# cycles alone (signoff/shift_cycles.toml).
SIGNOFF_VARIANTS := func shift_cycles
SIGNOFF_RECORD   ?=
SIGNOFF_STEPS    := gds final-check scan-sim reset-xcheck reset-xcheck-netlist acs-check hold-area bist-netlist \
                    signoff-variants ring-timing ring-chains views abstract-compare tree-latency gating-coverage \
                    scan-enable

.PHONY: signoff signoff-variants final-check $(addprefix signoff-,$(SIGNOFF_VARIANTS))

# The workloads' runs go one after the other on SIGNOFF_JOBS cores each,
# with their output in build/signoff-VARIANT.log. Side by side, each run
# held about 13 GB while both ran their DRC and LVS jobs, and on a machine
# of 47 GB the kernel's out-of-memory killer ended one of the two
# (runs/release_1_1.rst).
# A failed run does not stop the next one.

# The stream is brought up to date once, before the runs start, so that
# no run checks its stamps while another reads it.
signoff-variants: $(LAYOUT)/final/oneonta.gds $(TREE_DESIGN)
	@status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  signoff run $(CONFIG) -D variant=$$variant -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$variant $(if $(SIGNOFF_RECORD),--record) \
	    > build/signoff-$$variant.log 2>&1 || status=1; \
	  echo "--- $$variant"; tail -4 build/signoff-$$variant.log; \
	done; \
	exit $$status

# Each step runs, and a failed stream ends the sequence.
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	  case $$step in gds) [ $$result = passed ] || break;; esac; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(addprefix signoff-,$(SIGNOFF_VARIANTS)): signoff-%: $(LAYOUT)/final/oneonta.gds $(TREE_DESIGN)
	signoff run $(CONFIG) -D variant=$* -j $(SIGNOFF_JOBS) --out build/signoff/$* \
	  $(if $(SIGNOFF_RECORD),--record)

clean-flow:
	rm -rf $(FLOW) $(LAYOUT)

FORCE:

# ==================================================================
# Hand-off views
# ==================================================================

# Copies of the final stream, netlist, SPEF and chain description, the
# abstract, the constraints of every mode, a timing model at each corner
# and the static drop of each power workload. The extraction rules hold
# one model, so the one SPEF serves every corner.
VIEW_CORNERS   := slow typical fast
VIEW_MODES     := func capture shift
VIEW_WORKLOADS := $(SIGNOFF_VARIANTS)
VIEW_SUPPLY    := 1.2
VIEW_IR_FACTOR := 1.25

# Target, layout folder (its final/ holds the database), chain
# description, the prefix of the sign-off runs, their workloads and the
# functional constraints, beside which the other modes' files lie
define view_rules
$(1)_DIR      := $(2)/views
$(1)_SDC      := $$(foreach mode,$$(VIEW_MODES),$$($(1)_DIR)/$$(mode).sdc)
$(1)_IR       := $$(foreach workload,$(5),$$($(1)_DIR)/ir_$$(workload).txt $$($(1)_DIR)/ir_$$(workload).png)
$(1)_FILES    := $$(addprefix $$($(1)_DIR)/,oneonta.gds oneonta.lef oneonta.v oneonta.spef oneonta_chains.txt) \
                 $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_DIR)/oneonta_$$(corner).lib) $$($(1)_SDC) $$($(1)_IR)
$(1)_ABSTRACT := $$($(1)_DIR)/oneonta.lef $$($(1)_SDC) $$($(1)_DIR)/model/func.sdc

.PHONY: $(1)

$(1): $$($(1)_FILES)
	@for file in $$^; do \
	  if [ ! -s $$$$file ]; then echo "$(1): $$$$file is missing or empty"; exit 1; fi; \
	done
	@ls -l $$^

$$($(1)_DIR)/oneonta.gds: $(2)/final/oneonta.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_DIR)/oneonta.v $$($(1)_DIR)/oneonta.spef: $$($(1)_DIR)/%: $(2)/final/oneonta.gds
	@mkdir -p $$(@D)
	cp $(2)/final/$$* $$@

$$($(1)_DIR)/oneonta_chains.txt: $(2)/final/oneonta.gds
	@mkdir -p $$(@D)
	cp $(3) $$@

$$($(1)_ABSTRACT) &: $(2)/final/oneonta.gds flow/views.tcl $$(FLOW_SCRIPTS) $$(LAYOUT_SDC_FILES)
	$$(call LAYOUT_SCRIPT,flow/views.tcl,$$($(1)_DIR)/views_$$(FLOW_VIEW).log)

# Each timing model is written in a session that loads only its own
# corner, one after another.
$$($(1)_DIR)/oneonta_%.lib: $$($(1)_DIR)/model/func.sdc
	$$(call LAYOUT_SCRIPT,flow/views.tcl,$$($(1)_DIR)/views_$$(FLOW_VIEW).log)

$$($(1)_ABSTRACT):                    export FLOW_DIR := $$(CURDIR)/$(2)
$$($(1)_DIR)/oneonta_%.lib:           export FLOW_DIR := $$(CURDIR)/$(2)
$$($(1)_ABSTRACT):                    export FLOW_SDC := $$(CURDIR)/$(6)
$$($(1)_DIR)/oneonta_%.lib:           export FLOW_SDC := $$(CURDIR)/$(6)
$$($(1)_ABSTRACT):                    export FLOW_VIEW := abstract
$$($(1)_DIR)/oneonta_slow.lib:        export FLOW_VIEW := slow
$$($(1)_DIR)/oneonta_typical.lib:     export FLOW_VIEW := typical
$$($(1)_DIR)/oneonta_fast.lib:        export FLOW_VIEW := fast
$$($(1)_DIR)/oneonta_typical.lib:     | $$($(1)_DIR)/oneonta_slow.lib
$$($(1)_DIR)/oneonta_fast.lib:        | $$($(1)_DIR)/oneonta_typical.lib

# Static drop of each rail from a sign-off run's IR analysis, at the
# typical corner. The run gives it at the workload's own power, and the
# report adds it at 1.25 times that power, since static drop follows
# the current.
$$($(1)_DIR)/ir_%.txt $$($(1)_DIR)/ir_%.png: build/signoff/$(4)%/report.json scripts/ir_report.py \
                                             scripts/congestion_map.py $(2)/final/oneonta.gds
	@mkdir -p $$(@D)
	python3 scripts/ir_report.py --run build/signoff/$(4)$$* --name $$* --def $(2)/final/oneonta.def \
	  --supply $$(VIEW_SUPPLY) --factor $$(VIEW_IR_FACTOR) --skip 'FILLER_*' \
	  --text $$($(1)_DIR)/ir_$$*.txt --png $$($(1)_DIR)/ir_$$*.png | grep -E '^(Static|Rail|VDD|VSS) '
endef

$(eval $(call view_rules,views,$(LAYOUT),$(LAYOUT)/scan/chains.txt,,$(SIGNOFF_VARIANTS),$(LAYOUT_SDC)))

build/signoff/%/report.json:
	@echo "views: build/signoff/$* holds no sign-off run; make signoff-$* comes first"
	@exit 1
