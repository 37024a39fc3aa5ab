# Half-rate top of release 4.0: four ddp_tap_sp partitions and two single-port score-line macros, 8.0 ns
# Included by the Makefile after flow/ddp_tap_sp/partition.mk, whose views, scan netlist and chains it reads. The
# hooks that the floorplan does not change are those of releases 2.0 to 3.1 (flow/ostia_ddp_2_0 to flow/ostia_ddp_3_1).

TOPSP_FLOW_CONFIG := flow/ostia_ddp_sp/config.mk
TOPSP_WORK := $(BUILD_DIR)/ostia_ddp_sp
TOPSP_FLOORPLAN := $(TOPSP_WORK)/floorplan
TOPSP_RESULTS := $(TOPSP_WORK)/results/ihp-sg13g2/ostia_ddp/base
TOPSP_REPORTS := $(TOPSP_WORK)/reports/ihp-sg13g2/ostia_ddp/base
TOPSP_LOGS := $(TOPSP_WORK)/logs/ihp-sg13g2/ostia_ddp/base
TOPSP_LAYOUT := $(TOPSP_WORK)/layout
TOPSP_FINAL := $(TOPSP_WORK)/final
TOPSP_SCAN_REPORT := $(TOPSP_REPORTS)/scan_chains.rpt
TOPSP_TAP_VIEWS := $(BUILD_DIR)/ddp_tap_sp/views
TOPSP_PERIOD := 8.0
TOPSP_STAGE ?= route
TOPSP_FLOW_FILES = $(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ostia_ddp/* flow/ostia_ddp_2_0/* \
	flow/ostia_ddp_3_0/* flow/ostia_ddp_3_1/* flow/ostia_ddp_sp/* flow/common/*))
TOPSP_TAP_VIEW_FILES = $(addprefix $(TOPSP_TAP_VIEWS)/,ddp_tap.lef ddp_tap_slow.lib ddp_tap_fast.lib ddp_tap.gds \
	ddp_tap_slow.insertion ddp_tap_fast.insertion)
TOPSP_ROW_MACRO := RM_IHPSG13_1P_256x32_c2_bm_bist
TOPSP_ROW_LEF := $(KIT_REF)/sg13g2_sram/lef/$(TOPSP_ROW_MACRO).lef
TOPSP_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(TOPSP_ROW_LEF) $(TOPSP_TAP_VIEWS)/ddp_tap.lef
TOPSP_PINS := $(TOPSP_FLOORPLAN)/pins.csv
TOPSP_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOPSP_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOPSP_WORK)) \
	TAP_VIEWS=$(abspath $(TOPSP_TAP_VIEWS)) $(FLOW_TOOL_VARS) $(call flow_synth_vars,ostia_ddp_sp)
TOPSP_FLOW = $(TOPSP_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TOPSP_RESULTS)))

.PHONY: floorplan-ostia_ddp_sp layout-ostia_ddp_sp def-ostia_ddp_sp picture-ostia_ddp_sp check-floorplan-ostia_ddp_sp \
	paths-ostia_ddp_sp spares-ostia_ddp_sp slew-eco-ostia_ddp_sp gate-ostia_ddp_sp early-ostia_ddp_sp \
	equiv-final-ostia_ddp_sp scan-shift-ostia_ddp_sp check-tm2-ostia_ddp_sp pin-order-ostia_ddp_sp

# Outline, slots, grid and pins from the partition's and the macro's LEF; the script stops above the die area goal
floorplan-ostia_ddp_sp:
	@for view in $(TOPSP_TAP_VIEW_FILES); do test -f $$view || \
		{ echo "4.0: no partition view $$view (make views-ddp_tap_sp)"; exit 1; }; done
	mkdir -p $(TOPSP_WORK)
	$(PYTHON) flow/ostia_ddp_sp/floorplan.py --tap-lef $(TOPSP_TAP_VIEWS)/ddp_tap.lef --row-lef $(TOPSP_ROW_LEF) \
		--out $(TOPSP_FLOORPLAN) | tee $(TOPSP_WORK)/floorplan.txt
	$(PYTHON) flow/ostia_ddp_sp/pins.py --floorplan $(TOPSP_FLOORPLAN)/floorplan.mk --tcl $(TOPSP_FLOORPLAN)/pins.tcl \
		--csv $(TOPSP_PINS)

# A new netlist or SDC restarts the flow from its copy, any other change of the inputs from the floorplan, with
# every later result removed, so that a run that stops leaves no older layout behind for the stages after it
$(TOPSP_WORK)/flow_inputs.sha: $(call synth_netlist,ostia_ddp_sp) constraints/ostia_ddp.sdc $(TOPSP_TAP_VIEW_FILES) \
		$(TOPSP_FLOW_FILES)
	mkdir -p $(@D)
	$(MAKE) floorplan-ostia_ddp_sp
	cat $^ $(TOPSP_FLOORPLAN)/floorplan.tcl $(TOPSP_FLOORPLAN)/pins.tcl | sha256sum > $@.new
	if ! cmp -s $< $(TOPSP_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ostia_ddp.sdc $(TOPSP_RESULTS)/1_2_yosys.sdc; then \
		$(TOPSP_FLOW_COPY) clean_all; $(TOPSP_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TOPSP_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	mv $@.new $@

# TOPSP_STAGE names the flow's target: floorplan, place, cts, route or finish. Each stage keeps its database in
# the results folder, and a later call resumes after the last stage whose inputs are unchanged.
layout-ostia_ddp_sp: $(TOPSP_WORK)/flow_inputs.sha
	$(TOPSP_FLOW) $(TOPSP_STAGE)

def-ostia_ddp_sp:
	mkdir -p $(TOPSP_LAYOUT)
	ODB_FILE=$(TOPSP_RESULTS)/3_place.odb DEF_FILE=$(TOPSP_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TOPSP_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TOPSP_RESULTS)/5_route.odb DEF_FILE=$(TOPSP_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

picture-ostia_ddp_sp:
	LAYOUT_LEFS="$(TOPSP_LEFS)" LAYOUT_DEF=$(TOPSP_LAYOUT)/3_place.def LAYOUT_PNG=$(TOPSP_LAYOUT)/ostia_ddp_placed.png \
		$(PICTURE_RUN) flow/common/layout_picture.tcl

# Slots, channels, pins, layers, the grid's straps on every macro, and the crossings once globally routed
check-floorplan-ostia_ddp_sp:
	$(PYTHON) scripts/check_floorplan_top_sp.py --def $(TOPSP_LAYOUT)/3_place.def --lef $(TOPSP_LEFS) \
		--config $(TOP_FLOW_CONFIG) \
		$(if $(wildcard $(TOPSP_RESULTS)/route.guide),--guides $(TOPSP_RESULTS)/route.guide)
	$(PYTHON) scripts/check_tm2_spacing.py $(TOPSP_LAYOUT)/3_place.def --lef $(TOPSP_LEFS)

# Worst setup paths of the placed and the routed database, by cause
TOPSP_PATHS := $(TOPSP_WORK)/paths
TOPSP_PATHS_COUNT ?= 60
TOPSP_LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(TOPSP_ROW_MACRO)_slow_1p08V_125C.lib $(TOPSP_TAP_VIEWS)/ddp_tap_slow.lib
TOPSP_LIBS_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/$(TOPSP_ROW_MACRO)_fast_1p32V_m55C.lib $(TOPSP_TAP_VIEWS)/ddp_tap_fast.lib

paths-ostia_ddp_sp:
	mkdir -p $(TOPSP_PATHS)
	for stage in place route; do \
		odb=$(TOPSP_RESULTS)/$$( [ $$stage = place ] && echo 3_place || echo 6_final ).odb; \
		test -f $$odb || { echo "paths: no $$odb"; exit 1; }; \
		PLATFORM_DIR=$(PLATFORM_DIR) PATHS_ODB=$$odb PATHS_LIBS="$(TOPSP_LIBS_SLOW)" PATHS_SDC=constraints/ostia_ddp.sdc \
			PATHS_COUNT=$(TOPSP_PATHS_COUNT) PATHS_OUT=$(TOPSP_PATHS)/$$stage.rpt \
			PATHS_PROPAGATED=$$( [ $$stage = place ] && echo 0 || echo 1 ) \
			$(PNR_RUN) -threads $(TOOL_THREADS) scripts/path_table.tcl > $(TOPSP_PATHS)/$$stage.log 2>&1 || \
			{ tail -n 5 $(TOPSP_PATHS)/$$stage.log; exit 1; }; \
		$(PYTHON) scripts/path_table.py $(TOPSP_PATHS)/$$stage.rpt --count 20 \
			--title "ostia_ddp_sp, $$stage ($$odb, slow corner, flow's estimate)" | tee $(TOPSP_PATHS)/$$stage.txt; \
	done

# Spare cells on the routed layout, as a flow variant of its own
TOPSP_SPARE_VARIANT := spares
TOPSP_SPARE_RESULTS := $(TOPSP_WORK)/results/ihp-sg13g2/ostia_ddp/$(TOPSP_SPARE_VARIANT)
TOPSP_SPARE_DIRS := $(foreach kind,logs objects reports results,$(TOPSP_WORK)/$(kind)/ihp-sg13g2/ostia_ddp/$(TOPSP_SPARE_VARIANT))
TOPSP_SPARE_FLOW = $(TOPSP_FLOW) FLOW_VARIANT=$(TOPSP_SPARE_VARIANT)
TOPSP_SPARES := $(TOPSP_WORK)/spares

spares-ostia_ddp_sp:
	@test -f $(TOPSP_RESULTS)/6_final.odb || { echo "4.0: no routed layout (make layout-ostia_ddp_sp TOPSP_STAGE=finish)"; exit 1; }
	rm -rf $(TOPSP_SPARE_DIRS) $(TOPSP_SPARES)
	ECO_START_ODB=$(abspath $(TOPSP_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TOPSP_RESULTS)/6_final.sdc) \
		$(TOPSP_SPARE_FLOW) RUN_SCRIPT=$(abspath flow/ostia_ddp_2_0/spares.tcl) RUN_LOG_NAME_STEM=6_0_spares run
	$(TOPSP_SPARE_FLOW) do-6_report do-gds
	mkdir -p $(TOPSP_SPARES)
	for view in odb def v gds sdc; do cp $(TOPSP_SPARE_RESULTS)/6_final.$$view $(TOPSP_SPARES)/ostia_ddp.$$view; done
	$(PYTHON) scripts/eco_compare.py --before $(TOPSP_RESULTS)/6_final.def --after $(TOPSP_SPARES)/ostia_ddp.def \
		--rerouted $(TOPSP_WORK)/spares_rerouted_nets.txt | tee $(TOPSP_WORK)/spares_changes.txt

# Slew repair against sign-off's extraction of the layout with spares, as a flow variant of its own; its result is
# the final layout. The extraction is the sign-off command's, pointed at the spares' result.
TOPSP_SLEW_VARIANT := slew
TOPSP_SLEW_RESULTS := $(TOPSP_WORK)/results/ihp-sg13g2/ostia_ddp/$(TOPSP_SLEW_VARIANT)
TOPSP_SLEW_REPORTS := $(TOPSP_WORK)/reports/ihp-sg13g2/ostia_ddp/$(TOPSP_SLEW_VARIANT)
TOPSP_SLEW_LOGS := $(TOPSP_WORK)/logs/ihp-sg13g2/ostia_ddp/$(TOPSP_SLEW_VARIANT)
TOPSP_SLEW_DIRS := $(foreach kind,logs objects reports results,$(TOPSP_WORK)/$(kind)/ihp-sg13g2/ostia_ddp/$(TOPSP_SLEW_VARIANT))
TOPSP_SLEW_FLOW = $(TOPSP_FLOW) FLOW_VARIANT=$(TOPSP_SLEW_VARIANT)
TOPSP_SLEW_EXTRACT := $(TOPSP_WORK)/slew_extract

slew-eco-ostia_ddp_sp:
	@test -f $(TOPSP_SPARES)/ostia_ddp.odb || { echo "4.0: no layout with spares (make spares-ostia_ddp_sp)"; exit 1; }
	rm -rf $(TOPSP_SLEW_DIRS) $(TOPSP_FINAL) $(TOPSP_SLEW_EXTRACT)
	$(SIGNOFF) run signoff/ostia_ddp_sp.toml -D layout=$(TOPSP_SPARES) --only parasitics --out $(TOPSP_SLEW_EXTRACT) \
		> $(TOPSP_WORK)/slew_extract.log 2>&1 || { tail -n 5 $(TOPSP_WORK)/slew_extract.log; exit 1; }
	for corner in slow_1p08V_125C fast_1p32V_m40C; do test -s $(TOPSP_SLEW_EXTRACT)/parasitics/$$corner.spef || \
		{ echo "4.0: the extraction wrote no $$corner.spef"; exit 1; }; done
	mkdir -p $(TOPSP_SLEW_RESULTS) $(TOPSP_SLEW_REPORTS) $(TOPSP_SLEW_LOGS)
	ECO_SCRIPTS=flow/ostia_ddp ECO_ODB=$(TOPSP_SPARES)/ostia_ddp.odb ECO_SDC=$(TOPSP_SPARES)/ostia_ddp.sdc \
		ECO_LIBS_SLOW="$(TOPSP_LIBS_SLOW)" ECO_LIBS_FAST="$(TOPSP_LIBS_FAST)" PLATFORM_DIR=$(PLATFORM_DIR) \
		ECO_LAYER_RC=flow/ostia_ddp_2_0/layer_rc.tcl \
		ECO_SPEF_SLOW=$(TOPSP_SLEW_EXTRACT)/parasitics/slow_1p08V_125C.spef \
		ECO_SPEF_FAST=$(TOPSP_SLEW_EXTRACT)/parasitics/fast_1p32V_m40C.spef \
		ECO_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
		ECO_RESULTS=$(TOPSP_SLEW_RESULTS) ECO_DRC_REPORT=$(abspath $(TOPSP_SLEW_REPORTS))/slew_eco_drc.rpt \
		ECO_LOG=$(TOPSP_SLEW_LOGS)/slew_eco_summary.log FILL_CELLS="$(ECO_FILL_CELLS)" ECO_REPEATER_CELL=sg13g2_buf_4 \
		$(PNR_RUN) -threads $(TOOL_THREADS) flow/ostia_ddp_sp/slew_eco.tcl > $(TOPSP_SLEW_LOGS)/6_0_slew_eco.log 2>&1 || \
		{ tail -n 20 $(TOPSP_SLEW_LOGS)/6_0_slew_eco.log; exit 1; }
	cp $(TOPSP_SPARES)/ostia_ddp.sdc $(TOPSP_SLEW_RESULTS)/6_1_fill.sdc
	cp $(TOPSP_SPARES)/ostia_ddp.sdc $(TOPSP_SLEW_RESULTS)/6_final.sdc
	$(TOPSP_SLEW_FLOW) do-6_report do-gds
	mkdir -p $(TOPSP_FINAL)
	for view in odb def v gds; do cp $(TOPSP_SLEW_RESULTS)/6_final.$$view $(TOPSP_FINAL)/ostia_ddp.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TOPSP_FINAL)/ostia_ddp.def --out $(TOPSP_FINAL)/ostia_ddp_spares.tsv
	# A report of what the repair changed: it adds cells other than spares, which the script flags with exit 1
	$(PYTHON) scripts/eco_compare.py --before $(TOPSP_SPARES)/ostia_ddp.def --after $(TOPSP_FINAL)/ostia_ddp.def \
		--rerouted $(TOPSP_WORK)/slew_rerouted_nets.txt > $(TOPSP_WORK)/slew_changes.txt; test $$? -le 1
	grep -v '^  rerouted:' $(TOPSP_WORK)/slew_changes.txt
	cat $(TOPSP_SLEW_LOGS)/slew_eco_summary.log

gate-ostia_ddp_sp:
	$(PYTHON) scripts/flow_gate.py --level ostia_ddp --logs $(TOPSP_LOGS) --def $(TOPSP_RESULTS)/6_final.def

early-ostia_ddp_sp:
	$(SIGNOFF) run signoff/ostia_ddp_sp.toml --early $(TOPSP_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ostia_ddp_sp

# Proofs of the final netlist: functional mode with scan_en held at 0, then with scan_en free, register by register
equiv-final-ostia_ddp_sp:
	@test -f $(TOPSP_FINAL)/ostia_ddp.v || { echo "4.0: no final netlist (make slew-eco-ostia_ddp_sp)"; exit 1; }
	$(MAKE) equiv-ostia_ddp_sp EQUIV_NETLIST_ostia_ddp_sp=$(TOPSP_FINAL)/ostia_ddp.v EQUIV_SCAN_ostia_ddp_sp=1

EQUIV_SCAN_FINAL_ostia_ddp_sp = $(TOPSP_FINAL)/ostia_ddp.v
EQUIV_SCAN_CHAINS_ostia_ddp_sp = $(TOPSP_SCAN_REPORT)
EQUIV_SCAN_SYNTH_OF_ostia_ddp_sp := ostia_ddp_sp
$(eval $(call equiv_paired_rules,ostia_ddp_sp,equiv-paired-synth-ostia_ddp_sp,$$(call synth_netlist,ostia_ddp_sp),,,))
$(eval $(call equiv_final_rules,ostia_ddp_sp))

# Shift through every chain of the top and of the partitions, with the single-port macros' models
TOPSP_SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(CELL_LIB_SLOW) --sram-models $(SRAM_MODELS_SP) \
	--verilator $(VERILATOR) --threads $(TOOL_THREADS) --spare-prefix spare_

$(BUILD_DIR)/scan/ostia_ddp_sp.v: $(TOPSP_FINAL)/ostia_ddp.odb
	mkdir -p $(BUILD_DIR)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

scan-shift-ostia_ddp_sp: $(BUILD_DIR)/scan/ostia_ddp_sp.v $(BUILD_DIR)/scan/ddp_tap_sp.v
	$(TOPSP_SCAN_SHIFT) --level ostia_ddp --netlist $(BUILD_DIR)/scan/ostia_ddp_sp.v --chains $(TOPSP_SCAN_REPORT) \
		--tap-netlist $(BUILD_DIR)/scan/ddp_tap_sp.v --tap-chains $(TAPSP_REPORTS)/scan_chains.rpt --out $(BUILD_DIR)/scan/ostia_ddp_sp

# TopMetal2 spacing (TM2.bR) on the final GDS
check-tm2-ostia_ddp_sp:
	$(PYTHON) scripts/check_tm2_spacing.py $(TOPSP_FINAL)/ostia_ddp.gds

# The hub's pin table of this outline against the final layout
pin-order-ostia_ddp_sp:
	$(PYTHON) flow/ostia_ddp_sp/pins.py --floorplan $(TOPSP_FLOORPLAN)/floorplan.mk --csv $(TOPSP_PINS)
	$(PYTHON) scripts/check_pin_order.py --csv $(TOPSP_PINS) --def $(TOPSP_FINAL)/ostia_ddp.def

# The top from synthesis, on the partition's views
.PHONY: layout-test-sp-top
layout-test-sp-top:
	$(MAKE) synth-ostia_ddp_sp
	$(MAKE) equiv-ostia_ddp_sp EQUIV_SCAN_ostia_ddp_sp=1
	$(MAKE) layout-ostia_ddp_sp TOPSP_STAGE=finish
	$(MAKE) def-ostia_ddp_sp
	$(MAKE) gate-ostia_ddp_sp
	$(MAKE) check-floorplan-ostia_ddp_sp
	$(MAKE) paths-ostia_ddp_sp
	$(MAKE) spares-ostia_ddp_sp
	$(MAKE) slew-eco-ostia_ddp_sp
	$(MAKE) equiv-final-ostia_ddp_sp
	$(MAKE) equiv-scan-ostia_ddp_sp
	$(MAKE) scan-shift-ostia_ddp_sp
	$(MAKE) check-tm2-ostia_ddp_sp
	$(MAKE) pin-order-ostia_ddp_sp

# The constraints take the period from CLK_PERIOD_NS in every step that reads them
layout-ostia_ddp_sp paths-ostia_ddp_sp spares-ostia_ddp_sp slew-eco-ostia_ddp_sp $(TOPSP_WORK)/flow_inputs.sha: \
	export CLK_PERIOD_NS := $(TOPSP_PERIOD)
