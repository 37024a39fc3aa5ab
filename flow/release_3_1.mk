# Release 3.1 of both levels at 6.667 ns: layouts with their checks, path tables, flat timing, four-state runs and
# sign-off. Included by the Makefile after flow/release_3_0.mk, whose path-table rules it shares.

CLK_PERIOD_3_1 := $(CLK_PERIOD_ostia_ddp_3_1)
RELEASE_3_1_PLUSARGS := +cases=$(CASES_3_0) +period_ns=$(CLK_PERIOD_3_1)

# Worst setup paths by cause
PATHS_LIBS_ddp_tap_3_1 = $(TAP_VIEW_LIBS_slow)
PATHS_LIBS_ostia_ddp_3_1 = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP31_TAP_VIEWS)/ddp_tap_slow.lib
PATHS_SDC_ddp_tap_3_1 := constraints/ddp_tap.sdc
PATHS_SDC_ostia_ddp_3_1 := constraints/ostia_ddp.sdc
PATHS_RESULTS_ddp_tap_3_1 = $(TAP31_RESULTS)
PATHS_RESULTS_ostia_ddp_3_1 = $(TOP31_RESULTS)
$(foreach build,ddp_tap_3_1 ostia_ddp_3_1,$(eval $(call paths_rules,$(build))))

# Both levels from synthesis, as release 3.0's
.PHONY: layout-test-3.1
layout-test-3.1:
	$(MAKE) synth-ddp_tap_3_1
	$(MAKE) equiv-ddp_tap_3_1
	$(MAKE) layout-ddp_tap_3_1 TAP31_STAGE=finish
	$(MAKE) def-ddp_tap_3_1
	$(MAKE) gate-ddp_tap_3_1
	$(MAKE) check-floorplan-ddp_tap_3_1
	$(MAKE) paths-ddp_tap_3_1
	$(MAKE) spares-ddp_tap_3_1
	$(MAKE) views-ddp_tap_3_1
	$(MAKE) equiv-ddp_tap_3_1 EQUIV_NETLIST_ddp_tap_3_1=$(TAP31_FINAL)/ddp_tap.v EQUIV_SCAN_ddp_tap_3_1=1
	$(MAKE) equiv-scan-ddp_tap_3_1
	$(MAKE) scan-shift-ddp_tap_3_1
	$(MAKE) synth-ostia_ddp_3_1
	$(MAKE) equiv-ostia_ddp_3_1 EQUIV_SCAN_ostia_ddp_3_1=1
	$(MAKE) layout-ostia_ddp_3_1 TOP31_STAGE=finish
	$(MAKE) def-ostia_ddp_3_1
	$(MAKE) gate-ostia_ddp_3_1
	$(MAKE) check-floorplan-ostia_ddp_3_1
	$(MAKE) paths-ostia_ddp_3_1
	$(MAKE) spares-ostia_ddp_3_1
	$(MAKE) slew-eco-ostia_ddp_3_1
	$(MAKE) equiv-ostia_ddp_3_1 EQUIV_NETLIST_ostia_ddp_3_1=$(TOP31_FINAL)/ostia_ddp.v EQUIV_SCAN_ostia_ddp_3_1=1
	$(MAKE) equiv-scan-ostia_ddp_3_1
	$(MAKE) scan-shift-ostia_ddp_3_1

# Flat timing across both 3.1 levels
.PHONY: flat-timing-3.1
flat-timing-3.1:
	CLK_PERIOD_NS=$(CLK_PERIOD_3_1) $(MAKE) flat-timing FLAT_DIR=$(BUILD_DIR)/flat_3_1 \
		TAP_SIGNOFF_OUT=$(BUILD_DIR)/signoff/full/ddp_tap_3_1 TOP_SIGNOFF_OUT=$(BUILD_DIR)/signoff/full/ostia_ddp_3_1 \
		FLAT_TOP_RESULTS=$(TOP31_SLEW_RESULTS) TAP_ECO_RESULTS=$(TAP31_SPARE_RESULTS)

