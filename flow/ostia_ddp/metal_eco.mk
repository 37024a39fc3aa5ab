# Release 1.2: metal-only ECO of the top on the routed 1.1 database, with the spare cells of 1.1
METAL_DIR := $(BUILD_DIR)/ostia_ddp_1_2
METAL_NETLIST ?= $(call synth_netlist,ostia_ddp_1_2)
METAL_START := $(ECO_FINAL)
METAL_START_ODB = $(METAL_START)/ostia_ddp.odb
METAL_START_DEF = $(METAL_START)/ostia_ddp.def
METAL_START_SDC = $(ECO_RESULTS)/6_final.sdc
METAL_PATCH := flow/ostia_ddp/metal_eco_1_2.json
METAL_VARIANT := eco12
METAL_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ostia_ddp/$(METAL_VARIANT)
METAL_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/ostia_ddp/$(METAL_VARIANT)
METAL_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/ostia_ddp/$(METAL_VARIANT)
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_FINAL = $(METAL_DIR)/final
# Touched nets keep to Metal2 and Metal3, with pin access on Metal1: Metal4 and above, with their vias, are held.
METAL_BOTTOM_LAYER := Metal2
METAL_TOP_LAYER := Metal3

METAL_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
	TAP_VIEWS=$(abspath $(ECO_TAP_VIEWS)) $(FLOW_TOOL_VARS) FLOW_VARIANT=$(METAL_VARIANT) \
	SYNTH_NETLIST_FILES=$(abspath $(METAL_NETLIST))

.PHONY: metal-eco-patch-ostia_ddp metal-eco-ostia_ddp scan-shift-ostia_ddp_1_2
metal-eco-patch-ostia_ddp: $(METAL_NETLIST)
	@for file in $(METAL_START_ODB) $(METAL_START_DEF) $(METAL_START_SDC); do test -f $$file || \
		{ echo "metal eco: no routed 1.1 top $$file (make eco-ostia_ddp)"; exit 1; }; done
	rm -rf $(METAL_PATCH_DIR)
	mkdir -p $(METAL_PATCH_DIR)
	NETLIST_ODB=$(METAL_START_ODB) NETLIST_OUT=$(METAL_PATCH_DIR)/layout.v $(PNR_RUN) flow/common/write_netlist.tcl \
		> $(METAL_PATCH_DIR)/layout.log 2>&1
	$(PYTHON) scripts/metal_eco.py --patch $(METAL_PATCH) --layout $(METAL_PATCH_DIR)/layout.v \
		--def $(METAL_START_DEF) --new $(METAL_NETLIST) --lef $(ECO_LEFS) --liberty $(word 1,$(ECO_LIBS_SLOW)) \
		--solver $(SMT_SOLVER) --tcl $(METAL_PATCH_DIR)/patch.tcl --report $(METAL_PATCH_DIR)/patch.json \
		| tee $(METAL_PATCH_DIR)/patch.log

metal-eco-ostia_ddp: metal-eco-patch-ostia_ddp
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) $(TOP_WORK)/objects/ihp-sg13g2/ostia_ddp/$(METAL_VARIANT)
	mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) $(METAL_FINAL)
	ECO_SCRIPTS=flow/ostia_ddp ECO_ODB=$(METAL_START_ODB) ECO_SDC=$(METAL_START_SDC) ECO_PATCH=$(METAL_PATCH_DIR)/patch.tcl \
		ECO_LIBS_SLOW="$(ECO_LIBS_SLOW)" ECO_LIBS_FAST="$(ECO_LIBS_FAST)" PLATFORM_DIR=$(PLATFORM_DIR) \
		ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
		ECO_RESULTS=$(METAL_RESULTS) ECO_DRC_REPORT=$(abspath $(METAL_REPORTS))/eco_route_drc.rpt \
		ECO_LOG=$(METAL_LOGS)/eco_summary.log ECO_FIGURES=$(METAL_DIR)/figures.txt \
		METAL_ECO_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_ECO_TOP_LAYER=$(METAL_TOP_LAYER) \
		$(PNR_RUN) -threads $(TOOL_THREADS) flow/ostia_ddp/metal_eco.tcl > $(METAL_LOGS)/6_0_eco.log 2>&1 || \
		{ tail -n 20 $(METAL_LOGS)/6_0_eco.log; exit 1; }
	cp $(METAL_START_SDC) $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_START_SDC) $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report do-gds
	cp $(METAL_RESULTS)/6_final.odb $(METAL_FINAL)/ostia_ddp.odb
	cp $(METAL_RESULTS)/6_final.def $(METAL_FINAL)/ostia_ddp.def
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FINAL)/ostia_ddp.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_FINAL)/ostia_ddp.v
	$(PYTHON) scripts/spare_list.py --def $(METAL_FINAL)/ostia_ddp.def --used $(METAL_PATCH_DIR)/patch.json \
		--out $(METAL_FINAL)/ostia_ddp_spares.tsv
	cat $(METAL_DIR)/figures.txt

# Shift simulation through the unchanged chains of the 1.2 netlist
scan-shift-ostia_ddp_1_2: $(SCAN_DIR)/ddp_tap_eco.v
	mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$(METAL_FINAL)/ostia_ddp.odb NETLIST_OUT=$(SCAN_DIR)/ostia_ddp_1_2.v $(PNR_RUN) flow/common/write_netlist.tcl
	$(SCAN_SHIFT) --level ostia_ddp --netlist $(SCAN_DIR)/ostia_ddp_1_2.v --chains $(ECO_SCAN_REPORT) \
		--tap-netlist $(SCAN_DIR)/ddp_tap_eco.v --tap-chains $(TAP_SCAN_REPORT) --out $(SCAN_DIR)/ostia_ddp_1_2
