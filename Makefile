# ------------------------------------------------------------------
# Makefile    Synthesis, layout stages and checks of the chip
# ------------------------------------------------------------------

# ==================================================================
# Settings
# ==================================================================

FLOW               := build/flow
THREADS            := 4

# The core side in um, fixed at RTL freeze, where standard cells and
# SRAMs of the placed design fill 56% of the core. With auto the side
# follows the synthesized area at the target utilization instead.
CORE_SIDE          ?= 2160

OFFSET_BINS        ?=
SDC                ?= constraints/func.sdc
SYNTH_DIR          ?= $(FLOW)/synth
PICTURE_RESOLUTION ?= 2.5
BINS_RANGE         := 4 5 6 7 8 9 10 11 12

# Release 1.1, the ECO on release 1.0's routed database
ECO            := build/eco
ECO_PATCH      := eco/release_1_1.patch
ECO_SCRIPT     := eco/release_1_1.tcl
ECO_TREE       := $(ECO)/tree
ECO_SYNTH      := $(ECO)/synth
ECO_FINAL      := $(ECO)/final
ECO_DESIGN     := $(ECO)/design.json
ECO_CONFIG     := signoff/oneonta_1_1.toml

# Release 1.2, a new layout of release 1.1's RTL with clock gates
R12            := build/r12

export FLOW_DIR      := $(CURDIR)/$(FLOW)
export FLOW_SDC      := $(CURDIR)/$(SDC)
export FLOW_THREADS  := $(THREADS)
export CORE_SIDE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan macros scan pdn gplace stitch place timing route cts droute eco fill gds flow check \
        pictures doc-pictures routed-picture early signoff-test signoff-test-1.1 test docs unit counts offset-bins clean-flow \
        scan-sim reset-xcheck reset-xcheck-netlist acs-check hold-area bist-netlist ring-timing antenna-deck eco \
        FORCE

all: place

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

synth: $(SYNTH_DIR)/oneonta.v $(SYNTH_DIR)/cell_count.txt

$(SYNTH_DIR)/oneonta_pkg.sv: $(PACKAGE) FORCE
	@mkdir -p $(@D)
	@sed -E 's/(localparam int OFFSET_BINS *= *)[0-9]+;/\1$(OFFSET_BINS);/' $< > $@.new
	@grep -q 'OFFSET_BINS = $(OFFSET_BINS);' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
# Layout stages
# ==================================================================

# Stage, the stage it starts from, and the file it leaves
define layout_stage
$(FLOW)/$(1)/inputs.sha: $(2) flow/$(1).tcl $(FLOW_SCRIPTS) FORCE
	$$(call stamp,$(2) flow/$(1).tcl $(FLOW_SCRIPTS) $(SDC_FILES),CORE_SIDE=$(CORE_SIDE))

$(FLOW)/$(1)/$(3): $(FLOW)/$(1)/inputs.sha
	$$(call LAYOUT_RUN,$(1))

$(1): $(FLOW)/$(1)/$(3)
endef

export FLOW_NETLIST := $(CURDIR)/$(FLOW)/synth/oneonta.v

$(eval $(call layout_stage,floorplan,$(FLOW)/synth/oneonta.v,oneonta.odb))
$(eval $(call layout_stage,macros,$(FLOW)/floorplan/oneonta.odb,oneonta.odb))
$(eval $(call layout_stage,scan,$(FLOW)/macros/oneonta.odb,oneonta.odb))
$(eval $(call layout_stage,pdn,$(FLOW)/scan/oneonta.odb,oneonta.odb))
$(eval $(call layout_stage,gplace,$(FLOW)/pdn/oneonta.odb,oneonta.odb))
$(eval $(call layout_stage,stitch,$(FLOW)/gplace/oneonta.odb,oneonta.odb))
$(eval $(call layout_stage,place,$(FLOW)/stitch/oneonta.odb,oneonta.odb))
$(eval $(call layout_stage,timing,$(FLOW)/place/oneonta.odb,summary.txt))
$(eval $(call layout_stage,route,$(FLOW)/place/oneonta.odb,oneonta.odb))

# Stages that time every mode at both corners
define corner_stage
$(FLOW)/$(1)/inputs.sha: $(2) flow/$(1).tcl flow/corners.tcl $(FLOW_SCRIPTS) FORCE
	$$(call stamp,$(2) flow/$(1).tcl flow/corners.tcl $(FLOW_SCRIPTS) $(SDC_FILES),CORE_SIDE=$(CORE_SIDE))

$(FLOW)/$(1)/$(3): $(FLOW)/$(1)/inputs.sha
	$$(call LAYOUT_RUN,$(1))

$(1): $(FLOW)/$(1)/$(3)
endef

