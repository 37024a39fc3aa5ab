# Functional ECO of the top: the 1.1 RTL taken into the routed 1.0 database
# The start is the released 6_final.odb, the database that sign-off judged and that [frozen] compares
# with; the flow's 5_route.odb already holds the fillers, and its fill step only copies it.
ECO_DIR := $(BUILD_DIR)/ostia_ddp_eco
ECO_NETLIST ?= $(call synth_netlist,ostia_ddp_eco)
ECO_BASE_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
ECO_START_ODB ?= $(TOP_RESULTS)/6_final.odb
ECO_START_SDC ?= $(TOP_RESULTS)/6_final.sdc
# The partition's 1.1 views (with its spares), as sign-off reads them; its GDS goes into the top's GDS.
ECO_TAP_VIEWS ?= $(BUILD_DIR)/ddp_tap_eco/views
ECO_VARIANT := eco
ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ostia_ddp/$(ECO_VARIANT)
ECO_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/ostia_ddp/$(ECO_VARIANT)
ECO_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/ostia_ddp/$(ECO_VARIANT)
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_FINAL = $(ECO_DIR)/final
ECO_SCAN_REPORT = $(ECO_REPORTS)/scan_chains.rpt
ECO_SPARE_SCRIPT ?= flow/common/spare_cells.tcl

# Libraries of the two corners, as the flow reads them
ECO_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(ECO_TAP_VIEWS)/ddp_tap_slow.lib
ECO_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(ECO_TAP_VIEWS)/ddp_tap_fast.lib
ECO_LEFS = $(PLATFORM_CELL_LEF) $(ROW_MACRO_LEF) $(ECO_TAP_VIEWS)/ddp_tap.lef

# The flow's fill step and hold margin
ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8
ECO_HOLD_MARGIN := 0.1

ECO_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
	TAP_VIEWS=$(abspath $(ECO_TAP_VIEWS)) $(FLOW_TOOL_VARS) FLOW_VARIANT=$(ECO_VARIANT) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST))

.PHONY: eco-ostia_ddp eco-patch-ostia_ddp scan-shift-ostia_ddp_eco
eco-patch-ostia_ddp: $(ECO_NETLIST)
	@test -f $(ECO_START_ODB) || { echo "eco: no routed 1.0 database $(ECO_START_ODB)"; exit 1; }
	@for view in ddp_tap.lef ddp_tap.gds ddp_tap_slow.lib ddp_tap_fast.lib; do test -f $(ECO_TAP_VIEWS)/$$view || \
		{ echo "eco: no partition view $(ECO_TAP_VIEWS)/$$view (make views-ddp_tap_eco)"; exit 1; }; done
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	NETLIST_ODB=$(ECO_START_ODB) NETLIST_OUT=$(ECO_PATCH_DIR)/layout.v $(PNR_RUN) flow/common/write_netlist.tcl \
		> $(ECO_PATCH_DIR)/layout.log 2>&1
	$(PYTHON) scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_NETLIST) \
		--layout $(ECO_PATCH_DIR)/layout.v --lef $(ECO_LEFS) --liberty $(word 1,$(ECO_LIBS_SLOW)) \
		--solver $(SMT_SOLVER) --tcl $(ECO_PATCH_DIR)/patch.tcl --report $(ECO_PATCH_DIR)/patch.json | tee $(ECO_PATCH_DIR)/patch.log

eco-ostia_ddp: eco-patch-ostia_ddp
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(TOP_WORK)/objects/ihp-sg13g2/ostia_ddp/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_FINAL)
	ECO_SCRIPTS=flow/ostia_ddp ECO_ODB=$(ECO_START_ODB) ECO_SDC=$(ECO_START_SDC) ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl \
		ECO_LIBS_SLOW="$(ECO_LIBS_SLOW)" ECO_LIBS_FAST="$(ECO_LIBS_FAST)" PLATFORM_DIR=$(PLATFORM_DIR) \
		ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
		ECO_CHAINS_IN=$(TOP_SCAN_REPORT) ECO_CHAINS_OUT=$(ECO_SCAN_REPORT) ECO_SPARE_SCRIPT=$(ECO_SPARE_SCRIPT) \
		ECO_RESULTS=$(ECO_RESULTS) ECO_DRC_REPORT=$(abspath $(ECO_REPORTS))/eco_route_drc.rpt \
		ECO_LOG=$(ECO_LOGS)/eco_summary.log ECO_FIGURES=$(ECO_DIR)/figures.txt \
		FILL_CELLS="$(ECO_FILL_CELLS)" HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
		$(PNR_RUN) -threads $(TOOL_THREADS) flow/ostia_ddp/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 || \
		{ tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/ostia_ddp.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/ostia_ddp.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/ostia_ddp.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/ostia_ddp.v
	$(PYTHON) scripts/spare_list.py --def $(ECO_FINAL)/ostia_ddp.def --out $(ECO_FINAL)/ostia_ddp_spares.tsv
	cat $(ECO_DIR)/figures.txt

# Shift simulation through the chains with the ECO's flops
scan-shift-ostia_ddp_eco: $(SCAN_DIR)/ddp_tap_eco.v
	mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$(ECO_FINAL)/ostia_ddp.odb NETLIST_OUT=$(SCAN_DIR)/ostia_ddp_eco.v $(PNR_RUN) flow/common/write_netlist.tcl
	$(SCAN_SHIFT) --level ostia_ddp --netlist $(SCAN_DIR)/ostia_ddp_eco.v --chains $(ECO_SCAN_REPORT) \
		--tap-netlist $(SCAN_DIR)/ddp_tap_eco.v --tap-chains $(TAP_SCAN_REPORT) --out $(SCAN_DIR)/ostia_ddp_eco

# The top's [frozen] exceptions follow the ECO's added flip-flops and removed cells
FROZEN_LIST := signoff/ostia_ddp.frozen.toml
FROZEN_ARGS = --start $(TOP_RESULTS)/6_final.def --added $(ECO_DIR)/cells_added.txt \
	--removed $(ECO_DIR)/cells_removed.txt --out $(FROZEN_LIST)

.PHONY: eco-frozen-list eco-frozen-check
eco-frozen-list:
	$(PYTHON) scripts/frozen_except.py $(FROZEN_ARGS)

eco-frozen-check:
	$(PYTHON) scripts/frozen_except.py $(FROZEN_ARGS) --check
