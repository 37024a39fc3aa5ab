# Release 2.0 top: the 1.1 partition four times in a smaller outline, built from rtl/
# Included by the Makefile after flow/ostia_ddp/top.mk

TOP20_FLOW_CONFIG := flow/ostia_ddp_2_0/config.mk
TOP20_WORK := $(BUILD_DIR)/ostia_ddp_2_0
TOP20_FLOORPLAN := $(TOP20_WORK)/floorplan
TOP20_RESULTS := $(TOP20_WORK)/results/ihp-sg13g2/ostia_ddp/base
TOP20_REPORTS := $(TOP20_WORK)/reports/ihp-sg13g2/ostia_ddp/base
TOP20_LOGS := $(TOP20_WORK)/logs/ihp-sg13g2/ostia_ddp/base
TOP20_LAYOUT := $(TOP20_WORK)/layout
TOP20_FINAL := $(TOP20_WORK)/final
TOP20_SCAN_REPORT := $(TOP20_REPORTS)/scan_chains.rpt
TOP20_TAP_VIEWS := $(BUILD_DIR)/ddp_tap_eco/views
TOP20_STAGE ?= route
TOP20_FLOW_FILES = $(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ostia_ddp/* flow/ostia_ddp_2_0/* flow/common/*))
TOP20_TAP_VIEW_FILES = $(addprefix $(TOP20_TAP_VIEWS)/,ddp_tap.lef ddp_tap_slow.lib ddp_tap_fast.lib ddp_tap.gds)
TOP20_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(ROW_MACRO_LEF) $(TOP20_TAP_VIEWS)/ddp_tap.lef
TOP20_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP20_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOP20_WORK)) \
	TAP_VIEWS=$(abspath $(TOP20_TAP_VIEWS)) $(FLOW_TOOL_VARS) $(call flow_synth_vars,ostia_ddp_2_0)
TOP20_FLOW = $(TOP20_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TOP20_RESULTS)))

.PHONY: floorplan-ostia_ddp_2_0 layout-ostia_ddp_2_0 def-ostia_ddp_2_0 picture-ostia_ddp_2_0 \
	check-floorplan-ostia_ddp_2_0 spares-ostia_ddp_2_0 gate-ostia_ddp_2_0 early-ostia_ddp_2_0 scan-shift-ostia_ddp_2_0

# Outline and slots from the partition's and the macro's LEF; the script stops above the die area goal
floorplan-ostia_ddp_2_0:
	@for view in $(TOP20_TAP_VIEW_FILES); do test -f $$view || \
		{ echo "2.0: no partition view $$view (make views-ddp_tap_eco)"; exit 1; }; done
	$(PYTHON) flow/ostia_ddp_2_0/floorplan.py --tap-lef $(TOP20_TAP_VIEWS)/ddp_tap.lef --row-lef $(ROW_MACRO_LEF) \
		--out $(TOP20_FLOORPLAN) | tee $(TOP20_WORK)/floorplan.txt
	$(PYTHON) flow/ostia_ddp/pin_order.py --release 2.0 --tcl $(TOP20_FLOORPLAN)/pins.tcl

# A new netlist or SDC restarts the flow from its copy, any other change of the inputs from the floorplan
$(TOP20_WORK)/flow_inputs.sha: $(call synth_netlist,ostia_ddp_2_0) constraints/ostia_ddp.sdc $(TOP20_TAP_VIEW_FILES) \
		$(TOP20_FLOW_FILES)
	mkdir -p $(@D)
	$(MAKE) floorplan-ostia_ddp_2_0
	cat $^ $(TOP20_FLOORPLAN)/floorplan.tcl $(TOP20_FLOORPLAN)/pins.tcl | sha256sum > $@.new
	if ! cmp -s $< $(TOP20_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ostia_ddp.sdc $(TOP20_RESULTS)/1_2_yosys.sdc; then \
		$(TOP20_FLOW_COPY) clean_all; $(TOP20_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TOP20_FLOW) clean_floorplan; \
	fi
	mv $@.new $@

layout-ostia_ddp_2_0: $(TOP20_WORK)/flow_inputs.sha
	$(TOP20_FLOW) $(TOP20_STAGE)

def-ostia_ddp_2_0:
	mkdir -p $(TOP20_LAYOUT)
	ODB_FILE=$(TOP20_RESULTS)/3_place.odb DEF_FILE=$(TOP20_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TOP20_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TOP20_RESULTS)/5_route.odb DEF_FILE=$(TOP20_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

picture-ostia_ddp_2_0:
	LAYOUT_LEFS="$(TOP20_LEFS)" LAYOUT_DEF=$(TOP20_LAYOUT)/3_place.def LAYOUT_PNG=$(TOP20_LAYOUT)/ostia_ddp_placed.png \
		$(PICTURE_RUN) flow/common/layout_picture.tcl

# The routing layers are set in the 1.x configuration, which the 2.0 one includes.
check-floorplan-ostia_ddp_2_0:
	$(PYTHON) scripts/check_floorplan_top.py --release 2.0 --def $(TOP20_LAYOUT)/3_place.def --lef $(TOP20_LEFS) \
		--config $(TOP_FLOW_CONFIG) $(if $(wildcard $(TOP20_RESULTS)/route.guide),--guides $(TOP20_RESULTS)/route.guide)
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP20_LAYOUT)/3_place.def --lef $(TOP20_LEFS)

# Spare cells on the routed layout, as a flow variant of its own, then the final views
TOP20_SPARE_VARIANT := spares
TOP20_SPARE_RESULTS := $(TOP20_WORK)/results/ihp-sg13g2/ostia_ddp/$(TOP20_SPARE_VARIANT)
TOP20_SPARE_DIRS := $(foreach kind,logs objects reports results,$(TOP20_WORK)/$(kind)/ihp-sg13g2/ostia_ddp/$(TOP20_SPARE_VARIANT))
TOP20_SPARE_FLOW = $(TOP20_FLOW) FLOW_VARIANT=$(TOP20_SPARE_VARIANT)

spares-ostia_ddp_2_0:
	@test -f $(TOP20_RESULTS)/6_final.odb || { echo "2.0: no routed layout (make layout-ostia_ddp_2_0 TOP20_STAGE=finish)"; exit 1; }
	rm -rf $(TOP20_SPARE_DIRS) $(TOP20_FINAL)
	ECO_START_ODB=$(abspath $(TOP20_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TOP20_RESULTS)/6_final.sdc) \
		$(TOP20_SPARE_FLOW) RUN_SCRIPT=$(abspath flow/ostia_ddp_2_0/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares run
	$(TOP20_SPARE_FLOW) do-6_report do-gds
	mkdir -p $(TOP20_FINAL)
	for view in odb def v gds; do cp $(TOP20_SPARE_RESULTS)/6_final.$$view $(TOP20_FINAL)/ostia_ddp.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TOP20_FINAL)/ostia_ddp.def --out $(TOP20_FINAL)/ostia_ddp_spares.tsv
	$(PYTHON) scripts/eco_compare.py --before $(TOP20_RESULTS)/6_final.def --after $(TOP20_FINAL)/ostia_ddp.def \
		--rerouted $(TOP20_WORK)/spares_rerouted_nets.txt | tee $(TOP20_WORK)/spares_changes.txt

gate-ostia_ddp_2_0:
	$(PYTHON) scripts/flow_gate.py --level ostia_ddp --logs $(TOP20_LOGS) --def $(TOP20_RESULTS)/6_final.def

early-ostia_ddp_2_0:
	$(SIGNOFF) run signoff/ostia_ddp_2_0.toml --early $(TOP20_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ostia_ddp_2_0

$(BUILD_DIR)/scan/ostia_ddp_2_0.v: $(TOP20_FINAL)/ostia_ddp.odb
	mkdir -p $(BUILD_DIR)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

scan-shift-ostia_ddp_2_0: $(BUILD_DIR)/scan/ostia_ddp_2_0.v $(BUILD_DIR)/scan/ddp_tap_eco.v
	$(SCAN_SHIFT) --level ostia_ddp --netlist $(BUILD_DIR)/scan/ostia_ddp_2_0.v --chains $(TOP20_SCAN_REPORT) \
		--tap-netlist $(BUILD_DIR)/scan/ddp_tap_eco.v --tap-chains $(TAP_SCAN_REPORT) --out $(BUILD_DIR)/scan/ostia_ddp_2_0
