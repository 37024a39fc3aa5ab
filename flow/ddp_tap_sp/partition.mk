# Release 4.0 of the partition, the half-rate derivative on single-port memories: synthesis to views at 8.0 ns
# Included by the Makefile after flow/release_3_1.mk and tools/equiv_scan.mk. The layout runs the partition's flow
# scripts with the configuration and floorplan of flow/ddp_tap_sp; the spare cells are placed by the release 1.1
# stage on the routed layout.

TAPSP_FLOW_CONFIG := flow/ddp_tap_sp/config.mk
TAPSP_WORK := $(BUILD_DIR)/ddp_tap_sp/flow
TAPSP_RESULTS := $(TAPSP_WORK)/results/ihp-sg13g2/ddp_tap/base
TAPSP_REPORTS := $(TAPSP_WORK)/reports/ihp-sg13g2/ddp_tap/base
TAPSP_LOGS := $(TAPSP_WORK)/logs/ihp-sg13g2/ddp_tap/base
TAPSP_LAYOUT := $(BUILD_DIR)/ddp_tap_sp/layout
TAPSP_FINAL := $(BUILD_DIR)/ddp_tap_sp/final
TAPSP_VIEWS := $(BUILD_DIR)/ddp_tap_sp/views
TAPSP_STAGE ?= route
TAPSP_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TAPSP_FLOW_CONFIG)) WORK_HOME=$(abspath $(TAPSP_WORK)) \
	$(FLOW_TOOL_VARS) $(call flow_synth_vars,ddp_tap_sp)
