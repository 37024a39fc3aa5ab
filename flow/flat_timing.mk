# Flat timing across both levels of release 2.0 (the partition as in 1.1), included by the Makefile after flow/ostia_ddp/top.mk

FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSTANCES := u_tap0 u_tap1 u_tap2 u_tap3
FLAT_SPEF_NAME_slow := slow_1p08V_125C
FLAT_SPEF_NAME_fast := fast_1p32V_m40C
FLAT_TOP_SDC ?= constraints/ostia_ddp.sdc
FLAT_TAP_SDC ?= constraints/ddp_tap.sdc
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Sources
# A level's netlist and parasitics come from its sign-off run once that run has written all of them, else from
# the flow. FLAT_SOURCE_ddp_tap=flow or FLAT_SOURCE_ostia_ddp=flow takes the flow's files in any case.
TAP_SIGNOFF_OUT := $(BUILD_DIR)/signoff/full/ddp_tap
TOP_SIGNOFF_OUT := $(BUILD_DIR)/signoff/full/ostia_ddp_2_0
FLAT_TOP_RESULTS = $(TOP20_SLEW_RESULTS)
signoff_outputs = $(1)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(1)/parasitics/$(FLAT_SPEF_NAME_$(corner)).spef)
flat_source = $(strip $(if $(filter $(words $(call signoff_outputs,$(1))), \
	$(words $(wildcard $(call signoff_outputs,$(1))))),signoff,flow))
FLAT_SOURCE_ddp_tap ?= $(call flat_source,$(TAP_SIGNOFF_OUT))
FLAT_SOURCE_ostia_ddp ?= $(call flat_source,$(TOP_SIGNOFF_OUT))

# $(1) level, $(2) its sign-off folder, $(3) its flow results, $(4) corner
flat_netlist = $(if $(filter signoff,$(FLAT_SOURCE_$(1))),$(2)/layout/final.v,$(3)/6_final.v)
flat_spef = $(if $(filter signoff,$(FLAT_SOURCE_$(1))),$(2)/parasitics/$(FLAT_SPEF_NAME_$(4)).spef,$(3)/6_final.spef)

# A sign-off run older than the flow's last layout describes a layout that is gone
flat_stale = $(if $(filter signoff,$(FLAT_SOURCE_$(1))), \
	$(shell test $(3)/6_final.odb -nt $(2)/layout/final.v && echo $(1)))
FLAT_STALE = $(strip $(call flat_stale,ddp_tap,$(TAP_SIGNOFF_OUT),$(TAP_ECO_RESULTS)) \
	$(call flat_stale,ostia_ddp,$(TOP_SIGNOFF_OUT),$(FLAT_TOP_RESULTS)))

# $(1) mode, $(2) corner
# The partition's own port slews come first, from the same netlist and parasitics timed alone with its SDC.
flat_tap_files = FLAT_LIBS="$(TAP_VIEW_LIBS_$(2))" \
	FLAT_TAP_NETLIST=$(call flat_netlist,ddp_tap,$(TAP_SIGNOFF_OUT),$(TAP_ECO_RESULTS)) \
	FLAT_TAP_SPEF=$(call flat_spef,ddp_tap,$(TAP_SIGNOFF_OUT),$(TAP_ECO_RESULTS),$(2)) \
	FLAT_TAP_SDC=$(FLAT_TAP_SDC) FLAT_TAP_PORTS=$(FLAT_DIR)/$(1)_$(2)/tap_ports.tsv
define flat_session
	mkdir -p $(FLAT_DIR)/$(1)_$(2)
	FLAT_MODE=$(1) $(call flat_tap_files,$(1),$(2)) \
		$(PNR_RUN) -threads $(TOOL_THREADS) scripts/tap_port_slews.tcl > $(FLAT_DIR)/$(1)_$(2)/tap_ports.log 2>&1 || \
		{ tail -n 5 $(FLAT_DIR)/$(1)_$(2)/tap_ports.log; exit 1; }
	FLAT_MODE=$(1) FLAT_CORNER=$(2) $(call flat_tap_files,$(1),$(2)) \
		FLAT_TOP_NETLIST=$(call flat_netlist,ostia_ddp,$(TOP_SIGNOFF_OUT),$(FLAT_TOP_RESULTS)) \
		FLAT_TOP_SPEF=$(call flat_spef,ostia_ddp,$(TOP_SIGNOFF_OUT),$(FLAT_TOP_RESULTS),$(2)) \
		FLAT_TOP_SDC=$(FLAT_TOP_SDC) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
		FLAT_SOURCES="ostia_ddp:$(FLAT_SOURCE_ostia_ddp) ddp_tap:$(FLAT_SOURCE_ddp_tap)" FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
		$(PNR_RUN) -threads $(TOOL_THREADS) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)/flat.log 2>&1 || \
		{ tail -n 5 $(FLAT_DIR)/$(1)_$(2)/flat.log; exit 1; }

endef

.PHONY: flat-timing
flat-timing:
	@test -z "$(FLAT_STALE)" || { echo "flat timing: the sign-off files of $(FLAT_STALE) are older than the layout" \
		"(FLAT_SOURCE_<level>=flow takes the flow's)"; exit 1; }
	rm -rf $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS) budgets.csv pins.csv summary.txt)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	$(PYTHON) scripts/flat_budgets.py --dir $(FLAT_DIR) --sessions $(FLAT_SESSIONS) --pending signoff/pending \
		--csv $(FLAT_DIR)/budgets.csv --pins-csv $(FLAT_DIR)/pins.csv --summary $(FLAT_DIR)/summary.txt
