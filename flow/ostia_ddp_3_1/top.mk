# Release 3.1 top: the 3.1 partition four times in the 2.0 outline, at the 6.667 ns speed grade
# Included by the Makefile after flow/ostia_ddp_3_0/top.mk and flow/ddp_tap_3_1/partition.mk. The floorplan, the
# hooks and the slew stage are release 3.0's (flow/ostia_ddp_3_0, and flow/ostia_ddp_2_0 for what 3.0 kept).

TOP31_FLOW_CONFIG := flow/ostia_ddp_3_1/config.mk
TOP31_WORK := $(BUILD_DIR)/ostia_ddp_3_1
TOP31_FLOORPLAN := $(TOP31_WORK)/floorplan
TOP31_RESULTS := $(TOP31_WORK)/results/ihp-sg13g2/ostia_ddp/base
TOP31_REPORTS := $(TOP31_WORK)/reports/ihp-sg13g2/ostia_ddp/base
TOP31_LOGS := $(TOP31_WORK)/logs/ihp-sg13g2/ostia_ddp/base
TOP31_LAYOUT := $(TOP31_WORK)/layout
TOP31_FINAL := $(TOP31_WORK)/final
TOP31_SCAN_REPORT := $(TOP31_REPORTS)/scan_chains.rpt
TOP31_TAP_VIEWS := $(BUILD_DIR)/ddp_tap_3_1/views
TOP31_STAGE ?= route
TOP31_FLOW_FILES = $(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ostia_ddp/* flow/ostia_ddp_2_0/* flow/ostia_ddp_3_0/* flow/ostia_ddp_3_1/* flow/common/*))
TOP31_TAP_VIEW_FILES = $(addprefix $(TOP31_TAP_VIEWS)/,ddp_tap.lef ddp_tap_slow.lib ddp_tap_fast.lib ddp_tap.gds)
TOP31_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(ROW_MACRO_LEF) $(TOP31_TAP_VIEWS)/ddp_tap.lef
TOP31_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP31_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOP31_WORK)) \
	TAP_VIEWS=$(abspath $(TOP31_TAP_VIEWS)) $(FLOW_TOOL_VARS) $(call flow_synth_vars,ostia_ddp_3_1)
TOP31_FLOW = $(TOP31_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TOP31_RESULTS)))

.PHONY: floorplan-ostia_ddp_3_1 layout-ostia_ddp_3_1 def-ostia_ddp_3_1 picture-ostia_ddp_3_1 \
	check-floorplan-ostia_ddp_3_1 spares-ostia_ddp_3_1 gate-ostia_ddp_3_1 early-ostia_ddp_3_1 scan-shift-ostia_ddp_3_1

# Outline and slots from the partition's and the macro's LEF; the script stops above the die area goal
floorplan-ostia_ddp_3_1:
	@for view in $(TOP31_TAP_VIEW_FILES); do test -f $$view || \
		{ echo "3.1: no partition view $$view (make views-ddp_tap_3_1)"; exit 1; }; done
	$(PYTHON) flow/ostia_ddp_3_0/floorplan.py --tap-lef $(TOP31_TAP_VIEWS)/ddp_tap.lef --row-lef $(ROW_MACRO_LEF) \
		--out $(TOP31_FLOORPLAN) | tee $(TOP31_WORK)/floorplan.txt
	$(PYTHON) flow/ostia_ddp/pin_order.py --release 2.0 --tcl $(TOP31_FLOORPLAN)/pins.tcl

# A new netlist or SDC restarts the flow from its copy, any other change of the inputs from the floorplan, with
# every later result removed, so that a run that stops leaves no older layout behind for the stages after it
$(TOP31_WORK)/flow_inputs.sha: $(call synth_netlist,ostia_ddp_3_1) constraints/ostia_ddp.sdc $(TOP31_TAP_VIEW_FILES) \
		$(TOP31_FLOW_FILES)
	mkdir -p $(@D)
	$(MAKE) floorplan-ostia_ddp_3_1
	cat $^ $(TOP31_FLOORPLAN)/floorplan.tcl $(TOP31_FLOORPLAN)/pins.tcl | sha256sum > $@.new
	if ! cmp -s $< $(TOP31_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ostia_ddp.sdc $(TOP31_RESULTS)/1_2_yosys.sdc; then \
		$(TOP31_FLOW_COPY) clean_all; $(TOP31_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TOP31_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	mv $@.new $@

layout-ostia_ddp_3_1: $(TOP31_WORK)/flow_inputs.sha
	$(TOP31_FLOW) $(TOP31_STAGE)

def-ostia_ddp_3_1:
	mkdir -p $(TOP31_LAYOUT)
	ODB_FILE=$(TOP31_RESULTS)/3_place.odb DEF_FILE=$(TOP31_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TOP31_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TOP31_RESULTS)/5_route.odb DEF_FILE=$(TOP31_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

picture-ostia_ddp_3_1:
	LAYOUT_LEFS="$(TOP31_LEFS)" LAYOUT_DEF=$(TOP31_LAYOUT)/3_place.def LAYOUT_PNG=$(TOP31_LAYOUT)/ostia_ddp_placed.png \
		$(PICTURE_RUN) flow/common/layout_picture.tcl

# The routing layers are set in the 1.x configuration, which the 2.0 one includes.
check-floorplan-ostia_ddp_3_1:
	$(PYTHON) scripts/check_floorplan_top.py --release 2.0 --def $(TOP31_LAYOUT)/3_place.def --lef $(TOP31_LEFS) \
		--config $(TOP_FLOW_CONFIG) $(if $(wildcard $(TOP31_RESULTS)/route.guide),--guides $(TOP31_RESULTS)/route.guide)
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP31_LAYOUT)/3_place.def --lef $(TOP31_LEFS)

# Spare cells on the routed layout, as a flow variant of its own
TOP31_SPARE_VARIANT := spares
TOP31_SPARE_RESULTS := $(TOP31_WORK)/results/ihp-sg13g2/ostia_ddp/$(TOP31_SPARE_VARIANT)
TOP31_SPARE_DIRS := $(foreach kind,logs objects reports results,$(TOP31_WORK)/$(kind)/ihp-sg13g2/ostia_ddp/$(TOP31_SPARE_VARIANT))
TOP31_SPARE_FLOW = $(TOP31_FLOW) FLOW_VARIANT=$(TOP31_SPARE_VARIANT)
TOP31_SPARES := $(TOP31_WORK)/spares

spares-ostia_ddp_3_1:
	@test -f $(TOP31_RESULTS)/6_final.odb || { echo "3.1: no routed layout (make layout-ostia_ddp_3_1 TOP31_STAGE=finish)"; exit 1; }
	rm -rf $(TOP31_SPARE_DIRS) $(TOP31_SPARES)
	ECO_START_ODB=$(abspath $(TOP31_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TOP31_RESULTS)/6_final.sdc) \
		$(TOP31_SPARE_FLOW) RUN_SCRIPT=$(abspath flow/ostia_ddp_2_0/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares run
	$(TOP31_SPARE_FLOW) do-6_report do-gds
	mkdir -p $(TOP31_SPARES)
	for view in odb def v gds sdc; do cp $(TOP31_SPARE_RESULTS)/6_final.$$view $(TOP31_SPARES)/ostia_ddp.$$view; done
	$(PYTHON) scripts/eco_compare.py --before $(TOP31_RESULTS)/6_final.def --after $(TOP31_SPARES)/ostia_ddp.def \
		--rerouted $(TOP31_WORK)/spares_rerouted_nets.txt | tee $(TOP31_WORK)/spares_changes.txt

# Slew repair against sign-off's extraction of the layout with spares, as a flow variant of its own; its result is
# the final layout. The extraction is the sign-off command's, with the layout folder pointed at the spares' result.
TOP31_SLEW_VARIANT := slew
TOP31_SLEW_RESULTS := $(TOP31_WORK)/results/ihp-sg13g2/ostia_ddp/$(TOP31_SLEW_VARIANT)
TOP31_SLEW_REPORTS := $(TOP31_WORK)/reports/ihp-sg13g2/ostia_ddp/$(TOP31_SLEW_VARIANT)
TOP31_SLEW_LOGS := $(TOP31_WORK)/logs/ihp-sg13g2/ostia_ddp/$(TOP31_SLEW_VARIANT)
TOP31_SLEW_DIRS := $(foreach kind,logs objects reports results,$(TOP31_WORK)/$(kind)/ihp-sg13g2/ostia_ddp/$(TOP31_SLEW_VARIANT))
TOP31_SLEW_FLOW = $(TOP31_FLOW) FLOW_VARIANT=$(TOP31_SLEW_VARIANT)
TOP31_SLEW_EXTRACT := $(TOP31_WORK)/slew_extract
TOP31_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP31_TAP_VIEWS)/ddp_tap_slow.lib
TOP31_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(TOP31_TAP_VIEWS)/ddp_tap_fast.lib

.PHONY: slew-eco-ostia_ddp_3_1
slew-eco-ostia_ddp_3_1:
	@test -f $(TOP31_SPARES)/ostia_ddp.odb || { echo "3.1: no layout with spares (make spares-ostia_ddp_3_1)"; exit 1; }
	rm -rf $(TOP31_SLEW_DIRS) $(TOP31_FINAL) $(TOP31_SLEW_EXTRACT)
	$(SIGNOFF) run signoff/ostia_ddp_3_1.toml -D layout=$(TOP31_SPARES) --only parasitics --out $(TOP31_SLEW_EXTRACT) \
		> $(TOP31_WORK)/slew_extract.log 2>&1 || { tail -n 5 $(TOP31_WORK)/slew_extract.log; exit 1; }
	for corner in slow_1p08V_125C fast_1p32V_m40C; do test -s $(TOP31_SLEW_EXTRACT)/parasitics/$$corner.spef || \
		{ echo "3.1: the extraction wrote no $$corner.spef"; exit 1; }; done
	mkdir -p $(TOP31_SLEW_RESULTS) $(TOP31_SLEW_REPORTS) $(TOP31_SLEW_LOGS)
	ECO_SCRIPTS=flow/ostia_ddp ECO_ODB=$(TOP31_SPARES)/ostia_ddp.odb ECO_SDC=$(TOP31_SPARES)/ostia_ddp.sdc \
		ECO_LIBS_SLOW="$(TOP31_LIBS_SLOW)" ECO_LIBS_FAST="$(TOP31_LIBS_FAST)" PLATFORM_DIR=$(PLATFORM_DIR) \
		ECO_LAYER_RC=flow/ostia_ddp_2_0/layer_rc.tcl \
		ECO_SPEF_SLOW=$(TOP31_SLEW_EXTRACT)/parasitics/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(TOP31_SLEW_EXTRACT)/parasitics/fast_1p32V_m40C.spef \
		ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
		ECO_RESULTS=$(TOP31_SLEW_RESULTS) ECO_DRC_REPORT=$(abspath $(TOP31_SLEW_REPORTS))/slew_eco_drc.rpt \
		ECO_LOG=$(TOP31_SLEW_LOGS)/slew_eco_summary.log FILL_CELLS="$(ECO_FILL_CELLS)" ECO_REPEATER_CELL=sg13g2_buf_4 \
		$(PNR_RUN) -threads $(TOOL_THREADS) flow/ostia_ddp_3_1/slew_eco.tcl > $(TOP31_SLEW_LOGS)/6_0_slew_eco.log 2>&1 || \
		{ tail -n 20 $(TOP31_SLEW_LOGS)/6_0_slew_eco.log; exit 1; }
	cp $(TOP31_SPARES)/ostia_ddp.sdc $(TOP31_SLEW_RESULTS)/6_1_fill.sdc
	cp $(TOP31_SPARES)/ostia_ddp.sdc $(TOP31_SLEW_RESULTS)/6_final.sdc
	$(TOP31_SLEW_FLOW) do-6_report do-gds
	mkdir -p $(TOP31_FINAL)
	for view in odb def v gds; do cp $(TOP31_SLEW_RESULTS)/6_final.$$view $(TOP31_FINAL)/ostia_ddp.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TOP31_FINAL)/ostia_ddp.def --out $(TOP31_FINAL)/ostia_ddp_spares.tsv
	# A report of what the repair changed: it adds cells other than spares, which the script flags with exit 1
	$(PYTHON) scripts/eco_compare.py --before $(TOP31_SPARES)/ostia_ddp.def --after $(TOP31_FINAL)/ostia_ddp.def \
		--rerouted $(TOP31_WORK)/slew_rerouted_nets.txt > $(TOP31_WORK)/slew_changes.txt; test $$? -le 1
	grep -v '^  rerouted:' $(TOP31_WORK)/slew_changes.txt
	cat $(TOP31_SLEW_LOGS)/slew_eco_summary.log

gate-ostia_ddp_3_1:
	$(PYTHON) scripts/flow_gate.py --level ostia_ddp --logs $(TOP31_LOGS) --def $(TOP31_RESULTS)/6_final.def

early-ostia_ddp_3_1:
	$(SIGNOFF) run signoff/ostia_ddp_3_1.toml --early $(TOP31_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ostia_ddp_3_1

$(BUILD_DIR)/scan/ostia_ddp_3_1.v: $(TOP31_FINAL)/ostia_ddp.odb
	mkdir -p $(BUILD_DIR)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

scan-shift-ostia_ddp_3_1: $(BUILD_DIR)/scan/ostia_ddp_3_1.v $(BUILD_DIR)/scan/ddp_tap_3_1.v
	$(SCAN_SHIFT) --level ostia_ddp --netlist $(BUILD_DIR)/scan/ostia_ddp_3_1.v --chains $(TOP31_SCAN_REPORT) \
		--tap-netlist $(BUILD_DIR)/scan/ddp_tap_3_1.v --tap-chains $(TAP31_REPORTS)/scan_chains.rpt --out $(BUILD_DIR)/scan/ostia_ddp_3_1

# The constraints take the period from CLK_PERIOD_NS in every step that reads them
layout-ostia_ddp_3_1 spares-ostia_ddp_3_1 slew-eco-ostia_ddp_3_1 $(TOP31_WORK)/flow_inputs.sha: \
	export CLK_PERIOD_NS := $(CLK_PERIOD_ostia_ddp_3_1)