$(eval $(call corner_stage,cts,$(FLOW)/place/oneonta.odb,oneonta.odb))
$(eval $(call corner_stage,droute,$(FLOW)/cts/oneonta.odb,oneonta.odb))
$(eval $(call corner_stage,eco,$(FLOW)/droute/oneonta.odb,oneonta.odb))
$(eval $(call corner_stage,fill,$(FLOW)/eco/oneonta.odb,oneonta.odb))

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

gds: $(FLOW)/final/oneonta.gds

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

$(FLOW)/final/oneonta.gds: $(FLOW)/fill/oneonta.odb scripts/gds_merge.py scripts/fill.py
	$(call STREAM,$(FLOW)/final/oneonta.def,$(GDS_DIR),$@)

# ==================================================================
# Checks and pictures
# ==================================================================

# The flow through global route. Each stage fails on a timing gap or a
# constraint that names nothing, the macro stage on an illegal macro,
# the grid stage on an open supply and the route on any overflow.
flow: place timing route

check: $(FLOW)/place/oneonta.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/place/oneonta.def \
	  --chains $(FLOW)/scan/chains.txt --settings flow/settings.tcl \
	  --core-side $(CORE_SIDE) | tee $(FLOW)/check.txt

PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  PICTURE_RESOLUTION=$(3) \
  openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(basename $(2)).log 2>&1

CONGESTION_MAP = python3 scripts/congestion_map.py --def $(FLOW)/place/oneonta.def \
  --guides $(FLOW)/route/oneonta.guide --settings flow/settings.tcl --png $(1)

pictures: $(FLOW)/route/oneonta.odb
	$(call PICTURE,$(FLOW)/macros/oneonta.def,$(CURDIR)/$(FLOW)/floorplan.png,$(PICTURE_RESOLUTION))
	$(call PICTURE,$(FLOW)/place/oneonta.def,$(CURDIR)/$(FLOW)/placement.png,$(PICTURE_RESOLUTION))
	$(call CONGESTION_MAP,$(FLOW)/congestion.png)

# Small pictures for the repository, drawn from the DEF, since the
# layout view at a size that shows the cells is about a megabyte
doc-pictures: $(FLOW)/route/oneonta.odb
	python3 scripts/placement_map.py --def $(FLOW)/place/oneonta.def --png doc/images/placement.png
	$(call CONGESTION_MAP,runs/congestion.png)

routed-picture: $(ECO_FINAL)/oneonta.odb
	$(call PICTURE,$(ECO_FINAL)/oneonta.def,$(CURDIR)/$(ECO)/routed.png,6)
	cp $(ECO)/routed.png doc/images/routed.png

# ==================================================================
# Netlist checks
# ==================================================================

# The layout stage's netlist by default. The sign-off sequences give
# the final netlist and layout of their release, and release 1.1 its
# own synthesis and the patched RTL.
VERIFY_NETLIST ?= $(FLOW)/place/oneonta.v
VERIFY_DEF     ?= $(FLOW)/place/oneonta.def
VERIFY_CHAINS  ?= $(FLOW)/scan/chains.txt
VERIFY_SYNTH   ?= $(FLOW)/synth/oneonta.v
VERIFY_TREE    ?=

scan-sim:
	python3 scripts/scan_shift_sim.py --netlist $(VERIFY_NETLIST) --chains $(VERIFY_CHAINS) \
	  --work build/verify/scan --threads $(THREADS)

# With a patched copy of the tree, each RTL file is taken from the copy
RESET_XCHECK_ARGS = $(if $(VERIFY_TREE),$(foreach file,$(RTL),--replace $(file)=$(VERIFY_TREE)/$(file)))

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

# A release 1.2 chip driving a release 1.1 chip and the reverse, at both
# corners. Both releases are timed here on their final DEF and the
# flow's own SPEF, since release 1.1 has no sign-off run in this build.
RING_CHAINS := build/verify/ring_chains

ring-chains: $(ECO_FINAL)/oneonta.odb $(R12)/fill/oneonta.odb
	@mkdir -p $(RING_CHAINS)
	@for release in 1.1 1.2; do \
	  case $$release in 1.1) dir=$(ECO_FINAL);; 1.2) dir=$(R12)/final;; esac; \
	  for corner in slow fast; do \
	    log=$(RING_CHAINS)/$${release}_$$corner.log; \
	    RING_ROOT=$(CURDIR) RING_CORNER=$$corner RING_DEF=$$dir/oneonta.def RING_SPEF=$$dir/oneonta.spef \
	      openroad -exit -no_splash -threads 1 scripts/ring_timing.tcl > $$log 2>&1; \
	    grep -q '^ring: chain hold margin' $$log || { tail -5 $$log; exit 1; }; \
	  done; \
	done
	@status=0; \
	for corner in slow fast; do \
	  python3 scripts/ring_chain.py --label "1.2 into 1.1, $$corner" \
	    --driver $(RING_CHAINS)/1.2_$$corner.log --receiver $(RING_CHAINS)/1.1_$$corner.log || status=1; \
	  python3 scripts/ring_chain.py --label "1.1 into 1.2, $$corner" \
	    --driver $(RING_CHAINS)/1.1_$$corner.log --receiver $(RING_CHAINS)/1.2_$$corner.log || status=1; \
	done; \
	exit $$status

