# Release 3.0 of the partition: synthesis, layout and spare cells at the 6.667 ns speed grade
# Included by the Makefile after flow/ddp_tap/eco.mk. The layout runs the partition's own flow scripts with the
# configuration of flow/ddp_tap_3_0; the spare cells are placed by the release 1.1 stage on the routed layout.

TAP30 := ddp_tap_3_0
TAP30_FLOW_CONFIG := flow/ddp_tap_3_0/config.mk
TAP30_WORK := $(BUILD_DIR)/ddp_tap_3_0/flow
TAP30_RESULTS := $(TAP30_WORK)/results/ihp-sg13g2/ddp_tap/base
TAP30_REPORTS := $(TAP30_WORK)/reports/ihp-sg13g2/ddp_tap/base
TAP30_LOGS := $(TAP30_WORK)/logs/ihp-sg13g2/ddp_tap/base
TAP30_LAYOUT := $(BUILD_DIR)/ddp_tap_3_0/layout
TAP30_FINAL := $(BUILD_DIR)/ddp_tap_3_0/final
TAP30_STAGE ?= route
TAP30_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TAP30_FLOW_CONFIG)) WORK_HOME=$(abspath $(TAP30_WORK)) \
	$(FLOW_TOOL_VARS) $(call flow_synth_vars,ddp_tap_3_0)
TAP30_FLOW = $(TAP30_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TAP30_RESULTS)))
TAP30_FLOW_FILES = $(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ddp_tap/* flow/ddp_tap_3_0/* flow/common/*))

.PHONY: layout-ddp_tap_3_0 def-ddp_tap_3_0 check-floorplan-ddp_tap_3_0 spares-ddp_tap_3_0 gate-ddp_tap_3_0 \
	early-ddp_tap_3_0 scan-shift-ddp_tap_3_0

# A new netlist or SDC restarts the flow from its copy, any other change of the inputs from the floorplan.
$(BUILD_DIR)/ddp_tap_3_0/flow_inputs.sha: $(call synth_netlist,ddp_tap_3_0) constraints/ddp_tap.sdc $(TAP30_FLOW_FILES)
	mkdir -p $(@D)
	cat $^ | sha256sum > $@.new
	if ! cmp -s $< $(TAP30_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ddp_tap.sdc $(TAP30_RESULTS)/1_2_yosys.sdc; then \
		$(TAP30_FLOW_COPY) clean_all; $(TAP30_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TAP30_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	mv $@.new $@

layout-ddp_tap_3_0: $(BUILD_DIR)/ddp_tap_3_0/flow_inputs.sha
	$(TAP30_FLOW) $(TAP30_STAGE)

def-ddp_tap_3_0:
	mkdir -p $(TAP30_LAYOUT)
	ODB_FILE=$(TAP30_RESULTS)/3_place.odb DEF_FILE=$(TAP30_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TAP30_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TAP30_RESULTS)/5_route.odb DEF_FILE=$(TAP30_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

check-floorplan-ddp_tap_3_0:
	$(PYTHON) scripts/check_floorplan.py --def $(TAP30_LAYOUT)/3_place.def --lef $(TAP_LEFS) --config $(TAP_FLOW_CONFIG)

# Spare cells on the routed layout, by the stage that release 1.1 ran on the 1.0 layout, as a flow variant of its own
TAP30_SPARE_VARIANT := spares
TAP30_SPARE_RESULTS := $(TAP30_WORK)/results/ihp-sg13g2/ddp_tap/$(TAP30_SPARE_VARIANT)
TAP30_SPARE_DIRS := $(foreach kind,logs objects reports results,$(TAP30_WORK)/$(kind)/ihp-sg13g2/ddp_tap/$(TAP30_SPARE_VARIANT))
TAP30_SPARE_FLOW = $(TAP30_FLOW) FLOW_VARIANT=$(TAP30_SPARE_VARIANT)

spares-ddp_tap_3_0:
	@test -f $(TAP30_RESULTS)/6_final.odb || { echo "3.0: no routed partition (make layout-ddp_tap_3_0 TAP30_STAGE=finish)"; exit 1; }
	rm -rf $(TAP30_SPARE_DIRS) $(TAP30_FINAL)
	ECO_START_ODB=$(abspath $(TAP30_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TAP30_RESULTS)/6_final.sdc) \
		$(TAP30_SPARE_FLOW) RUN_SCRIPT=$(abspath flow/ddp_tap/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(TAP30_SPARE_FLOW) do-6_report do-gds
	mkdir -p $(TAP30_FINAL)
	for view in odb def v; do cp $(TAP30_SPARE_RESULTS)/6_final.$$view $(TAP30_FINAL)/ddp_tap.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TAP30_FINAL)/ddp_tap.def --out $(TAP30_FINAL)/ddp_tap_spares.tsv
	$(PYTHON) scripts/eco_compare.py --before $(TAP30_RESULTS)/6_final.def --after $(TAP30_FINAL)/ddp_tap.def \
		--rerouted $(BUILD_DIR)/ddp_tap_3_0/spares_rerouted_nets.txt | tee $(BUILD_DIR)/ddp_tap_3_0/spares_changes.txt
	cp $(TAP30_SPARE_RESULTS)/6_final.gds $(TAP30_FINAL)/ddp_tap.gds

gate-ddp_tap_3_0:
	$(PYTHON) scripts/flow_gate.py --level ddp_tap --logs $(TAP30_LOGS) --def $(TAP30_RESULTS)/6_final.def

early-ddp_tap_3_0:
	$(SIGNOFF) run signoff/ddp_tap_3_0.toml --early $(TAP30_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ddp_tap_3_0

$(BUILD_DIR)/scan/ddp_tap_3_0.v: $(TAP30_FINAL)/ddp_tap.odb
	mkdir -p $(BUILD_DIR)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

scan-shift-ddp_tap_3_0: $(BUILD_DIR)/scan/ddp_tap_3_0.v
	$(SCAN_SHIFT) --level ddp_tap --netlist $< --chains $(TAP30_REPORTS)/scan_chains.rpt --out $(BUILD_DIR)/scan/ddp_tap_3_0

# Views of the 3.0 partition, by the rules of the released ones, with the constraints at the 3.0 period
TAP_VIEW_ODB_ddp_tap_3_0 = $(TAP30_FINAL)/ddp_tap.odb
TAP_VIEW_FINAL_ddp_tap_3_0 = $(TAP30_FINAL)
$(eval $(call tap_view_rules,ddp_tap_3_0))
extract-ddp_tap_3_0 views-ddp_tap_3_0: export CLK_PERIOD_NS := $(CLK_PERIOD_ddp_tap_3_0)
