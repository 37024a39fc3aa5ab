# Release 3.1 of the partition: synthesis, layout and spare cells at the 6.667 ns speed grade
# Included by the Makefile after flow/ddp_tap/eco.mk. The layout runs the partition's own flow scripts with the
# configuration of flow/ddp_tap_3_1; the spare cells are placed by the release 1.1 stage on the routed layout.

TAP31 := ddp_tap_3_1
TAP31_FLOW_CONFIG := flow/ddp_tap_3_1/config.mk
TAP31_WORK := $(BUILD_DIR)/ddp_tap_3_1/flow
TAP31_RESULTS := $(TAP31_WORK)/results/ihp-sg13g2/ddp_tap/base
TAP31_REPORTS := $(TAP31_WORK)/reports/ihp-sg13g2/ddp_tap/base
TAP31_LOGS := $(TAP31_WORK)/logs/ihp-sg13g2/ddp_tap/base
TAP31_LAYOUT := $(BUILD_DIR)/ddp_tap_3_1/layout
TAP31_FINAL := $(BUILD_DIR)/ddp_tap_3_1/final
TAP31_STAGE ?= route
TAP31_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TAP31_FLOW_CONFIG)) WORK_HOME=$(abspath $(TAP31_WORK)) \
	$(FLOW_TOOL_VARS) $(call flow_synth_vars,ddp_tap_3_1)
TAP31_FLOW = $(TAP31_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TAP31_RESULTS)))
TAP31_FLOW_FILES = $(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ddp_tap/* flow/ddp_tap_3_0/* flow/ddp_tap_3_1/* flow/common/*))

.PHONY: layout-ddp_tap_3_1 def-ddp_tap_3_1 check-floorplan-ddp_tap_3_1 spares-ddp_tap_3_1 gate-ddp_tap_3_1 \
	early-ddp_tap_3_1 scan-shift-ddp_tap_3_1

# A new netlist or SDC restarts the flow from its copy, any other change of the inputs from the floorplan.
$(BUILD_DIR)/ddp_tap_3_1/flow_inputs.sha: $(call synth_netlist,ddp_tap_3_1) constraints/ddp_tap.sdc $(TAP31_FLOW_FILES)
	mkdir -p $(@D)
	cat $^ | sha256sum > $@.new
	if ! cmp -s $< $(TAP31_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ddp_tap.sdc $(TAP31_RESULTS)/1_2_yosys.sdc; then \
		$(TAP31_FLOW_COPY) clean_all; $(TAP31_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TAP31_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	mv $@.new $@

layout-ddp_tap_3_1: $(BUILD_DIR)/ddp_tap_3_1/flow_inputs.sha
	$(TAP31_FLOW) $(TAP31_STAGE)

def-ddp_tap_3_1:
	mkdir -p $(TAP31_LAYOUT)
	ODB_FILE=$(TAP31_RESULTS)/3_place.odb DEF_FILE=$(TAP31_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TAP31_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TAP31_RESULTS)/5_route.odb DEF_FILE=$(TAP31_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

check-floorplan-ddp_tap_3_1:
	$(PYTHON) scripts/check_floorplan.py --def $(TAP31_LAYOUT)/3_place.def --lef $(TAP_LEFS) --config $(TAP_FLOW_CONFIG)

# Spare cells on the routed layout, by the stage that release 1.1 ran on the 1.0 layout, as a flow variant of its own
TAP31_SPARE_VARIANT := spares
TAP31_SPARE_RESULTS := $(TAP31_WORK)/results/ihp-sg13g2/ddp_tap/$(TAP31_SPARE_VARIANT)
TAP31_SPARE_DIRS := $(foreach kind,logs objects reports results,$(TAP31_WORK)/$(kind)/ihp-sg13g2/ddp_tap/$(TAP31_SPARE_VARIANT))
TAP31_SPARE_FLOW = $(TAP31_FLOW) FLOW_VARIANT=$(TAP31_SPARE_VARIANT)

spares-ddp_tap_3_1:
	@test -f $(TAP31_RESULTS)/6_final.odb || { echo "3.1: no routed partition (make layout-ddp_tap_3_1 TAP31_STAGE=finish)"; exit 1; }
	rm -rf $(TAP31_SPARE_DIRS) $(TAP31_FINAL)
	ECO_START_ODB=$(abspath $(TAP31_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TAP31_RESULTS)/6_final.sdc) \
		$(TAP31_SPARE_FLOW) RUN_SCRIPT=$(abspath flow/ddp_tap/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(TAP31_SPARE_FLOW) do-6_report do-gds
	mkdir -p $(TAP31_FINAL)
	for view in odb def v; do cp $(TAP31_SPARE_RESULTS)/6_final.$$view $(TAP31_FINAL)/ddp_tap.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TAP31_FINAL)/ddp_tap.def --out $(TAP31_FINAL)/ddp_tap_spares.tsv
	$(PYTHON) scripts/eco_compare.py --before $(TAP31_RESULTS)/6_final.def --after $(TAP31_FINAL)/ddp_tap.def \
		--rerouted $(BUILD_DIR)/ddp_tap_3_1/spares_rerouted_nets.txt | tee $(BUILD_DIR)/ddp_tap_3_1/spares_changes.txt
	cp $(TAP31_SPARE_RESULTS)/6_final.gds $(TAP31_FINAL)/ddp_tap.gds

gate-ddp_tap_3_1:
	$(PYTHON) scripts/flow_gate.py --level ddp_tap --logs $(TAP31_LOGS) --def $(TAP31_RESULTS)/6_final.def

early-ddp_tap_3_1:
	$(SIGNOFF) run signoff/ddp_tap_3_1.toml --early $(TAP31_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ddp_tap_3_1

$(BUILD_DIR)/scan/ddp_tap_3_1.v: $(TAP31_FINAL)/ddp_tap.odb
	mkdir -p $(BUILD_DIR)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

scan-shift-ddp_tap_3_1: $(BUILD_DIR)/scan/ddp_tap_3_1.v
	$(SCAN_SHIFT) --level ddp_tap --netlist $< --chains $(TAP31_REPORTS)/scan_chains.rpt --out $(BUILD_DIR)/scan/ddp_tap_3_1

# Views of the 3.1 partition, by the rules of the released ones, with the constraints at 6.667 ns
TAP_VIEW_ODB_ddp_tap_3_1 = $(TAP31_FINAL)/ddp_tap.odb
TAP_VIEW_FINAL_ddp_tap_3_1 = $(TAP31_FINAL)
$(eval $(call tap_view_rules,ddp_tap_3_1))
extract-ddp_tap_3_1 views-ddp_tap_3_1: export CLK_PERIOD_NS := $(CLK_PERIOD_ddp_tap_3_1)