bist-netlist:
	python3 scripts/bist_netlist.py --netlist $(VERIFY_NETLIST) --work build/verify/bist --threads $(THREADS)

# The kit's antenna rules on the final stream, with a driver counted as
# protection only at the layers that join it to the net. Sign-off's own
# antenna check cannot see the gates behind the pads' inputs. About an
# hour on one core, so make signoff leaves it out. It reads release
# 1.1's stream unless ANTENNA_GDS names another.
ANTENNA_GDS ?= $(ECO_FINAL)/oneonta.gds

antenna-deck: $(ANTENNA_GDS)
	python3 scripts/antenna_deck.py --gds $< --top oneonta --work build/verify/antenna

# ==================================================================
# Sign-off and tests
# ==================================================================

# The sign-off command spreads its simulations and proofs over its own
# cores; the layout stages keep their pinned thread count.
SIGNOFF_JOBS ?= 12

# The bench, coverage and mutants of release 1.1, whose RTL is the
# patched copy, and of release 1.0 on its own
SIGNOFF_TEST_GROUPS := lock,design,bench,coverage,mutants

signoff-test: $(ECO_DESIGN)
	signoff run $(R12_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_TEST_GROUPS) --out build/signoff/test

signoff-test-1.1: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_TEST_GROUPS) --out build/signoff/test-1.1

signoff-test-1.0:
	signoff run signoff/oneonta.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_TEST_GROUPS) --out build/signoff/test-1.0

early: $(FLOW)/place/oneonta.odb
	signoff run signoff/oneonta.toml -j $(SIGNOFF_JOBS) --early $(FLOW)/place/oneonta.def --out build/signoff/early

# Every document of the project parses without a warning.
DOC_FILES = $(shell git ls-files '*.rst' 2> /dev/null || find . -name '*.rst' -not -path './build/*')

docs:
	python3 scripts/check_docs.py $(DOC_FILES)

# The unit benches of the front end, correlator and detector (dsp_a),
# the carrier loop and frame control (dsp_b), the decoder and frame
# store (fec) and the whole core (sys), each from its own script, built
# by the simulator, on the RTL of release 1.0 and on the patched copy
# of release 1.1. Each script takes its output folder under its own
# name; the sys script takes it as its argument.
UNIT_BENCHES := dsp_a dsp_b fec sys
UNIT_DIR     := build/unit

# The directed cases of release 1.1's back-end reset memory (resets) run
# on the patched copy only, since release 1.0's frame control has none.
# So do the acquisition cases, whose known misses the bench lists in
# tests/unit/acquisition/misses.txt.
UNIT_BENCHES_1_1 := $(UNIT_BENCHES) resets acquisition

unit: $(ECO_DESIGN)
	@failed=0; \
	for release in 1.0 1.1; do \
	  case $$release in 1.0) tree=.; benches="$(UNIT_BENCHES)";; 1.1) tree=$(ECO_TREE); benches="$(UNIT_BENCHES_1_1)";; esac; \
	  for bench in $$benches; do \
	    dir=$(CURDIR)/$(UNIT_DIR)/$$release/$$bench; log=$(UNIT_DIR)/$$release/$$bench.log; mkdir -p $$dir; \
	    args=; [ $$bench = sys ] && args=$$dir; \
	    start=$$(date +%s); \
	    if VERILATE="$(UNIT_VERILATE)" WORK=$$dir BUILD_DIR=$$dir BUILD=$$dir \
	       sh $$tree/tests/unit/$$bench/run.sh $$args > $$log 2>&1; then \
	      echo "unit: $$bench of release $$release passed in $$(( $$(date +%s) - start )) s ($$log)"; \
	    else \
	      tail -n 20 $$log; echo "unit: $$bench of release $$release FAILED ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	[ $$failed -eq 0 ]

# Every step runs, in this order, and the test fails if any of them
# fails. The layout steps place release 1.2, the release handed off;
# flow, early and check still place release 1.0 on demand.
TEST_STEPS := docs unit signoff-test r12-flow equivalence r12-early r12-check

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
# Release 1.1, an ECO on the routed release 1.0
# ==================================================================

# The RTL, model, cases and bench of release 1.1 are a patch, applied
# to a copy of the tree, since release 1.0's database must still come
# from the committed files. The copy is renewed when the patch or a
# copied file changes.
ECO_COPIED   := design.json $(sort $(shell find rtl tb model tests scripts -type f -not -path '*/__pycache__/*'))
ECO_RTL      := $(addprefix $(ECO_TREE)/,$(RTL))

