# Release 3.0 of both levels at 6.667 ns: layouts with their checks, path tables, flat timing, four-state runs and
# sign-off. Included by the Makefile after the 3.0 flows and flow/flat_timing.mk.

CLK_PERIOD_3_0 := $(CLK_PERIOD_ostia_ddp_3_0)
RELEASE_3_0_PLUSARGS := +cases=$(CASES_3_0) +period_ns=$(CLK_PERIOD_3_0)

# Worst setup paths of a level's placed or routed database, sorted by cause
PATHS_COUNT ?= 60
PATHS_LIBS_ddp_tap_3_0 = $(TAP_VIEW_LIBS_slow)
PATHS_LIBS_ostia_ddp_3_0 = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP30_TAP_VIEWS)/ddp_tap_slow.lib
PATHS_SDC_ddp_tap_3_0 := constraints/ddp_tap.sdc
PATHS_SDC_ostia_ddp_3_0 := constraints/ostia_ddp.sdc
PATHS_RESULTS_ddp_tap_3_0 = $(TAP30_RESULTS)
PATHS_RESULTS_ostia_ddp_3_0 = $(TOP30_RESULTS)

define paths_rules
.PHONY: paths-$(1)
paths-$(1):
	mkdir -p $(BUILD_DIR)/$(1)/paths
	for stage in place route; do \
		odb=$$(PATHS_RESULTS_$(1))/$$$$( [ $$$$stage = place ] && echo 3_place || echo 6_final ).odb; \
		test -f $$$$odb || { echo "paths: no $$$$odb"; exit 1; }; \
		CLK_PERIOD_NS=$(CLK_PERIOD_3_0) PLATFORM_DIR=$(PLATFORM_DIR) PATHS_ODB=$$$$odb PATHS_LIBS="$$(PATHS_LIBS_$(1))" \
			PATHS_SDC=$$(PATHS_SDC_$(1)) PATHS_COUNT=$(PATHS_COUNT) PATHS_OUT=$(BUILD_DIR)/$(1)/paths/$$$$stage.rpt \
			PATHS_PROPAGATED=$$$$( [ $$$$stage = place ] && echo 0 || echo 1 ) \
			$(PNR_RUN) -threads $(TOOL_THREADS) scripts/path_table.tcl > $(BUILD_DIR)/$(1)/paths/$$$$stage.log 2>&1 || \
			{ tail -n 5 $(BUILD_DIR)/$(1)/paths/$$$$stage.log; exit 1; }; \
		$(PYTHON) scripts/path_table.py $(BUILD_DIR)/$(1)/paths/$$$$stage.rpt --count 20 \
			--title "$(1), $$$$stage ($$$$odb, slow corner, flow's estimate)" | tee $(BUILD_DIR)/$(1)/paths/$$$$stage.txt; \
	done
endef
$(foreach build,ddp_tap_3_0 ostia_ddp_3_0,$(eval $(call paths_rules,$(build))))

# Both levels from synthesis: the partition through its spares and views, then the top on them, each with the
# proofs of its synthesis and final netlist, the scan-enable-free proofs and the shift through every chain
.PHONY: layout-test-3.0
layout-test-3.0:
	$(MAKE) synth-ddp_tap_3_0
	$(MAKE) equiv-ddp_tap_3_0
	$(MAKE) layout-ddp_tap_3_0 TAP30_STAGE=finish
	$(MAKE) def-ddp_tap_3_0
	$(MAKE) gate-ddp_tap_3_0
	$(MAKE) check-floorplan-ddp_tap_3_0
	$(MAKE) paths-ddp_tap_3_0
	$(MAKE) spares-ddp_tap_3_0
	$(MAKE) views-ddp_tap_3_0
	$(MAKE) equiv-ddp_tap_3_0 EQUIV_NETLIST_ddp_tap_3_0=$(TAP30_FINAL)/ddp_tap.v EQUIV_SCAN_ddp_tap_3_0=1
	$(MAKE) equiv-scan-ddp_tap_3_0
	$(MAKE) scan-shift-ddp_tap_3_0
	$(MAKE) synth-ostia_ddp_3_0
	$(MAKE) equiv-ostia_ddp_3_0 EQUIV_SCAN_ostia_ddp_3_0=1
	$(MAKE) layout-ostia_ddp_3_0 TOP30_STAGE=finish
	$(MAKE) def-ostia_ddp_3_0
	$(MAKE) gate-ostia_ddp_3_0
	$(MAKE) check-floorplan-ostia_ddp_3_0
	$(MAKE) paths-ostia_ddp_3_0
	$(MAKE) spares-ostia_ddp_3_0
	$(MAKE) slew-eco-ostia_ddp_3_0
	$(MAKE) equiv-ostia_ddp_3_0 EQUIV_NETLIST_ostia_ddp_3_0=$(TOP30_FINAL)/ostia_ddp.v EQUIV_SCAN_ostia_ddp_3_0=1
	$(MAKE) equiv-scan-ostia_ddp_3_0
	$(MAKE) scan-shift-ostia_ddp_3_0

