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
		{ echo "single-port-assert-fault: the two-state run failed without the wrapper's assertion"; exit 1; }
	echo "single-port-assert-fault: the planted fault stopped on the wrapper's assertion in both simulators"