# Four-state runs of the 3.1 RTL and final netlists
.PHONY: four-state-3.1
four-state-3.1:
	$(MAKE) sim SIM_LEVEL=ostia_ddp_3_1 TEST=core_reset SIM_DIR=$(BUILD_DIR)/sim_3_1 SIM_EXTRA_PLUSARGS="$(RELEASE_3_1_PLUSARGS)"
	$(MAKE) sim SIM_LEVEL=ostia_ddp_3_1 TEST=both_resets SIM_DIR=$(BUILD_DIR)/sim_3_1 SIM_EXTRA_PLUSARGS="$(RELEASE_3_1_PLUSARGS)"
	$(MAKE) sim-netlist TEST=core_reset SIM_NETLIST_LEVEL=ostia_ddp_3_1 SIM_NETLIST_DIR=$(BUILD_DIR)/sim_netlist_3_1 \
		SIM_NETLISTS="$(TAP31_FINAL)/ddp_tap.v $(TOP31_FINAL)/ostia_ddp.v" SIM_EXTRA_PLUSARGS="$(RELEASE_3_1_PLUSARGS)"
	$(MAKE) sim-netlist TEST=both_resets SIM_NETLIST_LEVEL=ostia_ddp_3_1 SIM_NETLIST_DIR=$(BUILD_DIR)/sim_netlist_3_1 \
		SIM_NETLISTS="$(TAP31_FINAL)/ddp_tap.v $(TOP31_FINAL)/ostia_ddp.v" SIM_EXTRA_PLUSARGS="$(RELEASE_3_1_PLUSARGS)"

# TopMetal2 spacing on the 3.1 top's final GDS
.PHONY: check-tm2-ostia_ddp_3_1
check-tm2-ostia_ddp_3_1:
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP31_FINAL)/ostia_ddp.gds

# Sign-off of both 3.1 levels
.PHONY: signoff-ddp_tap_3_1 signoff-ostia_ddp_3_1 signoff-3.1
signoff-ddp_tap_3_1:
	$(SIGNOFF) run signoff/ddp_tap_3_1.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ddp_tap_3_1

signoff-ostia_ddp_3_1:
	$(SIGNOFF) run signoff/ostia_ddp_3_1.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ostia_ddp_3_1

signoff-3.1:
	$(MAKE) signoff-ddp_tap_3_1
	$(MAKE) signoff-ostia_ddp_3_1
	$(MAKE) flat-timing-3.1 four-state-3.1 check-tm2-ostia_ddp_3_1

