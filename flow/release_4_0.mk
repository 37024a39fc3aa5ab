# Release 4.0, the half-rate derivative on single-port memories: bench runs, planted faults, four-state runs and
# sign-off of both levels. Included by the Makefile after flow/release_3_1.mk.

RELEASE_4_0_PLUSARGS := +cases=$(CASES_4_0) +period_ns=8.0 +word_cycles=2

# Every bench run of the derivative in the four-state simulator, which stops on a failed assertion: the one-access
# assertion of each single-port wrapper and the count unit's suppressed-write and range assertions in each
.PHONY: sim-runs-4.0
sim-runs-4.0:
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/ostia_ddp_sp.json"))["bench"]["plusargs"]))' | \
		while read -r test_args; do \
			test_name=$$(echo "$$test_args" | sed 's/^+test=\([^ ]*\).*/\1/; s/,.*//'); \
			$(MAKE) sim SIM_LEVEL=ostia_ddp_sp SIM_DIR=$(BUILD_DIR)/sim_runs_sp TEST=$$test_name \
				SIM_PLUSARGS="$$test_args" > $(BUILD_DIR)/sim_runs_sp.$$test_name.log 2>&1 || \
				{ echo "sim-runs-4.0: $$test_args failed"; exit 1; }; \
			echo "sim-runs-4.0: $$test_args passed"; \
		done

