# Release 3.0 top: the 3.0 partition four times in the 2.0 outline, built from rtl/ at the 6.667 ns speed grade
# Included by the Makefile after flow/ostia_ddp_2_0/top.mk and flow/ddp_tap_3_0/partition.mk. Scripts that 3.0 does
# not change are release 2.0's (flow/ostia_ddp_2_0).

TOP30_FLOW_CONFIG := flow/ostia_ddp_3_0/config.mk
TOP30_WORK := $(BUILD_DIR)/ostia_ddp_3_0
TOP30_FLOORPLAN := $(TOP30_WORK)/floorplan
TOP30_RESULTS := $(TOP30_WORK)/results/ihp-sg13g2/ostia_ddp/base
TOP30_REPORTS := $(TOP30_WORK)/reports/ihp-sg13g2/ostia_ddp/base
TOP30_LOGS := $(TOP30_WORK)/logs/ihp-sg13g2/ostia_ddp/base
TOP30_LAYOUT := $(TOP30_WORK)/layout
TOP30_FINAL := $(TOP30_WORK)/final
TOP30_SCAN_REPORT := $(TOP30_REPORTS)/scan_chains.rpt
TOP30_TAP_VIEWS := $(BUILD_DIR)/ddp_tap_3_0/views
TOP30_STAGE ?= route
TOP30_FLOW_FILES = $(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ostia_ddp/* flow/ostia_ddp_2_0/* flow/ostia_ddp_3_0/* flow/common/*))
TOP30_TAP_VIEW_FILES = $(addprefix $(TOP30_TAP_VIEWS)/,ddp_tap.lef ddp_tap_slow.lib ddp_tap_fast.lib ddp_tap.gds)
TOP30_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(ROW_MACRO_LEF) $(TOP30_TAP_VIEWS)/ddp_tap.lef
TOP30_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP30_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOP30_WORK)) \
	TAP_VIEWS=$(abspath $(TOP30_TAP_VIEWS)) $(FLOW_TOOL_VARS) $(call flow_synth_vars,ostia_ddp_3_0)
TOP30_FLOW = $(TOP30_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TOP30_RESULTS)))

.PHONY: floorplan-ostia_ddp_3_0 layout-ostia_ddp_3_0 def-ostia_ddp_3_0 picture-ostia_ddp_3_0 \
	check-floorplan-ostia_ddp_3_0 spares-ostia_ddp_3_0 gate-ostia_ddp_3_0 early-ostia_ddp_3_0 scan-shift-ostia_ddp_3_0

# Outline and slots from the partition's and the macro's LEF; the script stops above the die area goal
floorplan-ostia_ddp_3_0:
	@for view in $(TOP30_TAP_VIEW_FILES); do test -f $$view || \
		{ echo "3.0: no partition view $$view (make views-ddp_tap_3_0)"; exit 1; }; done
	$(PYTHON) flow/ostia_ddp_3_0/floorplan.py --tap-lef $(TOP30_TAP_VIEWS)/ddp_tap.lef --row-lef $(ROW_MACRO_LEF) \
		--out $(TOP30_FLOORPLAN) | tee $(TOP30_WORK)/floorplan.txt
	$(PYTHON) flow/ostia_ddp/pin_order.py --release 2.0 --tcl $(TOP30_FLOORPLAN)/pins.tcl

# A new netlist or SDC restarts the flow from its copy, any other change of the inputs from the floorplan, with
# every later result removed, so that a run that stops leaves no older layout behind for the stages after it
$(TOP30_WORK)/flow_inputs.sha: $(call synth_netlist,ostia_ddp_3_0) constraints/ostia_ddp.sdc $(TOP30_TAP_VIEW_FILES) \
		$(TOP30_FLOW_FILES)
	mkdir -p $(@D)
	$(MAKE) floorplan-ostia_ddp_3_0
	cat $^ $(TOP30_FLOORPLAN)/floorplan.tcl $(TOP30_FLOORPLAN)/pins.tcl | sha256sum > $@.new
	if ! cmp -s $< $(TOP30_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ostia_ddp.sdc $(TOP30_RESULTS)/1_2_yosys.sdc; then \
		$(TOP30_FLOW_COPY) clean_all; $(TOP30_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TOP30_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	mv $@.new $@

layout-ostia_ddp_3_0: $(TOP30_WORK)/flow_inputs.sha
	$(TOP30_FLOW) $(TOP30_STAGE)

def-ostia_ddp_3_0:
	mkdir -p $(TOP30_LAYOUT)
	ODB_FILE=$(TOP30_RESULTS)/3_place.odb DEF_FILE=$(TOP30_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TOP30_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TOP30_RESULTS)/5_route.odb DEF_FILE=$(TOP30_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

picture-ostia_ddp_3_0:
	LAYOUT_LEFS="$(TOP30_LEFS)" LAYOUT_DEF=$(TOP30_LAYOUT)/3_place.def LAYOUT_PNG=$(TOP30_LAYOUT)/ostia_ddp_placed.png \
		$(PICTURE_RUN) flow/common/layout_picture.tcl

# The routing layers are set in the 1.x configuration, which the 2.0 one includes.
check-floorplan-ostia_ddp_3_0:
	$(PYTHON) scripts/check_floorplan_top.py --release 2.0 --def $(TOP30_LAYOUT)/3_place.def --lef $(TOP30_LEFS) \
		--config $(TOP_FLOW_CONFIG) $(if $(wildcard $(TOP30_RESULTS)/route.guide),--guides $(TOP30_RESULTS)/route.guide)
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP30_LAYOUT)/3_place.def --lef $(TOP30_LEFS)

# Spare cells on the routed layout, as a flow variant of its own
TOP30_SPARE_VARIANT := spares
TOP30_SPARE_RESULTS := $(TOP30_WORK)/results/ihp-sg13g2/ostia_ddp/$(TOP30_SPARE_VARIANT)
TOP30_SPARE_DIRS := $(foreach kind,logs objects reports results,$(TOP30_WORK)/$(kind)/ihp-sg13g2/ostia_ddp/$(TOP30_SPARE_VARIANT))
TOP30_SPARE_FLOW = $(TOP30_FLOW) FLOW_VARIANT=$(TOP30_SPARE_VARIANT)
TOP30_SPARES := $(TOP30_WORK)/spares

spares-ostia_ddp_3_0:
	@test -f $(TOP30_RESULTS)/6_final.odb || { echo "3.0: no routed layout (make layout-ostia_ddp_3_0 TOP30_STAGE=finish)"; exit 1; }
	rm -rf $(TOP30_SPARE_DIRS) $(TOP30_SPARES)
	ECO_START_ODB=$(abspath $(TOP30_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TOP30_RESULTS)/6_final.sdc) \
		$(TOP30_SPARE_FLOW) RUN_SCRIPT=$(abspath flow/ostia_ddp_2_0/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares run
	$(TOP30_SPARE_FLOW) do-6_report do-gds
	mkdir -p $(TOP30_SPARES)
	for view in odb def v gds sdc; do cp $(TOP30_SPARE_RESULTS)/6_final.$$view $(TOP30_SPARES)/ostia_ddp.$$view; done
	$(PYTHON) scripts/eco_compare.py --before $(TOP30_RESULTS)/6_final.def --after $(TOP30_SPARES)/ostia_ddp.def \
		--rerouted $(TOP30_WORK)/spares_rerouted_nets.txt | tee $(TOP30_WORK)/spares_changes.txt

# Slew repair against sign-off's extraction of the layout with spares, as a flow variant of its own; its result is
# the final layout. The extraction is the sign-off command's, with the layout folder pointed at the spares' result.
TOP30_SLEW_VARIANT := slew
TOP30_SLEW_RESULTS := $(TOP30_WORK)/results/ihp-sg13g2/ostia_ddp/$(TOP30_SLEW_VARIANT)
TOP30_SLEW_REPORTS := $(TOP30_WORK)/reports/ihp-sg13g2/ostia_ddp/$(TOP30_SLEW_VARIANT)
TOP30_SLEW_LOGS := $(TOP30_WORK)/logs/ihp-sg13g2/ostia_ddp/$(TOP30_SLEW_VARIANT)
TOP30_SLEW_DIRS := $(foreach kind,logs objects reports results,$(TOP30_WORK)/$(kind)/ihp-sg13g2/ostia_ddp/$(TOP30_SLEW_VARIANT))
TOP30_SLEW_FLOW = $(TOP30_FLOW) FLOW_VARIANT=$(TOP30_SLEW_VARIANT)
TOP30_SLEW_EXTRACT := $(TOP30_WORK)/slew_extract
TOP30_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(TOP30_TAP_VIEWS)/ddp_tap_slow.lib
TOP30_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(TOP30_TAP_VIEWS)/ddp_tap_fast.lib

.PHONY: slew-eco-ostia_ddp_3_0
slew-eco-ostia_ddp_3_0:
	@test -f $(TOP30_SPARES)/ostia_ddp.odb || { echo "3.0: no layout with spares (make spares-ostia_ddp_3_0)"; exit 1; }
	rm -rf $(TOP30_SLEW_DIRS) $(TOP30_FINAL) $(TOP30_SLEW_EXTRACT)
	$(SIGNOFF) run signoff/ostia_ddp_3_0.toml -D layout=$(TOP30_SPARES) --only parasitics --out $(TOP30_SLEW_EXTRACT) \
		> $(TOP30_WORK)/slew_extract.log 2>&1 || { tail -n 5 $(TOP30_WORK)/slew_extract.log; exit 1; }
	for corner in slow_1p08V_125C fast_1p32V_m40C; do test -s $(TOP30_SLEW_EXTRACT)/parasitics/$$corner.spef || \
		{ echo "3.0: the extraction wrote no $$corner.spef"; exit 1; }; done
	mkdir -p $(TOP30_SLEW_RESULTS) $(TOP30_SLEW_REPORTS) $(TOP30_SLEW_LOGS)
	ECO_SCRIPTS=flow/ostia_ddp ECO_ODB=$(TOP30_SPARES)/ostia_ddp.odb ECO_SDC=$(TOP30_SPARES)/ostia_ddp.sdc \
		ECO_LIBS_SLOW="$(TOP30_LIBS_SLOW)" ECO_LIBS_FAST="$(TOP30_LIBS_FAST)" PLATFORM_DIR=$(PLATFORM_DIR) \
		ECO_LAYER_RC=flow/ostia_ddp_2_0/layer_rc.tcl \
		ECO_SPEF_SLOW=$(TOP30_SLEW_EXTRACT)/parasitics/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(TOP30_SLEW_EXTRACT)/parasitics/fast_1p32V_m40C.spef \
		ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
		ECO_RESULTS=$(TOP30_SLEW_RESULTS) ECO_DRC_REPORT=$(abspath $(TOP30_SLEW_REPORTS))/slew_eco_drc.rpt \
		ECO_LOG=$(TOP30_SLEW_LOGS)/slew_eco_summary.log FILL_CELLS="$(ECO_FILL_CELLS)" \
		$(PNR_RUN) -threads $(TOOL_THREADS) flow/ostia_ddp_3_0/slew_eco.tcl > $(TOP30_SLEW_LOGS)/6_0_slew_eco.log 2>&1 || \
		{ tail -n 20 $(TOP30_SLEW_LOGS)/6_0_slew_eco.log; exit 1; }
	cp $(TOP30_SPARES)/ostia_ddp.sdc $(TOP30_SLEW_RESULTS)/6_1_fill.sdc
	cp $(TOP30_SPARES)/ostia_ddp.sdc $(TOP30_SLEW_RESULTS)/6_final.sdc
	$(TOP30_SLEW_FLOW) do-6_report do-gds
	mkdir -p $(TOP30_FINAL)
	for view in odb def v gds; do cp $(TOP30_SLEW_RESULTS)/6_final.$$view $(TOP30_FINAL)/ostia_ddp.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TOP30_FINAL)/ostia_ddp.def --out $(TOP30_FINAL)/ostia_ddp_spares.tsv
	# A report of what the repair changed: it adds cells other than spares, which the script flags with exit 1
	$(PYTHON) scripts/eco_compare.py --before $(TOP30_SPARES)/ostia_ddp.def --after $(TOP30_FINAL)/ostia_ddp.def \
		--rerouted $(TOP30_WORK)/slew_rerouted_nets.txt > $(TOP30_WORK)/slew_changes.txt; test $$? -le 1
	grep -v '^  rerouted:' $(TOP30_WORK)/slew_changes.txt
	cat $(TOP30_SLEW_LOGS)/slew_eco_summary.log

gate-ostia_ddp_3_0:
	$(PYTHON) scripts/flow_gate.py --level ostia_ddp --logs $(TOP30_LOGS) --def $(TOP30_RESULTS)/6_final.def

early-ostia_ddp_3_0:
	$(SIGNOFF) run signoff/ostia_ddp_3_0.toml --early $(TOP30_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ostia_ddp_3_0

$(BUILD_DIR)/scan/ostia_ddp_3_0.v: $(TOP30_FINAL)/ostia_ddp.odb
	mkdir -p $(BUILD_DIR)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

scan-shift-ostia_ddp_3_0: $(BUILD_DIR)/scan/ostia_ddp_3_0.v $(BUILD_DIR)/scan/ddp_tap_3_0.v
	$(SCAN_SHIFT) --level ostia_ddp --netlist $(BUILD_DIR)/scan/ostia_ddp_3_0.v --chains $(TOP30_SCAN_REPORT) \
		--tap-netlist $(BUILD_DIR)/scan/ddp_tap_3_0.v --tap-chains $(TAP30_REPORTS)/scan_chains.rpt --out $(BUILD_DIR)/scan/ostia_ddp_3_0

# The constraints take the 3.0 period from CLK_PERIOD_NS in every step that reads them
layout-ostia_ddp_3_0 spares-ostia_ddp_3_0 slew-eco-ostia_ddp_3_0 $(TOP30_WORK)/flow_inputs.sha: \
	export CLK_PERIOD_NS := $(CLK_PERIOD_ostia_ddp_3_0)