TAPSP_FLOW = $(TAPSP_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TAPSP_RESULTS)))
TAPSP_FLOW_FILES = $(filter-out %/__pycache__ %/partition.mk $(ECO_FLOW_FILES),$(wildcard flow/ddp_tap/* flow/ddp_tap_sp/* flow/common/*))
TAPSP_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(SRAM_LEFS_SP)
TAPSP_PERIOD := $(CLK_PERIOD_ddp_tap_sp)

.PHONY: layout-ddp_tap_sp def-ddp_tap_sp picture-ddp_tap_sp check-floorplan-ddp_tap_sp paths-ddp_tap_sp \
	spares-ddp_tap_sp gate-ddp_tap_sp early-ddp_tap_sp scan-shift-ddp_tap_sp equiv-final-ddp_tap_sp \
	extract-ddp_tap_sp views-ddp_tap_sp signoff-ddp_tap_sp layout-test-ddp_tap_sp

# A new netlist or SDC restarts the flow from its copy, any other change of the inputs from the floorplan.
$(BUILD_DIR)/ddp_tap_sp/flow_inputs.sha: $(call synth_netlist,ddp_tap_sp) constraints/ddp_tap.sdc $(TAPSP_FLOW_FILES)
	mkdir -p $(@D)
	cat $^ | sha256sum > $@.new
	if ! cmp -s $< $(TAPSP_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ddp_tap.sdc $(TAPSP_RESULTS)/1_2_yosys.sdc; then \
		$(TAPSP_FLOW_COPY) clean_all; $(TAPSP_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TAPSP_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish; \
	fi
	mv $@.new $@

# TAPSP_STAGE names the flow's stage to reach (floorplan, place, cts, route, finish); each stage keeps its database,
# and a stage reached before is not run again.
layout-ddp_tap_sp: $(BUILD_DIR)/ddp_tap_sp/flow_inputs.sha
	$(TAPSP_FLOW) $(TAPSP_STAGE)

def-ddp_tap_sp:
	mkdir -p $(TAPSP_LAYOUT)
	ODB_FILE=$(TAPSP_RESULTS)/3_place.odb DEF_FILE=$(TAPSP_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TAPSP_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TAPSP_RESULTS)/5_route.odb DEF_FILE=$(TAPSP_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

picture-ddp_tap_sp:
	for stage in 3_place 5_route; do \
		if [ -f $(TAPSP_LAYOUT)/$$stage.def ]; then \
			LAYOUT_LEFS="$(TAPSP_LEFS)" LAYOUT_DEF=$(TAPSP_LAYOUT)/$$stage.def LAYOUT_PNG=$(TAPSP_LAYOUT)/$$stage.png \
				$(PICTURE_RUN) flow/common/layout_picture.tcl > $(TAPSP_LAYOUT)/$$stage.picture.log 2>&1 || exit 1; fi; \
	done

check-floorplan-ddp_tap_sp:
	$(PYTHON) scripts/check_floorplan_tap_sp.py --def $(TAPSP_LAYOUT)/3_place.def --lef $(TAPSP_LEFS) --config $(TAPSP_FLOW_CONFIG)

# Worst setup paths of the placed and the finished layout, by cause, at the slow corner
TAPSP_PATHS_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS_SLOW_SP)
paths-ddp_tap_sp:
	mkdir -p $(BUILD_DIR)/ddp_tap_sp/paths
	for stage in place route; do \
		odb=$(TAPSP_RESULTS)/$$( [ $$stage = place ] && echo 3_place || echo 6_final ).odb; \
		test -f $$odb || { echo "paths: no $$odb"; exit 1; }; \
		CLK_PERIOD_NS=$(TAPSP_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) PATHS_ODB=$$odb PATHS_LIBS="$(TAPSP_PATHS_LIBS)" \
			PATHS_SDC=constraints/ddp_tap.sdc PATHS_COUNT=$(PATHS_COUNT) PATHS_OUT=$(BUILD_DIR)/ddp_tap_sp/paths/$$stage.rpt \
			PATHS_PROPAGATED=$$( [ $$stage = place ] && echo 0 || echo 1 ) \
			$(PNR_RUN) -threads $(TOOL_THREADS) scripts/path_table.tcl > $(BUILD_DIR)/ddp_tap_sp/paths/$$stage.log 2>&1 || \
			{ tail -n 5 $(BUILD_DIR)/ddp_tap_sp/paths/$$stage.log; exit 1; }; \
		$(PYTHON) scripts/path_table.py $(BUILD_DIR)/ddp_tap_sp/paths/$$stage.rpt --count 20 \
			--title "ddp_tap_sp, $$stage ($$odb, slow corner, flow's estimate)" | tee $(BUILD_DIR)/ddp_tap_sp/paths/$$stage.txt; \
	done

# Spare cells on the routed layout, by the stage that release 1.1 ran on the 1.0 layout, as a flow variant of its own
TAPSP_SPARE_VARIANT := spares
TAPSP_SPARE_RESULTS := $(TAPSP_WORK)/results/ihp-sg13g2/ddp_tap/$(TAPSP_SPARE_VARIANT)
TAPSP_SPARE_DIRS := $(foreach kind,logs objects reports results,$(TAPSP_WORK)/$(kind)/ihp-sg13g2/ddp_tap/$(TAPSP_SPARE_VARIANT))
TAPSP_SPARE_FLOW = $(TAPSP_FLOW) FLOW_VARIANT=$(TAPSP_SPARE_VARIANT)

spares-ddp_tap_sp:
	@test -f $(TAPSP_RESULTS)/6_final.odb || { echo "4.0: no routed partition (make layout-ddp_tap_sp TAPSP_STAGE=finish)"; exit 1; }
	rm -rf $(TAPSP_SPARE_DIRS) $(TAPSP_FINAL)
	ECO_START_ODB=$(abspath $(TAPSP_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TAPSP_RESULTS)/6_final.sdc) \
		$(TAPSP_SPARE_FLOW) RUN_SCRIPT=$(abspath flow/ddp_tap/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(TAPSP_SPARE_FLOW) do-6_report do-gds
	mkdir -p $(TAPSP_FINAL)
	for view in odb def v; do cp $(TAPSP_SPARE_RESULTS)/6_final.$$view $(TAPSP_FINAL)/ddp_tap.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TAPSP_FINAL)/ddp_tap.def --out $(TAPSP_FINAL)/ddp_tap_spares.tsv
	$(PYTHON) scripts/eco_compare.py --before $(TAPSP_RESULTS)/6_final.def --after $(TAPSP_FINAL)/ddp_tap.def \
		--rerouted $(BUILD_DIR)/ddp_tap_sp/spares_rerouted_nets.txt | tee $(BUILD_DIR)/ddp_tap_sp/spares_changes.txt
	cp $(TAPSP_SPARE_RESULTS)/6_final.gds $(TAPSP_FINAL)/ddp_tap.gds

gate-ddp_tap_sp:
	$(PYTHON) scripts/flow_gate.py --level ddp_tap_sp --logs $(TAPSP_LOGS) --def $(TAPSP_RESULTS)/6_final.def

early-ddp_tap_sp:
	$(SIGNOFF) run signoff/ddp_tap_sp.toml --early $(TAPSP_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ddp_tap_sp

# Proofs of the final netlist: functional mode with scan_en held at 0, then with scan_en free, register by register
equiv-final-ddp_tap_sp:
	$(MAKE) equiv-ddp_tap_sp EQUIV_NETLIST_ddp_tap_sp=$(TAPSP_FINAL)/ddp_tap.v EQUIV_SCAN_ddp_tap_sp=1

EQUIV_SCAN_FINAL_ddp_tap_sp = $(TAPSP_FINAL)/ddp_tap.v
EQUIV_SCAN_CHAINS_ddp_tap_sp = $(TAPSP_REPORTS)/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ddp_tap_sp := ddp_tap_sp
$(eval $(call equiv_paired_rules,ddp_tap_sp,equiv-paired-synth-ddp_tap_sp,$$(call synth_netlist,ddp_tap_sp),,,))
$(eval $(call equiv_final_rules,ddp_tap_sp))

# Scan shift through every chain, with the single-port macros' models
TAPSP_SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(CELL_LIB_SLOW) --sram-models $(SRAM_MODELS_SP) \
	--verilator $(VERILATOR) --threads $(TOOL_THREADS) --spare-prefix spare_

$(BUILD_DIR)/scan/ddp_tap_sp.v: $(TAPSP_FINAL)/ddp_tap.odb
	mkdir -p $(BUILD_DIR)/scan
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

scan-shift-ddp_tap_sp: $(BUILD_DIR)/scan/ddp_tap_sp.v
	$(TAPSP_SCAN_SHIFT) --level ddp_tap --netlist $< --chains $(TAPSP_REPORTS)/scan_chains.rpt --out $(BUILD_DIR)/scan/ddp_tap_sp

# Views for the top
# Sign-off's extraction of the final layout gives each corner's parasitics. Each corner's Liberty is then written
# in a session of its own: with several corners loaded, the fast view takes the slow corner's delays.
TAPSP_VIEW_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS_SP),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TAPSP_VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS_SP),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
TAPSP_VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS_SP),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
tapsp_view_spef = $(BUILD_DIR)/ddp_tap_sp/extract/parasitics/$(TAP_SPEF_NAME_$(1)).spef

define tapsp_view_corner
	TIMING_VIEW=1 CLK_PERIOD_NS=$(TAPSP_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_ODB=$(TAPSP_FINAL)/ddp_tap.odb \
		VIEW_PARASITICS=$(call tapsp_view_spef,$(1)) VIEW_LIBS="$(TAPSP_VIEW_LIBS_$(1))" VIEW_CORNER=$(1) \
		VIEW_SDC=constraints/ddp_tap.sdc VIEW_DIR=$(TAPSP_VIEWS) VIEW_LEF=$(if $(filter slow,$(1)),$(TAPSP_VIEWS)/ddp_tap.lef) \
		$(PNR_RUN) -threads $(TOOL_THREADS) flow/ddp_tap/views.tcl > $(TAPSP_VIEWS)/logs/$(1).log 2>&1

endef

extract-ddp_tap_sp:
	@test -f $(TAPSP_FINAL)/ddp_tap.odb -a -f $(TAPSP_FINAL)/ddp_tap.def || \
		{ echo "views: no final layout of ddp_tap_sp in $(TAPSP_FINAL)"; exit 1; }
	$(SIGNOFF) run signoff/ddp_tap_sp.toml --only parasitics --out $(BUILD_DIR)/ddp_tap_sp/extract
	for spef in $(foreach corner,$(TAP_VIEW_CORNERS),$(call tapsp_view_spef,$(corner))); do \
		test -s $$spef || { echo "views: the extraction wrote no $$spef"; exit 1; }; done

views-ddp_tap_sp: extract-ddp_tap_sp
	rm -rf $(TAPSP_VIEWS)
	mkdir -p $(TAPSP_VIEWS)/logs
	$(foreach corner,$(TAP_VIEW_CORNERS),$(call tapsp_view_corner,$(corner)))
	cp $(TAPSP_FINAL)/ddp_tap.gds $(TAPSP_VIEWS)/ddp_tap.gds
	echo "$(TAPSP_FINAL)/ddp_tap.odb $(foreach corner,$(TAP_VIEW_CORNERS),$(call tapsp_view_spef,$(corner)))" > $(TAPSP_VIEWS)/source.txt

signoff-ddp_tap_sp:
	$(SIGNOFF) run signoff/ddp_tap_sp.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ddp_tap_sp

# The partition from synthesis through its views, with the proofs of its synthesis and final netlist and the shift
# through every chain
layout-test-ddp_tap_sp:
	$(MAKE) synth-ddp_tap_sp
	$(MAKE) equiv-ddp_tap_sp
	$(MAKE) layout-ddp_tap_sp TAPSP_STAGE=finish
	$(MAKE) def-ddp_tap_sp
	$(MAKE) gate-ddp_tap_sp
	$(MAKE) check-floorplan-ddp_tap_sp
	$(MAKE) paths-ddp_tap_sp
	$(MAKE) spares-ddp_tap_sp
	$(MAKE) views-ddp_tap_sp
	$(MAKE) equiv-final-ddp_tap_sp
	$(MAKE) equiv-scan-ddp_tap_sp
	$(MAKE) scan-shift-ddp_tap_sp