# Flat timing across both 3.0 levels, by the 2.0 rules with the 3.0 files and period
.PHONY: flat-timing-3.0
flat-timing-3.0:
	CLK_PERIOD_NS=$(CLK_PERIOD_3_0) $(MAKE) flat-timing FLAT_DIR=$(BUILD_DIR)/flat_3_0 \
		TAP_SIGNOFF_OUT=$(BUILD_DIR)/signoff/full/ddp_tap_3_0 TOP_SIGNOFF_OUT=$(BUILD_DIR)/signoff/full/ostia_ddp_3_0 \
		FLAT_TOP_RESULTS=$(TOP30_SLEW_RESULTS) TAP_ECO_RESULTS=$(TAP30_SPARE_RESULTS)

# Four-state runs of the 3.0 RTL and final netlists at 6.667 ns
.PHONY: four-state-3.0
four-state-3.0:
	$(MAKE) sim SIM_LEVEL=ostia_ddp_3_0 TEST=core_reset SIM_DIR=$(BUILD_DIR)/sim_3_0 SIM_EXTRA_PLUSARGS="$(RELEASE_3_0_PLUSARGS)"
	$(MAKE) sim SIM_LEVEL=ostia_ddp_3_0 TEST=both_resets SIM_DIR=$(BUILD_DIR)/sim_3_0 SIM_EXTRA_PLUSARGS="$(RELEASE_3_0_PLUSARGS)"
	$(MAKE) sim-netlist TEST=core_reset SIM_NETLIST_LEVEL=ostia_ddp_3_0 SIM_NETLIST_DIR=$(BUILD_DIR)/sim_netlist_3_0 \
		SIM_NETLISTS="$(TAP30_FINAL)/ddp_tap.v $(TOP30_FINAL)/ostia_ddp.v" SIM_EXTRA_PLUSARGS="$(RELEASE_3_0_PLUSARGS)"
	$(MAKE) sim-netlist TEST=both_resets SIM_NETLIST_LEVEL=ostia_ddp_3_0 SIM_NETLIST_DIR=$(BUILD_DIR)/sim_netlist_3_0 \
		SIM_NETLISTS="$(TAP30_FINAL)/ddp_tap.v $(TOP30_FINAL)/ostia_ddp.v" SIM_EXTRA_PLUSARGS="$(RELEASE_3_0_PLUSARGS)"

# TopMetal2 spacing on the 3.0 top's final GDS
.PHONY: check-tm2-ostia_ddp_3_0
check-tm2-ostia_ddp_3_0:
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP30_FINAL)/ostia_ddp.gds

# Sign-off of both 3.0 levels
.PHONY: signoff-ddp_tap_3_0 signoff-ostia_ddp_3_0 signoff-3.0
signoff-ddp_tap_3_0:
	$(SIGNOFF) run signoff/ddp_tap_3_0.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ddp_tap_3_0

signoff-ostia_ddp_3_0:
	$(SIGNOFF) run signoff/ostia_ddp_3_0.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ostia_ddp_3_0

signoff-3.0:
	$(MAKE) signoff-ddp_tap_3_0
	$(MAKE) signoff-ostia_ddp_3_0
	$(MAKE) flat-timing-3.0 four-state-3.0 check-tm2-ostia_ddp_3_0
