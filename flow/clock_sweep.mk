# Bench at other clk and ring_clk periods, included by the Makefile

# Each configuration gets its own cases from the generator, for its periods and ring phase, and runs all of them
# in one simulation on one thread. CLOCK_SWEEP_SET is full, ci, or a list of the plan's configuration names and
# PERIOD/RING[/SEED] items. CLOCK_SWEEP_RECORD=1 writes the table to runs/ in place of the build folder.
# CLOCK_SWEEP_LEVEL names the description swept: release 2.0's, or ostia_ddp_3_0 or ostia_ddp_3_1 with its own folder
# and table.
CLOCK_SWEEP_LEVEL ?= ostia_ddp_2_0
CLOCK_SWEEP_SUFFIX = $(if $(filter ostia_ddp_2_0,$(CLOCK_SWEEP_LEVEL)),,_$(subst ostia_ddp_,,$(CLOCK_SWEEP_LEVEL)))
CLOCK_SWEEP_DIR = $(BUILD_DIR)/clock_sweep$(CLOCK_SWEEP_SUFFIX)
CLOCK_SWEEP_SET ?= full
CLOCK_SWEEP_JOBS ?= 8
CLOCK_SWEEP_TIMEOUT ?= 900
CLOCK_SWEEP_RECORD ?=
CLOCK_SWEEP_TABLE = $(if $(filter 1,$(CLOCK_SWEEP_RECORD)),runs/clock_sweep$(CLOCK_SWEEP_SUFFIX).rst,$(CLOCK_SWEEP_DIR)/summary.rst)
CLOCK_SWEEP_COMMAND = make clock-sweep CLOCK_SWEEP_SET=$(CLOCK_SWEEP_SET)$(if $(CLOCK_SWEEP_SUFFIX), CLOCK_SWEEP_LEVEL=$(CLOCK_SWEEP_LEVEL))$(if $(CLOCK_SWEEP_RECORD), CLOCK_SWEEP_RECORD=1)

.PHONY: clock-sweep clock-sweep-plan
clock-sweep:
	$(PYTHON) scripts/clock_sweep.py run --set "$(CLOCK_SWEEP_SET)" --jobs $(CLOCK_SWEEP_JOBS) \
		--timeout $(CLOCK_SWEEP_TIMEOUT) --out $(CLOCK_SWEEP_DIR) --table $(CLOCK_SWEEP_TABLE) --make "$(MAKE)" \
		--command "$(CLOCK_SWEEP_COMMAND)" --level $(CLOCK_SWEEP_LEVEL)

clock-sweep-plan:
	$(PYTHON) scripts/clock_sweep.py plan --set "$(CLOCK_SWEEP_SET)"
