# Partition power and count-memory writes on the held cases at 6.667 ns

CASE_POWER_BUILD ?= ddp_tap_3_0
CASE ?= workload
CASE_POWER_INPUTS ?= $(BUILD_DIR)
CASE_POWER_DIR ?= $(BUILD_DIR)/case_power
CASE_POWER_OUT = $(CASE_POWER_DIR)/$(CASE_POWER_BUILD)/$(CASE)
CASE_POWER_PLUSARGS = +cases=$(CASES_3_0) +period_ns=$(CLK_PERIOD_$(CASE_POWER_BUILD))
CASE_POWER_ALL = $(sort $(notdir $(wildcard $(CASES_3_0)/*)))

include tools/case_sim.mk

# Final netlist, and the extracted database and typical parasitics that the views are written from
CASE_POWER_NETLIST ?= $(CASE_POWER_INPUTS)/$(CASE_POWER_BUILD)/final/ddp_tap.v
CASE_POWER_ODB ?= $(CASE_POWER_INPUTS)/$(CASE_POWER_BUILD)/extract/layout/final.odb
CASE_POWER_SPEF ?= $(CASE_POWER_INPUTS)/$(CASE_POWER_BUILD)/extract/parasitics/typ_1p20V_25C.spef
CASE_POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
CASE_POWER_STA ?= openroad
# The instance that scripts/case_monitor.sv dumps
CASE_POWER_SCOPE := ostia_ddp_tb/dut/u_tap0

# One case: counts on the RTL, then the netlist's activity and its power
.PHONY: case-power
case-power:
	@for file in $(CASE_POWER_ODB) $(CASE_POWER_SPEF); do test -f $$file || { echo "case-power: no $$file"; exit 1; }; done
	$(MAKE) case-sim-rtl
	$(MAKE) case-sim-gate
	$(PYTHON) scripts/vcd_widen.py $(CASE_POWER_OUT)/dump.vcd $(CASE_POWER_OUT)/tap.vcd
	rm $(CASE_POWER_OUT)/dump.vcd
	CLK_PERIOD_NS=$(CLK_PERIOD_$(CASE_POWER_BUILD)) CASE_POWER_LIBS="$(CASE_POWER_LIBS)" \
		CASE_POWER_ODB=$(CASE_POWER_ODB) CASE_POWER_SPEF=$(CASE_POWER_SPEF) CASE_POWER_SDC=constraints/ddp_tap.sdc \
		CASE_POWER_VCD=$(CASE_POWER_OUT)/tap.vcd CASE_POWER_SCOPE=$(CASE_POWER_SCOPE) \
		$(CASE_POWER_STA) -no_splash -no_init -threads $(CASE_SIM_THREADS) -exit scripts/case_power.tcl \
		> $(CASE_POWER_OUT)/power.log 2>&1 || { tail -n 5 $(CASE_POWER_OUT)/power.log; exit 1; }
	$(PYTHON) scripts/case_power.py case $(CASE_POWER_OUT) | tee $(CASE_POWER_OUT)/summary.txt

# Every held case on the RTL: write-back slots, bin changes and count writes. A failing case is listed and fails
# the target after the others have run.
.PHONY: case-counts
case-counts:
	failed=""; \
	for name in $(CASE_POWER_ALL); do \
		$(MAKE) --no-print-directory case-sim-rtl CASE=$$name > /dev/null 2>&1 || failed="$$failed,$$name"; \
	done; \
	$(PYTHON) scripts/case_power.py table --title "Count writes of $(CASE_POWER_BUILD) on the held cases" \
		--failed "$$failed" $(addprefix $(CASE_POWER_DIR)/$(CASE_POWER_BUILD)/,$(CASE_POWER_ALL)) \
		| tee $(CASE_POWER_DIR)/$(CASE_POWER_BUILD)/counts.rst || exit 1; \
	test -z "$$failed" || { echo "case-counts: failed: $${failed#,}"; exit 1; }