# The suppressed-write assertion of rtl/release_3.1/tap_hist.sv seen failing: a copy whose first line no longer
# writes every macro runs the held malformed case, where a two-word sampled line is followed two cycles later by a
# first line. The run must stop on the assertion in tap_hist, in the four-state simulator and in the two-state one
# that sign-off's bench check uses.
SUPPRESS_FAULT_DIR := $(BUILD_DIR)/suppress_fault
.PHONY: suppress-assert-fault
suppress-assert-fault:
	rm -rf $(SUPPRESS_FAULT_DIR)
	mkdir -p $(SUPPRESS_FAULT_DIR)
	sed 's/= update_first || /= /' rtl/release_3.1/tap_hist.sv > $(SUPPRESS_FAULT_DIR)/tap_hist.sv
	test $$(grep -c 'update_first ||' $(SUPPRESS_FAULT_DIR)/tap_hist.sv) -eq 0
	printf '%s\n' +define+FUNCTIONAL $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),"-v $(model)") \
		$(patsubst rtl/release_3.1/tap_hist.sv,$(SUPPRESS_FAULT_DIR)/tap_hist.sv,$(call RTL_FILES,ostia_ddp_3_1)) \
		$(call design_field,ostia_ddp_3_1,bench files) > $(SUPPRESS_FAULT_DIR)/ostia_ddp_3_1.f
	if $(MAKE) sim SIM_LEVEL=ostia_ddp_3_1 SIM_DIR=$(SUPPRESS_FAULT_DIR) TEST=malformed \
		SIM_EXTRA_PLUSARGS="$(RELEASE_3_1_PLUSARGS)" > $(SUPPRESS_FAULT_DIR)/run.log 2>&1; then \
		echo "suppress-assert-fault: the planted fault passed the bench"; exit 1; fi
	grep -m 3 -i 'assert' $(SUPPRESS_FAULT_DIR)/malformed/*.log || \
		{ echo "suppress-assert-fault: the run failed without the assertion"; tail -n 5 $(SUPPRESS_FAULT_DIR)/run.log; exit 1; }
	if $(MAKE) sim-verilator SIM_LEVEL=ostia_ddp_3_1 SIM_DIR=$(SUPPRESS_FAULT_DIR) TEST=malformed \
		SIM_EXTRA_PLUSARGS="$(RELEASE_3_1_PLUSARGS)" > $(SUPPRESS_FAULT_DIR)/run_two_state.log 2>&1; then \
		echo "suppress-assert-fault: the planted fault passed the bench in the two-state simulator"; exit 1; fi
	grep -m 1 'Assertion failed in .*u_hist' $(SUPPRESS_FAULT_DIR)/malformed/verilator.log || \
		{ echo "suppress-assert-fault: the two-state run failed without the assertion"; \
		tail -n 30 $(SUPPRESS_FAULT_DIR)/run_two_state.log; exit 1; }
	echo "suppress-assert-fault: the planted fault stopped on the assertion in both simulators"

# Every run of the held bench on the 3.1 RTL in the four-state simulator, which stops on a failed assertion: the
# suppressed-write assertion of tap_hist is checked in each
.PHONY: sim-runs-3.1
sim-runs-3.1:
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/ostia_ddp_3_1.json"))["bench"]["plusargs"]))' | \
		while read -r test_args; do \
			test_name=$$(echo "$$test_args" | sed 's/^+test=\([^ ]*\).*/\1/; s/,.*//'); \
			$(MAKE) sim SIM_LEVEL=ostia_ddp_3_1 SIM_DIR=$(BUILD_DIR)/sim_runs_3_1 TEST=$$test_name \
				SIM_EXTRA_PLUSARGS="$$(echo "$$test_args" | sed 's/^+test=[^ ]* //')" SIM_PLUSARGS="$$test_args" \
				> $(BUILD_DIR)/sim_runs_3_1.$$test_name.log 2>&1 || { echo "sim-runs-3.1: $$test_args failed"; exit 1; }; \
			echo "sim-runs-3.1: $$test_args passed"; \
		done

# Power of both 3.1 sign-off runs by class, unit and macro, with each macro's accesses (scripts/power_table.py)
POWER_TABLE_DIR := $(BUILD_DIR)/power_tables
POWER_RUN_ddp_tap_3_1 ?= ddp_tap_3_1
POWER_RUN_ostia_ddp_3_1 ?= ostia_ddp_3_1
.PHONY: power-tables-3.1
power-tables-3.1:
	mkdir -p $(POWER_TABLE_DIR)
	$(PYTHON) scripts/power_table.py --signoff $(BUILD_DIR)/signoff/full/ddp_tap_3_1 --run $(POWER_RUN_ddp_tap_3_1) \
		> $(POWER_TABLE_DIR)/ddp_tap_3_1.rst
	$(PYTHON) scripts/power_table.py --signoff $(BUILD_DIR)/signoff/full/ostia_ddp_3_1 --run $(POWER_RUN_ostia_ddp_3_1) \
		--partition $(BUILD_DIR)/signoff/full/ddp_tap_3_1 --partition-run $(POWER_RUN_ddp_tap_3_1) \
		> $(POWER_TABLE_DIR)/ostia_ddp_3_1.rst
	grep -h -A40 'by class' $(POWER_TABLE_DIR)/*.rst | grep -A6 -- '- total$$' | head -n 14