.PHONY: eco-tree eco-synth eco-layout eco-gds eco-picture

$(ECO)/tree.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_COPIED),)

$(ECO_DESIGN): $(ECO)/tree.sha scripts/tree_design.py
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	@tar -cf - $(ECO_COPIED) | tar -C $(ECO_TREE) -xf -
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	python3 scripts/tree_design.py --tree $(ECO_TREE) --out $@

eco-tree: $(ECO_DESIGN)

# Synthesis of the patched RTL, the reference of the sign-off's proof
$(ECO_SYNTH)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl,$(ECO_RTL))

$(ECO_SYNTH)/oneonta.v: SYNTH_RTL = $(ECO_RTL)
$(ECO_SYNTH)/oneonta.v: $(ECO_SYNTH)/inputs.sha
	$(SYNTH_RUN)

eco-synth: $(ECO_SYNTH)/oneonta.v

# The edit, placement and route of the new cells on release 1.0's
# filled database, with the final views of release 1.1 beside them
$(ECO_FINAL)/inputs.sha: $(FLOW)/fill/oneonta.odb FORCE
	$(call stamp,$(FLOW)/fill/oneonta.odb $(FLOW)/scan/chains.txt $(ECO_SCRIPT) flow/corners.tcl \
	  $(FLOW_SCRIPTS) $(SDC_FILES),CORE_SIDE=$(CORE_SIDE))

$(ECO_FINAL)/oneonta.odb: export ECO_DIR := $(CURDIR)/$(ECO_FINAL)
$(ECO_FINAL)/oneonta.odb: $(ECO_FINAL)/inputs.sha
	$(call LAYOUT_SCRIPT,$(ECO_SCRIPT),$(ECO_FINAL)/eco.log)
	@grep -E '^eco:' $(ECO_FINAL)/eco.log

eco-layout: $(ECO_FINAL)/oneonta.odb

$(ECO_FINAL)/oneonta.gds: $(ECO_FINAL)/oneonta.odb scripts/gds_merge.py scripts/fill.py
	$(call STREAM,$(ECO_FINAL)/oneonta.def,$(ECO)/gds,$@)

eco-gds: $(ECO_FINAL)/oneonta.gds $(ECO_SYNTH)/oneonta.v

# The new cells in orange over the cell density of the layout
eco-picture: $(ECO_FINAL)/oneonta.odb
	python3 scripts/placement_map.py --def $(ECO_FINAL)/oneonta.def --png doc/images/eco_cells.png \
	  --mark 'eco_*' --mark 'u_core.u_frame_control.reset_pending*'

# ==================================================================
# Release 1.2, a new layout of release 1.1's RTL with clock gates
# ==================================================================

