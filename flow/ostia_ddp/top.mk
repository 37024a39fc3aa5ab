# Partition views
# Each corner's Liberty is written in a session of its own, from the partition's SDC without port
# drivers (TIMING_VIEW), on the finished layout with the parasitics that sign-off extracts for that
# corner. With the flow's single extraction the views gave the partition's registers 0.1 to 0.16 ns
# less clock insertion than sign-off and flat timing found, and the top's tree was balanced short.
# The views are written for the 1.0 layout (ddp_tap), which the 1.0 top is built on, and for the
# 1.1 layout with its spare cells (ddp_tap_eco), which the released top and the hand-off use.
TAP_VIEW_CORNERS := slow typ fast
TAP_SPEF_NAME_slow := slow_1p08V_125C
TAP_SPEF_NAME_typ := typ_1p20V_25C
TAP_SPEF_NAME_fast := fast_1p32V_m40C
tap_view_spef = $(BUILD_DIR)/$(1)/extract/parasitics/$(TAP_SPEF_NAME_$(2)).spef
# The cells' Liberty is the platform's, as in the flow; the macros' is the kit's.
tap_view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(2).lib)
TAP_VIEW_LIBS_slow = $(call tap_view_libs,slow_1p08V_125C,slow_1p08V_125C)
TAP_VIEW_LIBS_typ = $(call tap_view_libs,typ_1p20V_25C,typ_1p20V_25C)
TAP_VIEW_LIBS_fast = $(call tap_view_libs,fast_1p32V_m40C,fast_1p32V_m55C)

TAP_VIEW_ODB_ddp_tap = $(TAP_RESULTS)/6_final.odb
TAP_VIEW_FINAL_ddp_tap = $(BUILD_DIR)/ddp_tap/final
TAP_VIEW_ODB_ddp_tap_eco = $(TAP_ECO_FINAL)/ddp_tap.odb
TAP_VIEW_FINAL_ddp_tap_eco = $(TAP_ECO_FINAL)

define tap_view_corner
	TIMING_VIEW=1 PLATFORM_DIR=$(PLATFORM_DIR) VIEW_ODB=$(TAP_VIEW_ODB_$(1)) VIEW_PARASITICS=$(call tap_view_spef,$(1),$(2)) \
		VIEW_LIBS="$(TAP_VIEW_LIBS_$(2))" VIEW_CORNER=$(2) VIEW_SDC=constraints/ddp_tap.sdc VIEW_DIR=$(BUILD_DIR)/$(1)/views \
		VIEW_LEF=$(if $(filter slow,$(2)),$(BUILD_DIR)/$(1)/views/ddp_tap.lef) \
		$(PNR_RUN) -threads $(TOOL_THREADS) flow/ddp_tap/views.tcl > $(BUILD_DIR)/$(1)/views/logs/$(2).log 2>&1

endef

# Sign-off's extraction of the final layout, every corner
define tap_view_rules
.PHONY: extract-$(1) views-$(1)
extract-$(1):
	@test -f $$(TAP_VIEW_ODB_$(1)) -a -f $$(TAP_VIEW_FINAL_$(1))/ddp_tap.def || \
		{ echo "views: no final layout of $(1) in $$(TAP_VIEW_FINAL_$(1))"; exit 1; }
	$$(SIGNOFF) run signoff/ddp_tap.toml -D layout=$$(TAP_VIEW_FINAL_$(1)) --only parasitics --out $(BUILD_DIR)/$(1)/extract
	for spef in $$(foreach corner,$$(TAP_VIEW_CORNERS),$$(call tap_view_spef,$(1),$$(corner))); do \
		test -s $$$$spef || { echo "views: the extraction wrote no $$$$spef"; exit 1; }; done

views-$(1): extract-$(1)
	rm -rf $(BUILD_DIR)/$(1)/views
	mkdir -p $(BUILD_DIR)/$(1)/views/logs
	$$(foreach corner,$$(TAP_VIEW_CORNERS),$$(call tap_view_corner,$(1),$$(corner)))
	cp $$(TAP_VIEW_FINAL_$(1))/ddp_tap.gds $(BUILD_DIR)/$(1)/views/ddp_tap.gds
	echo "$$(TAP_VIEW_ODB_$(1)) $$(foreach corner,$$(TAP_VIEW_CORNERS),$$(call tap_view_spef,$(1),$$(corner)))" > $(BUILD_DIR)/$(1)/views/source.txt
endef
$(foreach build,ddp_tap ddp_tap_eco,$(eval $(call tap_view_rules,$(build))))

# Top layout
# The floorplan is written again from the partition's abstract. A new netlist or SDC restarts the
# flow from its copy, and any other change of the inputs from the floorplan.
TOP_LAYOUT := $(TOP_WORK)/layout
TOP_STAGE ?= route
TOP_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
	TAP_VIEWS=$(abspath $(TAP_VIEWS)) $(FLOW_TOOL_VARS) $(call flow_synth_vars,ostia_ddp)
TOP_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(ROW_MACRO_LEF) $(TAP_VIEWS)/ddp_tap.lef
TAP_VIEW_FILES = $(addprefix $(TAP_VIEWS)/,ddp_tap.lef ddp_tap_slow.lib ddp_tap_fast.lib)

.PHONY: layout-ostia_ddp def-ostia_ddp picture-ostia_ddp check-floorplan-ostia_ddp
$(TOP_WORK)/flow_inputs.sha: $(call synth_netlist,ostia_ddp) constraints/ostia_ddp.sdc $(TAP_VIEW_FILES) \
		$(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ostia_ddp/* flow/common/*))
	$(MAKE) floorplan-ostia_ddp
	cat $^ $(TOP_FLOORPLAN)/floorplan.tcl $(TOP_FLOORPLAN)/pins.tcl | sha256sum > $@.new
	if ! cmp -s $< $(TOP_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ostia_ddp.sdc $(TOP_RESULTS)/1_2_yosys.sdc; then \
		$(TOP_FLOW_COPY) clean_all; $(TOP_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TOP_FLOW) clean_floorplan; \
	fi
	mv $@.new $@

layout-ostia_ddp: $(TOP_WORK)/flow_inputs.sha
	$(TOP_FLOW) $(TOP_STAGE)

# DEF of the placed and of the routed layout, for the checks and the picture
def-ostia_ddp:
	mkdir -p $(TOP_LAYOUT)
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TOP_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TOP_RESULTS)/5_route.odb DEF_FILE=$(TOP_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

picture-ostia_ddp:
	LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$(TOP_LAYOUT)/3_place.def LAYOUT_PNG=$(TOP_LAYOUT)/ostia_ddp_placed.png \
		$(PICTURE_RUN) flow/common/layout_picture.tcl

check-floorplan-ostia_ddp:
	$(PYTHON) scripts/check_floorplan_top.py --def $(TOP_LAYOUT)/3_place.def --lef $(TOP_LEFS) \
		$(if $(wildcard $(TOP_RESULTS)/route.guide),--guides $(TOP_RESULTS)/route.guide)
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP_LAYOUT)/3_place.def --lef $(TOP_LEFS)
