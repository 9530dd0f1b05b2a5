# ------------------------------------------------------------------
# sim.mk    Simulator commands behind the verification targets
# ------------------------------------------------------------------

# ==================================================================
# Four-state simulation
# ==================================================================

# Registers start at X, which is the simulator's own default. The file
# list is the last word, added by the calling script.
RESET_SEED      ?= 1
RESET_SIMULATOR := poppy sim --top reset_xcheck_tb --seed $(RESET_SEED) --timescale 1ns/1ps -f

define RESET_XCHECK_RUN
	python3 scripts/reset_xcheck.py --simulator "$(RESET_SIMULATOR)" --work build/verify/reset
endef

# A netlist runs with the kit's cell models. It carries no delays, so
# their paths and timing checks are off.
RESET_NETLIST_SIMULATOR := poppy sim --top reset_xcheck_tb --seed $(RESET_SEED) --timescale 1ns/1ps -nospecify \
                           --threads $(THREADS) --build-threads $(THREADS) -f

define RESET_XCHECK_NETLIST_RUN
	python3 scripts/reset_xcheck.py --simulator "$(RESET_NETLIST_SIMULATOR)" --work build/verify/reset_netlist \
	  --netlist $(VERIFY_NETLIST)
endef

# ==================================================================
# Unit benches
# ==================================================================

# The unit benches' scripts take Verilator's options; the simulator
# builds them through its Verilator interface.
UNIT_VERILATE := poppy verilate
