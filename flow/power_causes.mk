# Partition power by cause, from the workload's value dump of make case-power and a sign-off power run

POWER_CAUSES_BUILDS ?= ddp_tap_3_0 ddp_tap_3_1
POWER_CAUSES_INPUTS ?= $(BUILD_DIR)
POWER_CAUSES_SIGNOFF ?= $(BUILD_DIR)/signoff/full
POWER_CAUSES_DIR ?= $(BUILD_DIR)/power_causes
# Top levels whose own scan-only repeaters are listed too, as LABEL:DEF:POWER_TABLE
POWER_CAUSES_TOP_SCAN ?=

# Inputs of one build; POWER_CAUSES_<KIND>_<build> takes the place of the default
power_causes_input = $(or $(POWER_CAUSES_$(1)_$(2)),$(3))
power_causes_label = $(subst _,.,$(patsubst ddp_tap_%,%,$(1)))

define power_causes_run
	$(PYTHON) scripts/power_causes.py partition --label $(call power_causes_label,$(1)) \
		--vcd $(call power_causes_input,VCD,$(1),$(CASE_POWER_DIR)/$(1)/workload/tap.vcd) \
		--counts $(call power_causes_input,COUNTS,$(1),$(CASE_POWER_DIR)/$(1)/workload/gate.counts) \
		--netlist $(call power_causes_input,NETLIST,$(1),$(POWER_CAUSES_INPUTS)/$(1)/final/ddp_tap.v) \
		--def $(call power_causes_input,DEF,$(1),$(POWER_CAUSES_INPUTS)/$(1)/final/ddp_tap.def) \
		--signoff $(call power_causes_input,SIGNOFF,$(1),$(POWER_CAUSES_SIGNOFF)/$(1)) \
		--output $(POWER_CAUSES_DIR)/$(1).json

endef

.PHONY: power-causes
power-causes:
	mkdir -p $(POWER_CAUSES_DIR)
	$(foreach build,$(POWER_CAUSES_BUILDS),$(call power_causes_run,$(build)))
	$(PYTHON) scripts/power_causes.py table $(foreach build,$(POWER_CAUSES_BUILDS),$(POWER_CAUSES_DIR)/$(build).json) \
		$(foreach top,$(POWER_CAUSES_TOP_SCAN),--top-scan $(subst :, ,$(top))) > $(POWER_CAUSES_DIR)/causes.rst
	cat $(POWER_CAUSES_DIR)/causes.rst