# The one-access assertion seen failing: a count unit whose write-back no longer waits for a read runs the cadence
# case with line starts three cycles after a sampled line's last word, where the write-back meets the new line's
# first read. The run must stop on the wrapper's assertion in both simulators.
SINGLE_PORT_FAULT_DIR := $(BUILD_DIR)/single_port_fault
SINGLE_PORT_FAULT_CASE := cadence_full
.PHONY: single-port-assert-fault
single-port-assert-fault:
	rm -rf $(SINGLE_PORT_FAULT_DIR)
	mkdir -p $(SINGLE_PORT_FAULT_DIR)
	sed 's/ && !read_enable && !scan_en;/ \&\& !scan_en;/' rtl/release_4.0/tap_hist.sv > $(SINGLE_PORT_FAULT_DIR)/tap_hist.sv
	! cmp -s rtl/release_4.0/tap_hist.sv $(SINGLE_PORT_FAULT_DIR)/tap_hist.sv
	printf '%s\n' +define+FUNCTIONAL $(foreach model,$(CELL_MODELS) $(SRAM_MODELS_SP),"-v $(model)") \
		$(patsubst rtl/release_4.0/tap_hist.sv,$(SINGLE_PORT_FAULT_DIR)/tap_hist.sv,$(call RTL_FILES,ostia_ddp_sp)) \
		$(call design_field,ostia_ddp_sp,bench files) > $(SINGLE_PORT_FAULT_DIR)/ostia_ddp_sp.f
	if $(MAKE) sim SIM_LEVEL=ostia_ddp_sp SIM_DIR=$(SINGLE_PORT_FAULT_DIR) TEST=$(SINGLE_PORT_FAULT_CASE) \
		SIM_EXTRA_PLUSARGS="$(RELEASE_4_0_PLUSARGS)" > $(SINGLE_PORT_FAULT_DIR)/run.log 2>&1; then \
		echo "single-port-assert-fault: the planted fault passed the bench"; exit 1; fi
	grep -m 3 -i 'assert' $(SINGLE_PORT_FAULT_DIR)/$(SINGLE_PORT_FAULT_CASE)/*.log | grep 'ddp_sram_1p' || \
		{ echo "single-port-assert-fault: the run failed without the wrapper's assertion"; \
		tail -n 5 $(SINGLE_PORT_FAULT_DIR)/run.log; exit 1; }
	if $(MAKE) sim-verilator SIM_LEVEL=ostia_ddp_sp SIM_DIR=$(SINGLE_PORT_FAULT_DIR) TEST=$(SINGLE_PORT_FAULT_CASE) \
		SIM_EXTRA_PLUSARGS="$(RELEASE_4_0_PLUSARGS)" > $(SINGLE_PORT_FAULT_DIR)/run_two_state.log 2>&1; then \
		echo "single-port-assert-fault: the planted fault passed the bench in the two-state simulator"; exit 1; fi
	grep -m 1 'Assertion failed in .*u_count' $(SINGLE_PORT_FAULT_DIR)/$(SINGLE_PORT_FAULT_CASE)/verilator.log || \
		{ echo "single-port-assert-fault: the two-state run failed without the wrapper's assertion"; \
		tail -n 30 $(SINGLE_PORT_FAULT_DIR)/run_two_state.log; exit 1; }
	echo "single-port-assert-fault: the planted fault stopped on the wrapper's assertion in both simulators"

# Timing sources of both levels
# Netlists and parasitics come from a level's sign-off run once it has written them all, else from the sign-off
# command's extraction of the level's final layout into a folder of flat timing's own. The flow's single
# extraction would give both corners the same parasitics.
SP_SIGNOFF_ddp_tap_sp := $(BUILD_DIR)/signoff/full/ddp_tap_sp
SP_SIGNOFF_ostia_ddp_sp := $(BUILD_DIR)/signoff/full/ostia_ddp_sp
FLAT_DIR_4_0 := $(BUILD_DIR)/flat_sp
SP_EXTRACT := $(FLAT_DIR_4_0)/extract
SP_EXTRACT_THREADS := 4
sp_timing_source = $(if $(filter signoff,$(call flat_source,$(SP_SIGNOFF_$(1)))),$(SP_SIGNOFF_$(1)),$(SP_EXTRACT)/$(1))

# $(1) build, $(2) its final DEF and the views that its extraction reads
define sp_extract_rule
$(SP_EXTRACT)/$(1)/layout/final.v: $(2) signoff/$(1).toml
	mkdir -p $(SP_EXTRACT)
	$$(SIGNOFF) run signoff/$(1).toml -j $(SP_EXTRACT_THREADS) --only parasitics --out $(SP_EXTRACT)/$(1) \
		> $(SP_EXTRACT)/$(1).log 2>&1 || { tail -n 5 $(SP_EXTRACT)/$(1).log; exit 1; }
	for file in $$@ $$(foreach corner,$$(FLAT_CORNERS),$(SP_EXTRACT)/$(1)/parasitics/$$(FLAT_SPEF_NAME_$$(corner)).spef); do \
		test -s $$$$file || { echo "4.0: the extraction of $(1) wrote no $$$$file"; exit 1; }; done
endef
$(eval $(call sp_extract_rule,ddp_tap_sp,$(TAPSP_FINAL)/ddp_tap.def))
$(eval $(call sp_extract_rule,ostia_ddp_sp,$(TOPSP_FINAL)/ostia_ddp.def $(TAPSP_VIEWS)/ddp_tap.lef))

# Flat timing across both 4.0 levels
# Every library list that flat timing reads takes the single-port macros' Liberty, and the partition keeps the
# main part's budgets at 8.0 ns (constraints/ddp_tap.sdc, doc/budgets.rst).
.PHONY: flat-timing-4.0
flat-timing-4.0: $(call sp_timing_source,ddp_tap_sp)/layout/final.v $(call sp_timing_source,ostia_ddp_sp)/layout/final.v
	CLK_PERIOD_NS=$(CLK_PERIOD_ostia_ddp_sp) $(MAKE) flat-timing FLAT_DIR=$(FLAT_DIR_4_0) \
		TAP_SIGNOFF_OUT=$(call sp_timing_source,ddp_tap_sp) TOP_SIGNOFF_OUT=$(call sp_timing_source,ostia_ddp_sp) \
		FLAT_TOP_RESULTS=$(TOPSP_SLEW_RESULTS) TAP_ECO_RESULTS=$(TAPSP_SPARE_RESULTS) \
		TAP_VIEW_LIBS_slow="$(TAPSP_VIEW_LIBS_slow)" TAP_VIEW_LIBS_fast="$(TAPSP_VIEW_LIBS_fast)"

# Four-state runs of the 4.0 RTL and final netlists
.PHONY: four-state-4.0
four-state-4.0:
	$(MAKE) sim SIM_LEVEL=ostia_ddp_sp TEST=core_reset SIM_DIR=$(BUILD_DIR)/sim_sp SIM_EXTRA_PLUSARGS="$(RELEASE_4_0_PLUSARGS)"
	$(MAKE) sim SIM_LEVEL=ostia_ddp_sp TEST=both_resets SIM_DIR=$(BUILD_DIR)/sim_sp SIM_EXTRA_PLUSARGS="$(RELEASE_4_0_PLUSARGS)"
	$(MAKE) sim-netlist TEST=core_reset SIM_NETLIST_LEVEL=ostia_ddp_sp SIM_NETLIST_DIR=$(BUILD_DIR)/sim_netlist_sp \
		SIM_NETLISTS="$(TAPSP_FINAL)/ddp_tap.v $(TOPSP_FINAL)/ostia_ddp.v" SIM_EXTRA_PLUSARGS="$(RELEASE_4_0_PLUSARGS)"
	$(MAKE) sim-netlist TEST=both_resets SIM_NETLIST_LEVEL=ostia_ddp_sp SIM_NETLIST_DIR=$(BUILD_DIR)/sim_netlist_sp \
		SIM_NETLISTS="$(TAPSP_FINAL)/ddp_tap.v $(TOPSP_FINAL)/ostia_ddp.v" SIM_EXTRA_PLUSARGS="$(RELEASE_4_0_PLUSARGS)"

# Both levels from synthesis: the partition to its views, then the top on them
.PHONY: layout-test-4.0 early-4.0 signoff-ostia_ddp_sp signoff-4.0
layout-test-4.0:
	$(MAKE) layout-test-ddp_tap_sp
	$(MAKE) layout-test-sp-top

# Sign-off's early checks on both placed levels
early-4.0:
	$(MAKE) early-ddp_tap_sp
	$(MAKE) early-ostia_ddp_sp

# Sign-off of both 4.0 levels, flat timing and the four-state runs
signoff-ostia_ddp_sp:
	$(SIGNOFF) run signoff/ostia_ddp_sp.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ostia_ddp_sp

signoff-4.0:
	$(MAKE) signoff-ddp_tap_sp
	$(MAKE) signoff-ostia_ddp_sp
	$(MAKE) flat-timing-4.0 four-state-4.0