# Release 1.2 is built by the ordinary flow from release 1.1's patched
# copy of the tree, in a folder of its own, with its own constraints,
# clock gate settings and two stage scripts of its own (the scan swap,
# which joins every gate's test enable to scan_en, and the tree). The
# other stages are release 1.0's scripts on release 1.2's database, so
# no stage of release 1.0 or 1.1 changes.
R12_SDC         := constraints/release_1_2/func.sdc
R12_SDC_FILES   := $(sort $(wildcard constraints/release_1_2/*.sdc) $(wildcard constraints/*.sdc))
R12_GATING      := flow/release_1_2/gating.toml
R12_SETTINGS    := flow/release_1_2/settings.tcl
R12_CONFIG      := signoff/oneonta_1_2.toml
R12_UNITS        = $(subst sram_wrapper,sram_wrapper*,$(EQUIVALENCE_UNITS))

.PHONY: r12-elaborate r12-gating r12-synth r12-flow r12-gds r12-early r12-check

# The elaborated RTL of release 1.1's patched copy, with its units kept.
# Synthesis reads the functional constraints from their own folder,
# since release 1.2's functional file only sources them.
$(R12)/elab/inputs.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(R12_SDC_FILES) tools/synth.tcl,$(ECO_RTL))

$(R12)/elab/oneonta.v: SYNTH_RTL = $(ECO_RTL)
$(R12)/elab/oneonta.v: SDC = constraints/func.sdc
$(R12)/elab/oneonta.v: $(R12)/elab/inputs.sha
	$(ELABORATE_RUN)

r12-elaborate: $(R12)/elab/oneonta.v

# Clock gates inferred from its enable registers
$(R12)/gating/inputs.sha: $(R12)/elab/oneonta.v FORCE
	$(call stamp,$(R12)/elab/oneonta.v scripts/clock_gating.py $(R12_GATING),)

$(R12)/gating/gated.v: $(R12)/gating/inputs.sha
	python3 scripts/clock_gating.py --elaborated $(R12)/elab/oneonta.v --liberty $(SYNTH_LIBERTY) \
	  --corner-cells $(R12)/elab/corner_cells.v --settings $(R12_GATING) --out $(@D) > $(@D)/gating.out 2>&1 \
	  || { tail -20 $(@D)/gating.out; exit 1; }
	tail -2 $(@D)/gating.txt

r12-gating: $(R12)/gating/gated.v

# Synthesis of the gated RTL, whose registers must be release 1.1's
# under the same names
$(R12)/synth/inputs.sha: $(R12)/gating/gated.v FORCE
	$(call stamp,$(R12)/gating/gated.v $(R12_SDC_FILES) tools/synth.tcl,$(R12_UNITS))

$(R12)/synth/oneonta.v: SYNTH_RTL = $(R12)/gating/gated.v
$(R12)/synth/oneonta.v: SDC = constraints/func.sdc
$(R12)/synth/oneonta.v: SYNTH_UNITS = $(R12_UNITS)
$(R12)/synth/oneonta.v: $(R12)/synth/inputs.sha | $(ECO_SYNTH)/oneonta.v
	$(SYNTH_RUN)
	python3 scripts/compare_registers.py $(ECO_SYNTH)/oneonta.v $@

r12-synth: $(R12)/synth/oneonta.v

# Layout stages: stage, the file it starts from, the file it leaves and
# its script
R12_SCRIPTS := $(FLOW_SCRIPTS) flow/corners.tcl

define r12_stage
$(R12)/$(1)/inputs.sha: $(2) $(4) FORCE
	$$(call stamp,$(2) $(4) $(R12_SCRIPTS) $(R12_SDC_FILES),CORE_SIDE=$(CORE_SIDE))

$(R12)/$(1)/$(3): export FLOW_DIR := $(CURDIR)/$(R12)
$(R12)/$(1)/$(3): export FLOW_NETLIST := $(CURDIR)/$(R12)/synth/oneonta.v
$(R12)/$(1)/$(3): export FLOW_SDC := $(CURDIR)/$(R12_SDC)
$(R12)/$(1)/$(3): $(R12)/$(1)/inputs.sha
	$$(call LAYOUT_SCRIPT,$(lastword $(4)),$(R12)/$(1)/$(1).log)
	@grep -E '^$(1):' $(R12)/$(1)/$(1).log || true

r12-$(1): $(R12)/$(1)/$(3)
endef

$(eval $(call r12_stage,floorplan,$(R12)/synth/oneonta.v,oneonta.odb,flow/floorplan.tcl))
$(eval $(call r12_stage,macros,$(R12)/floorplan/oneonta.odb,oneonta.odb,flow/macros.tcl))
$(eval $(call r12_stage,scan,$(R12)/macros/oneonta.odb,oneonta.odb,flow/scan.tcl $(R12_SETTINGS) flow/release_1_2/scan.tcl))
$(eval $(call r12_stage,pdn,$(R12)/scan/oneonta.odb,oneonta.odb,flow/pdn.tcl))
$(eval $(call r12_stage,gplace,$(R12)/pdn/oneonta.odb,oneonta.odb,flow/gplace.tcl))
$(eval $(call r12_stage,stitch,$(R12)/gplace/oneonta.odb,oneonta.odb,flow/stitch.tcl))
$(eval $(call r12_stage,place,$(R12)/stitch/oneonta.odb,oneonta.odb,flow/place.tcl))
$(eval $(call r12_stage,timing,$(R12)/place/oneonta.odb,summary.txt,flow/timing.tcl))
$(eval $(call r12_stage,route,$(R12)/place/oneonta.odb,oneonta.odb,flow/route.tcl))
$(eval $(call r12_stage,cts,$(R12)/place/oneonta.odb,oneonta.odb,$(R12_SETTINGS) flow/release_1_2/tree_report.tcl flow/release_1_2/cts.tcl))
$(eval $(call r12_stage,droute,$(R12)/cts/oneonta.odb,oneonta.odb,flow/droute.tcl))
$(eval $(call r12_stage,eco,$(R12)/droute/oneonta.odb,oneonta.odb,flow/eco.tcl))
$(eval $(call r12_stage,fill,$(R12)/eco/oneonta.odb,oneonta.odb,flow/fill.tcl))

r12-flow: r12-place r12-timing r12-route

# The placed database against the early sign-off checks, and against
# the floorplan and scan targets
r12-early: $(R12)/place/oneonta.odb
	signoff run $(R12_CONFIG) -j $(SIGNOFF_JOBS) --early $(R12)/place/oneonta.def --out build/signoff/r12-early

r12-check: $(R12)/place/oneonta.odb
	python3 scripts/check_floorplan.py --def $(R12)/place/oneonta.def \
	  --chains $(R12)/scan/chains.txt --settings flow/settings.tcl \
	  --core-side $(CORE_SIDE) | tee $(R12)/check.txt

$(R12)/final/oneonta.gds: $(R12)/fill/oneonta.odb scripts/gds_merge.py scripts/fill.py
	$(call STREAM,$(R12)/final/oneonta.def,$(R12)/gds,$@)

r12-gds: $(R12)/final/oneonta.gds $(R12)/synth/oneonta.v

# Release 1.2's routed layout, and its clock gates in orange over the
# cell density
.PHONY: r12-pictures

r12-pictures: $(R12)/fill/oneonta.odb
	$(call PICTURE,$(R12)/final/oneonta.def,$(CURDIR)/$(R12)/routed.png,6)
	cp $(R12)/routed.png doc/images/routed_1_2.png
	python3 scripts/placement_map.py --def $(R12)/final/oneonta.def --png doc/images/gates_1_2.png \
	  --mark '*clock_gate_*' --mark '*u_gate'


# ==================================================================
# Release 1.2 checks beside sign-off
# ==================================================================

# Releases 1.0 and 1.1 as recorded: the final netlist and DEF of release
# 1.0 (run 19) and of the release 1.1 ECO (run 22), by SHA-256
RELEASE_HASHES := \
  $(FLOW)/final/oneonta.v=2b20bb3d064a729ed32a \
  $(FLOW)/final/oneonta.def=996b1c45d1ced2d2eacf \
  $(ECO_FINAL)/oneonta.v=7bc3b1bd3bf91f363909 \
  $(ECO_FINAL)/oneonta.def=c439cbfa982e6d6494d1

.PHONY: release-hashes abstract-compare tree-latency gating-coverage scan-enable

release-hashes: $(ECO_FINAL)/oneonta.odb
	@status=0; \
	for entry in $(RELEASE_HASHES); do \
	  file=$${entry%%=*}; wanted=$${entry##*=}; \
	  found=$$(sha256sum $$file | cut -c1-20); \
	  if [ "$$found" = "$$wanted" ]; then echo "release-hashes: $$file $$found as recorded"; \
	  else echo "release-hashes: $$file is $$found, $$wanted recorded"; status=1; fi; \
	done; \
	exit $$status

# Release 1.2's abstract must be release 1.1's, byte for byte, so that a
# board or a top level keeps it.
ABSTRACT_1_1 := 35ab7ac532be72526c905d056981481210036d12542f2dda036ab6320a41a133

abstract-compare: $(R12)/views/oneonta.lef
	@found=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$found" = "$(ABSTRACT_1_1)" ]; then echo "abstract-compare: $< equals release 1.1's abstract"; \
	else echo "abstract-compare: $< is $$found, release 1.1's is $(ABSTRACT_1_1)"; exit 1; fi

# The core_clk tree by branch and its latency at the slow corner in
# functional mode, with the constraints' derates: on each release's tree
# stage database with the placement's parasitics, where release 1.1's
# baseline of 3.84 ns was taken and the goal of 2.5 ns is judged, and on
# its final database with its SPEF, which is reported. Release 1.1's
# tree is release 1.0's, which its ECO kept.
TREE_LATENCY_GOAL := 2.5
TREE_DIR          := build/verify/tree

define tree_latency_rules
$(TREE_DIR)/$(1)/tree_trial/tree_latency.txt: export FLOW_DIR := $(CURDIR)/$(TREE_DIR)/$(1)
$(TREE_DIR)/$(1)/tree_trial/tree_latency.txt: export FLOW_SDC := $(CURDIR)/$(3)
$(TREE_DIR)/$(1)/tree_trial/tree_latency.txt: export TREE_SKEW := built
$(TREE_DIR)/$(1)/tree_trial/tree_latency.txt: export TREE_LABEL := tree
$(TREE_DIR)/$(1)/tree_trial/tree_latency.txt: export TREE_DB := $(CURDIR)/$(2)
$(TREE_DIR)/$(1)/tree_trial/tree_latency.txt: $(4) flow/release_1_2/tree_trial.tcl flow/release_1_2/tree_report.tcl
	$$(call LAYOUT_SCRIPT,flow/release_1_2/tree_trial.tcl,$(TREE_DIR)/$(1).log)

$(TREE_DIR)/$(1)_routed/tree_trial/tree_latency.txt: export FLOW_DIR := $(CURDIR)/$(TREE_DIR)/$(1)_routed
$(TREE_DIR)/$(1)_routed/tree_trial/tree_latency.txt: export FLOW_SDC := $(CURDIR)/$(3)
$(TREE_DIR)/$(1)_routed/tree_trial/tree_latency.txt: export TREE_SKEW := built
$(TREE_DIR)/$(1)_routed/tree_trial/tree_latency.txt: export TREE_LABEL := tree
$(TREE_DIR)/$(1)_routed/tree_trial/tree_latency.txt: export TREE_DB := $(CURDIR)/$(5)/oneonta.odb
$(TREE_DIR)/$(1)_routed/tree_trial/tree_latency.txt: export TREE_SPEF := $(CURDIR)/$(5)/oneonta.spef
$(TREE_DIR)/$(1)_routed/tree_trial/tree_latency.txt: $(6) flow/release_1_2/tree_trial.tcl flow/release_1_2/tree_report.tcl
	$$(call LAYOUT_SCRIPT,flow/release_1_2/tree_trial.tcl,$(TREE_DIR)/$(1)_routed.log)
endef

$(eval $(call tree_latency_rules,1.1,$(FLOW)/cts/oneonta.odb,$(SDC),$(FLOW)/cts/oneonta.odb,$(ECO_FINAL),$(ECO_FINAL)/oneonta.odb))
$(eval $(call tree_latency_rules,1.2,$(R12)/cts/oneonta.odb,$(R12_SDC),$(R12)/cts/oneonta.odb,$(R12)/final,$(R12)/fill/oneonta.odb))

TREE_REPORTS = $(foreach release,1.1 1.2,$(TREE_DIR)/$(release)$(1)/tree_trial/tree_latency.txt)

tree-latency: $(call TREE_REPORTS,) $(call TREE_REPORTS,_routed)
	python3 scripts/tree_latency.py \
	  $(foreach release,1.1 1.2,--release $(release)=$(TREE_DIR)/$(release)_routed/tree_trial/tree_latency.txt)
	python3 scripts/tree_latency.py --goal $(TREE_LATENCY_GOAL) \
	  $(foreach release,1.1 1.2,--release $(release)=$(TREE_DIR)/$(release)/tree_trial/tree_latency.txt)

# The worst scan_en paths to each group's flip-flop and clock gate scan
# enables in capture, at both corners, on the final layout
scan-enable: export FLOW_DIR := $(CURDIR)/$(R12)
scan-enable: export FLOW_SDC := $(CURDIR)/$(R12_SDC)
scan-enable: $(R12)/fill/oneonta.odb
	$(call LAYOUT_SCRIPT,flow/release_1_2/scan_enable.tcl,$(R12)/scan_enable.log)
	@sed -n '/^scan_enable:/,/^wrote/p' $(R12)/scan_enable.log | grep -v '^wrote'

# Registers behind clock gates by unit, and the gates' mean enable
# activity in the functional workload's sign-off run
gating-coverage: $(R12)/fill/oneonta.odb
	python3 scripts/gating_report.py --netlist $(R12)/final/oneonta.v \
	  --activity build/signoff/r12-func/activity/activity.tcl --out $(R12)/gating_coverage.txt

# ==================================================================
# Sign-off of the final layout
# ==================================================================

# From a clean checkout: synthesis and every layout stage of release
# 1.0, the ECO of release 1.1 and release 1.2's own build, a check that
# releases 1.0 and 1.1 came out as recorded, then the project's own
# checks on release 1.2's final netlist and layout, the sign-off command
# once for each power workload, the ring timing on the functional run
# and between releases, the hand-off views, whose IR reports are read
# from the two sign-off runs, the abstract's comparison with release
# 1.1's, and the tree's latency and the gating coverage. make signoff
# judges release 1.2, make signoff-1.1 and make signoff-1.0 the earlier
# releases. SIGNOFF_RECORD=1 renews runs/signoff.csv.
SIGNOFF_VARIANTS := func shift
SIGNOFF_RECORD   ?=
FINAL_CHECKS     := final-check scan-sim reset-xcheck reset-xcheck-netlist acs-check hold-area bist-netlist

SIGNOFF_STEPS_1_0 := gds $(FINAL_CHECKS) signoff-variants ring-timing views
FINAL_VERIFY_1_0  := VERIFY_NETLIST=$(FLOW)/final/oneonta.v VERIFY_DEF=$(FLOW)/final/oneonta.def

SIGNOFF_STEPS_1_1 := eco-gds $(FINAL_CHECKS) signoff-variants ring-timing eco-views
FINAL_VERIFY_1_1  := VERIFY_NETLIST=$(ECO_FINAL)/oneonta.v VERIFY_DEF=$(ECO_FINAL)/oneonta.def \
                     VERIFY_CHAINS=$(ECO_FINAL)/chains.txt VERIFY_SYNTH=$(ECO_SYNTH)/oneonta.v \
                     VERIFY_TREE=$(ECO_TREE) SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_STREAM=$(ECO_FINAL)/oneonta.gds \
                     SIGNOFF_PREFIX=eco- RING_SIGNOFF=build/signoff/eco-func

# Release 1.2's workloads are the functional one and the shift cycles
# alone (signoff/shift_cycles.toml).
R12_VARIANTS      := func shift_cycles
SIGNOFF_STEPS_1_2 := eco-gds release-hashes r12-gds $(FINAL_CHECKS) signoff-variants ring-timing ring-chains \
                     r12-views abstract-compare tree-latency gating-coverage scan-enable
FINAL_VERIFY_1_2  := VERIFY_NETLIST=$(R12)/final/oneonta.v VERIFY_DEF=$(R12)/final/oneonta.def \
                     VERIFY_CHAINS=$(R12)/scan/chains.txt VERIFY_SYNTH=$(R12)/synth/oneonta.v \
                     VERIFY_TREE=$(ECO_TREE) SIGNOFF_CONFIG=$(R12_CONFIG) SIGNOFF_STREAM=$(R12)/final/oneonta.gds \
                     SIGNOFF_PREFIX=r12- SIGNOFF_VARIANTS="$(R12_VARIANTS)" RING_SIGNOFF=build/signoff/r12-func \
                     RING_OUT=build/verify/ring_1_2

# The configuration, stream and output folders of the sign-off runs
SIGNOFF_CONFIG ?= signoff/oneonta.toml
SIGNOFF_STREAM ?= $(FLOW)/final/oneonta.gds
SIGNOFF_PREFIX ?=

.PHONY: signoff signoff-1.1 signoff-1.0 final-check signoff-variants $(addprefix signoff-,$(SIGNOFF_VARIANTS))

# The workloads' runs go one after the other on SIGNOFF_JOBS cores each,
# with their output in build/signoff-VARIANT.log. Side by side, each run
# held about 13 GB while both ran their DRC and LVS jobs, and on a machine
# of 47 GB the kernel's out-of-memory killer ended one of the two
# (runs/release_1_1.rst).
# A failed run does not stop the next one.

# The stream is brought up to date once, before the runs start, so that
# no run checks its stamps while another reads it.
signoff-variants: $(SIGNOFF_STREAM)
	@status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$variant -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$(SIGNOFF_PREFIX)$$variant $(if $(SIGNOFF_RECORD),--record) \
	    > build/signoff-$(SIGNOFF_PREFIX)$$variant.log 2>&1 || status=1; \
	  echo "--- $(SIGNOFF_PREFIX)$$variant"; tail -4 build/signoff-$(SIGNOFF_PREFIX)$$variant.log; \
	done; \
	exit $$status

# Each step runs with the release's settings, and a failed stream ends
# the sequence.
define signoff_sequence
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(2); then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	  case $$step in gds|eco-gds|r12-gds) [ $$result = passed ] || break;; esac; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

signoff:
	$(call signoff_sequence,$(SIGNOFF_STEPS_1_2),$(FINAL_VERIFY_1_2))

signoff-1.1:
	$(call signoff_sequence,$(SIGNOFF_STEPS_1_1),$(FINAL_VERIFY_1_1))

signoff-1.0:
	$(call signoff_sequence,$(SIGNOFF_STEPS_1_0),$(FINAL_VERIFY_1_0))

final-check: $(FLOW)/fill/oneonta.odb
	python3 scripts/check_floorplan.py --def $(VERIFY_DEF) \
	  --chains $(VERIFY_CHAINS) --settings flow/settings.tcl \
	  --core-side $(CORE_SIDE) | tee $(dir $(VERIFY_DEF))final_check.txt

$(addprefix signoff-,$(SIGNOFF_VARIANTS)): signoff-%: $(SIGNOFF_STREAM)
	signoff run $(SIGNOFF_CONFIG) -D variant=$* -j $(SIGNOFF_JOBS) --out build/signoff/$(SIGNOFF_PREFIX)$* \
	  $(if $(SIGNOFF_RECORD),--record)

clean-flow:
	rm -rf $(FLOW)

FORCE:

# ==================================================================
# Hand-off views
# ==================================================================

# Copies of the final stream, netlist, SPEF and chain description, the
# abstract, the constraints of every mode, a timing model at each corner
# and the static drop of each power workload. The extraction rules hold
# one model, so the one SPEF serves every corner. Release 1.0's views
# come from the flow's folder, release 1.1's from the ECO's.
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

$$($(1)_ABSTRACT) &: $(2)/final/oneonta.gds flow/views.tcl $$(FLOW_SCRIPTS) $$(SDC_FILES)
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

$(eval $(call view_rules,views,$(FLOW),$(FLOW)/scan/chains.txt,,$(VIEW_WORKLOADS),$(SDC)))
$(eval $(call view_rules,eco-views,$(ECO),$(ECO_FINAL)/chains.txt,eco-,$(VIEW_WORKLOADS),$(SDC)))
$(eval $(call view_rules,r12-views,$(R12),$(R12)/scan/chains.txt,r12-,$(R12_VARIANTS),$(R12_SDC)))

build/signoff/%/report.json:
	@echo "views: build/signoff/$* holds no sign-off run; make signoff-$* comes first"
	@exit 1
