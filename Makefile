# OSTIA-DDP build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

BUILD_DIR := build
PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1

include tools/tools.mk
include tools/equiv_scan.mk
include tools/equiv_unit.mk

# Kit views for own scripts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
PLATFORM_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ROW_MACRO_LEF := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Model and cases
.PHONY: model-test cases cases-check
# The model test expects the 34 case folders of the 8 ns bench under tests/cases, and checks the 37 half-rate
# folders in tests/cases/half_rate. Release 3.0's folder of cases at 6.667 ns stands beside them, so the test runs
# on a copy that holds the model and every other file of tests/cases; cases-check holds that folder to the
# generator.
MODEL_TEST_DIR := $(BUILD_DIR)/model_test
model-test:
	rm -rf $(MODEL_TEST_DIR)
	mkdir -p $(MODEL_TEST_DIR)/tests/cases
	cp -r model $(MODEL_TEST_DIR)/
	find tests/cases -mindepth 1 -maxdepth 1 ! -name $(notdir $(CASES_3_0)) -exec cp -r {} $(MODEL_TEST_DIR)/tests/cases/ \;
	cd $(MODEL_TEST_DIR) && $(PYTHON) model/test_model.py

# Release 3.0's cases at 6.667 ns: the held generator and model write them into a folder of their own, which both
# 3.0 descriptions name by +cases (a reset pulse of the 8 ns files falls under 200 ns at 6.667 ns).
CASES_3_0 := tests/cases/clk_6.667
CASES_3_0_ARGS := --period-ns 6.667 --ring-ns 40 --ring-seed 1 --out $(CASES_3_0)

# Release 4.0's half-rate cases: a line's words two cycles apart at 8.0 ns; both 4.0 descriptions name this
# folder by +cases, with +word_cycles=2.
CASES_4_0 := tests/cases/half_rate
CASES_4_0_ARGS := --period-ns 8.0 --word-cycles 2 --out $(CASES_4_0)

cases:
	$(PYTHON) tests/cases/generate.py
	$(PYTHON) tests/cases/generate.py $(CASES_3_0_ARGS)
	$(PYTHON) tests/cases/generate.py $(CASES_4_0_ARGS)

# The committed cases must be what the generator writes from the committed model.
cases-check:
	$(PYTHON) tests/cases/generate.py --check
	$(PYTHON) tests/cases/generate.py $(CASES_3_0_ARGS) --check
	$(PYTHON) tests/cases/generate.py $(CASES_4_0_ARGS) --check

# Bench under sign-off: the checks that need only the sources, for the partition and the 2.0 top, for both 3.1
# levels at 6.667 ns and for both levels of the 4.0 derivative at half rate;
# signoff-function-1.x runs them on the 1.1 and 1.2 descriptions with the benches they were released with.
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: signoff-function signoff-function-1.x
signoff-function:
	$(SIGNOFF) run signoff/ddp_tap.toml --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/function/ddp_tap
	$(SIGNOFF) run signoff/ostia_ddp_2_0.toml --only $(SIGNOFF_FUNCTION_CHECKS) \
		--out $(BUILD_DIR)/signoff/function/ostia_ddp_2_0
	$(SIGNOFF) run signoff/ddp_tap_3_1.toml --only $(SIGNOFF_FUNCTION_CHECKS) \
		--out $(BUILD_DIR)/signoff/function/ddp_tap_3_1
	$(SIGNOFF) run signoff/ostia_ddp_3_1.toml --only $(SIGNOFF_FUNCTION_CHECKS) \
		--out $(BUILD_DIR)/signoff/function/ostia_ddp_3_1
	$(SIGNOFF) run signoff/ddp_tap_sp.toml --only $(SIGNOFF_FUNCTION_CHECKS) \
		--out $(BUILD_DIR)/signoff/function/ddp_tap_sp
	$(SIGNOFF) run signoff/ostia_ddp_sp.toml --only $(SIGNOFF_FUNCTION_CHECKS) \
		--out $(BUILD_DIR)/signoff/function/ostia_ddp_sp

signoff-function-1.x:
	$(MAKE) release-1.1-cases-check
	$(SIGNOFF) run signoff/ostia_ddp.toml --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/function/ostia_ddp
	$(MAKE) release-1.2-sources release-1.2-cases-check
	$(SIGNOFF) run signoff/ostia_ddp_1_2.toml --only $(SIGNOFF_FUNCTION_CHECKS) \
		--out $(BUILD_DIR)/signoff/function/ostia_ddp_1_2

# The 1.0 layouts do not read the ECO's scripts, so a change of those leaves them as they are.
ECO_FLOW_FILES := flow/common/spare_cells.tcl flow/ddp_tap/eco.tcl flow/ddp_tap/eco.mk $(wildcard flow/ostia_ddp/eco* flow/ostia_ddp/metal_eco*)

# Partition layout
# The flow copies the synthesized netlist and SDC once; a change of their content, or of the
# partition's layout scripts, restarts it from the stage that reads them.
TAP_FLOW_CONFIG := flow/ddp_tap/config.mk
TAP_WORK := $(BUILD_DIR)/ddp_tap/flow
TAP_RESULTS := $(TAP_WORK)/results/ihp-sg13g2/ddp_tap/base
TAP_LAYOUT := $(BUILD_DIR)/ddp_tap/layout
TAP_STAGE ?= route
TAP_FLOW_COPY = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TAP_FLOW_CONFIG)) WORK_HOME=$(abspath $(TAP_WORK)) \
	$(FLOW_TOOL_VARS) $(call flow_synth_vars,ddp_tap)
TAP_FLOW = $(TAP_FLOW_COPY) $(call flow_keep_synth,$(abspath $(TAP_RESULTS)))
TAP_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(SRAM_LEFS)

.PHONY: layout-ddp_tap def-ddp_tap picture-ddp_tap check-floorplan-ddp_tap
$(BUILD_DIR)/ddp_tap/flow_inputs.sha: $(call synth_netlist,ddp_tap) constraints/ddp_tap.sdc $(filter-out %/__pycache__ $(ECO_FLOW_FILES),$(wildcard flow/ddp_tap/* flow/common/*))
	mkdir -p $(@D)
	cat $^ | sha256sum > $@.new
	if ! cmp -s $< $(TAP_RESULTS)/1_2_yosys.v || ! cmp -s constraints/ddp_tap.sdc $(TAP_RESULTS)/1_2_yosys.sdc; then \
		$(TAP_FLOW_COPY) clean_all; $(TAP_FLOW_COPY) synth; \
	elif ! cmp -s $@.new $@; then \
		$(TAP_FLOW) clean_floorplan; \
	fi
	mv $@.new $@

layout-ddp_tap: $(BUILD_DIR)/ddp_tap/flow_inputs.sha
	$(TAP_FLOW) $(TAP_STAGE)

# DEF of the placed and of the last layout, for the checks and the picture
def-ddp_tap:
	mkdir -p $(TAP_LAYOUT)
	ODB_FILE=$(TAP_RESULTS)/3_place.odb DEF_FILE=$(TAP_LAYOUT)/3_place.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	if [ -f $(TAP_RESULTS)/5_route.odb ]; then \
		ODB_FILE=$(TAP_RESULTS)/5_route.odb DEF_FILE=$(TAP_LAYOUT)/5_route.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl; fi

picture-ddp_tap:
	LAYOUT_LEFS="$(TAP_LEFS)" LAYOUT_DEF=$(TAP_LAYOUT)/3_place.def LAYOUT_PNG=$(TAP_LAYOUT)/ddp_tap_placed.png \
		$(PICTURE_RUN) flow/common/layout_picture.tcl

check-floorplan-ddp_tap:
	$(PYTHON) scripts/check_floorplan.py --def $(TAP_LAYOUT)/3_place.def --lef $(TAP_LEFS) --config $(TAP_FLOW_CONFIG)

# Final views of each level for sign-off
.PHONY: final-ddp_tap final-ostia_ddp
final-ddp_tap:
	mkdir -p $(BUILD_DIR)/ddp_tap/final
	cp $(TAP_RESULTS)/6_final.def $(BUILD_DIR)/ddp_tap/final/ddp_tap.def
	cp $(TAP_RESULTS)/6_final.gds $(BUILD_DIR)/ddp_tap/final/ddp_tap.gds

final-ostia_ddp:
	mkdir -p $(BUILD_DIR)/ostia_ddp/final
	cp $(TOP_RESULTS)/6_final.def $(BUILD_DIR)/ostia_ddp/final/ostia_ddp.def
	cp $(TOP_RESULTS)/6_final.gds $(BUILD_DIR)/ostia_ddp/final/ostia_ddp.gds

# Top layout
TOP_FLOW_CONFIG := flow/ostia_ddp/config.mk
TOP_WORK := $(BUILD_DIR)/ostia_ddp
TOP_FLOORPLAN := $(TOP_WORK)/floorplan
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/ostia_ddp/base
TAP_VIEWS := $(BUILD_DIR)/ddp_tap/views
TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath $(TOP_FLOW_CONFIG)) WORK_HOME=$(abspath $(TOP_WORK)) \
	TAP_VIEWS=$(abspath $(TAP_VIEWS)) $(FLOW_TOOL_VARS) $(call flow_synth_vars,ostia_ddp) \
	$(call flow_keep_synth,$(abspath $(TOP_RESULTS)))

.PHONY: floorplan-ostia_ddp pin-order-check
floorplan-ostia_ddp:
	$(PYTHON) flow/ostia_ddp/floorplan.py --tap-lef $(TAP_VIEWS)/ddp_tap.lef --row-lef $(ROW_MACRO_LEF) --out $(TOP_FLOORPLAN)
	$(PYTHON) flow/ostia_ddp/pin_order.py --release 1 --tcl $(TOP_FLOORPLAN)/pins.tcl

pin-order-check:
	$(PYTHON) flow/ostia_ddp/pin_order.py --check-rst doc/pin_order.rst

include flow/ostia_ddp/top.mk
include flow/ostia_ddp_2_0/top.mk
include flow/ostia_ddp_3_0/top.mk
include flow/ostia_ddp_3_1/top.mk
include flow/flat_timing.mk
include flow/handoff.mk
include flow/ddp_tap/eco.mk
include flow/ddp_tap_3_0/partition.mk
include flow/ddp_tap_3_1/partition.mk
include flow/checks.mk
include flow/clock_ratio.mk
include flow/pictures.mk
include flow/clock_sweep.mk
include flow/release_3_0.mk
include flow/release_3_1.mk
include flow/ddp_tap_sp/partition.mk
include flow/ostia_ddp_sp/top.mk
include flow/release_4_0.mk
include flow/power_4_0.mk
include flow/eco_guards.mk
include flow/view_check.mk
include flow/case_power.mk
include flow/power_causes.mk

# Scan shift through every chain
# The chains are stitched in placement, so the netlists are written from each level's placed database.
SCAN_DIR := $(BUILD_DIR)/scan
TAP_SCAN_REPORT = $(TAP_WORK)/reports/ihp-sg13g2/ddp_tap/base/scan_chains.rpt
TOP_SCAN_REPORT = $(TOP_WORK)/reports/ihp-sg13g2/ostia_ddp/base/scan_chains.rpt
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(CELL_LIB_SLOW) --sram-models $(SRAM_MODELS) \
	--verilator $(VERILATOR) --threads $(TOOL_THREADS) --spare-prefix spare_

$(SCAN_DIR)/ddp_tap.v: $(TAP_RESULTS)/3_place.odb
	mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

$(SCAN_DIR)/ostia_ddp.v: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

.PHONY: scan-shift-ddp_tap scan-shift-ostia_ddp
scan-shift-ddp_tap: $(SCAN_DIR)/ddp_tap.v
	$(SCAN_SHIFT) --level ddp_tap --netlist $< --chains $(TAP_SCAN_REPORT) --out $(SCAN_DIR)/ddp_tap

scan-shift-ostia_ddp: $(SCAN_DIR)/ostia_ddp.v $(SCAN_DIR)/ddp_tap.v
	$(SCAN_SHIFT) --level ostia_ddp --netlist $(SCAN_DIR)/ostia_ddp.v --chains $(TOP_SCAN_REPORT) \
		--tap-netlist $(SCAN_DIR)/ddp_tap.v --tap-chains $(TAP_SCAN_REPORT) --out $(SCAN_DIR)/ostia_ddp

# Release 1.1: the partition's spares and the top's functional ECO, each on its level's 1.0 layout
include flow/ostia_ddp/eco.mk
include flow/ostia_ddp/metal_eco.mk

$(SCAN_DIR)/ddp_tap_eco.v: $(TAP_ECO_FINAL)/ddp_tap.gds
	mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$(TAP_ECO_FINAL)/ddp_tap.odb NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl

.PHONY: scan-shift-ddp_tap_eco
scan-shift-ddp_tap_eco: $(SCAN_DIR)/ddp_tap_eco.v
	$(SCAN_SHIFT) --level ddp_tap --netlist $< --chains $(TAP_SCAN_REPORT) --out $(SCAN_DIR)/ddp_tap_eco

# Flow gate and early sign-off of each level
.PHONY: gate-ddp_tap gate-ostia_ddp early-ddp_tap early-ostia_ddp
gate-ddp_tap:
	$(PYTHON) scripts/flow_gate.py --level ddp_tap --logs $(TAP_WORK)/logs/ihp-sg13g2/ddp_tap/base \
		--def $(TAP_RESULTS)/6_final.def

gate-ostia_ddp:
	$(PYTHON) scripts/flow_gate.py --level ostia_ddp --logs $(TOP_WORK)/logs/ihp-sg13g2/ostia_ddp/base \
		--def $(TOP_RESULTS)/6_final.def

early-ddp_tap:
	$(SIGNOFF) run signoff/ddp_tap.toml --early $(TAP_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ddp_tap

early-ostia_ddp:
	$(MAKE) release-1.1-sources
	$(SIGNOFF) run signoff/ostia_ddp.toml --early $(TOP_LAYOUT)/3_place.def --out $(BUILD_DIR)/signoff/early/ostia_ddp

# The partition through GDS and its 1.1 ECO, then the 2.0 top through GDS, with the checks that follow each layout
.PHONY: layout-test layout-test-1.x
layout-test:
	$(MAKE) synth-ddp_tap
	$(MAKE) equiv-ddp_tap
	$(MAKE) layout-ddp_tap TAP_STAGE=finish
	$(MAKE) def-ddp_tap final-ddp_tap
	$(MAKE) gate-ddp_tap
	$(MAKE) check-floorplan-ddp_tap
	$(MAKE) early-ddp_tap
	$(MAKE) equiv-ddp_tap EQUIV_NETLIST_ddp_tap=$(TAP_RESULTS)/6_final.v EQUIV_SCAN_ddp_tap=1
	$(MAKE) scan-shift-ddp_tap
	$(MAKE) views-ddp_tap
	$(MAKE) eco-ddp_tap-test
	$(MAKE) layout-test-2.0

# Release 2.0's top: its synthesis proved against the RTL, the layout, the spares, the slew repair against
# sign-off's extraction, and the final netlist proved again
.PHONY: layout-test-2.0
layout-test-2.0:
	$(MAKE) synth-ostia_ddp_2_0
	$(MAKE) equiv-ostia_ddp_2_0 EQUIV_SCAN_ostia_ddp_2_0=1
	$(MAKE) layout-ostia_ddp_2_0 TOP20_STAGE=finish
	$(MAKE) def-ostia_ddp_2_0
	$(MAKE) gate-ostia_ddp_2_0
	$(MAKE) check-floorplan-ostia_ddp_2_0
	$(MAKE) early-ostia_ddp_2_0
	$(MAKE) spares-ostia_ddp_2_0
	$(MAKE) slew-eco-ostia_ddp_2_0
	$(MAKE) equiv-ostia_ddp_2_0 EQUIV_NETLIST_ostia_ddp_2_0=$(TOP20_FINAL)/ostia_ddp.v EQUIV_SCAN_ostia_ddp_2_0=1
	$(MAKE) equiv-scan-ostia_ddp_2_0
	$(MAKE) scan-shift-ostia_ddp_2_0

# Releases 1.0 to 1.2 of the top, rebuilt from the partition's layouts: the 1.0 top through GDS, its 1.1 ECO and
# the 1.2 metal-only ECO
layout-test-1.x:
	$(MAKE) synth-ostia_ddp
	$(MAKE) equiv-ostia_ddp
	$(MAKE) layout-ostia_ddp TOP_STAGE=finish
	$(MAKE) def-ostia_ddp final-ostia_ddp
	$(MAKE) gate-ostia_ddp
	$(MAKE) check-floorplan-ostia_ddp
	$(MAKE) early-ostia_ddp
	$(MAKE) equiv-ostia_ddp EQUIV_NETLIST_ostia_ddp=$(TOP_RESULTS)/6_final.v EQUIV_SCAN_ostia_ddp=1
	$(MAKE) scan-shift-ostia_ddp
	$(MAKE) eco-test
	$(MAKE) metal-eco-test

# Release 1.1 of the partition from its 1.0 layout, with the checks that follow its ECO
.PHONY: eco-ddp_tap-test
eco-ddp_tap-test:
	$(MAKE) eco-ddp_tap
	$(MAKE) views-ddp_tap_eco
	$(MAKE) equiv-ddp_tap EQUIV_NETLIST_ddp_tap=$(TAP_ECO_FINAL)/ddp_tap.v EQUIV_SCAN_ddp_tap=1
	$(MAKE) equiv-scan-ddp_tap_eco
	$(MAKE) scan-shift-ddp_tap_eco

# Release 1.1 of the top from its 1.0 layout, with the checks that follow its ECO
# The top's 1.1 synthesis is proved here in functional mode (scan_en held at 0), as the final netlists are. With
# scan_en free that proof did not end within 30 minutes, so equiv-paired-synth-ostia_ddp_eco proves it with the
# registers paired, which holds in every state.
.PHONY: eco-test
eco-test:
	$(MAKE) synth-ostia_ddp_eco
	$(MAKE) equiv-ostia_ddp_eco EQUIV_SCAN_ostia_ddp_eco=1
	$(MAKE) equiv-paired-synth-ostia_ddp_eco
	$(MAKE) eco-ostia_ddp
	$(MAKE) equiv-ostia_ddp_eco EQUIV_NETLIST_ostia_ddp_eco=$(ECO_FINAL)/ostia_ddp.v EQUIV_SCAN_ostia_ddp_eco=1
	$(MAKE) scan-shift-ostia_ddp_eco
	$(MAKE) eco-frozen-check

# Release 1.2 from the routed 1.1 top, with the checks that follow the metal-only ECO: equivalence of the
# synthesis and of the final netlist with the patched RTL, scan shift, and sign-off's [frozen] list
.PHONY: metal-eco-test
metal-eco-test:
	$(MAKE) release-1.2-sources
	$(MAKE) release-1.2-cases-check
	$(MAKE) synth-ostia_ddp_1_2
	$(MAKE) equiv-ostia_ddp_1_2 EQUIV_SCAN_ostia_ddp_1_2=1
	$(MAKE) metal-eco-ostia_ddp
	$(MAKE) equiv-ostia_ddp_1_2 EQUIV_NETLIST_ostia_ddp_1_2=$(METAL_FINAL)/ostia_ddp.v EQUIV_SCAN_ostia_ddp_1_2=1
	$(MAKE) equiv-scan-ostia_ddp_1_2
	$(MAKE) scan-shift-ostia_ddp_1_2
	$(SIGNOFF) run signoff/ostia_ddp_1_2.toml --only frozen --out $(BUILD_DIR)/signoff/frozen/ostia_ddp_1_2

# Release 1.1's bench as released: bench/release_1.1 holds its testbench, model, generator and cases. The copy
# under build/ differs in one line, the testbench's folder of cases, since the bench reads its cases from the
# project root and tests/cases now holds the current release's.
RELEASE_1_1_DIR := $(BUILD_DIR)/release_1.1
RELEASE_1_1_SRC := $(RELEASE_1_1_DIR)/src
.PHONY: release-1.1-sources release-1.1-cases-check
release-1.1-sources:
	rm -rf $(RELEASE_1_1_DIR)/new
	mkdir -p $(RELEASE_1_1_DIR)/new
	cp -r bench/release_1.1/* $(RELEASE_1_1_DIR)/new/
	find $(RELEASE_1_1_DIR)/new -name __pycache__ -prune -exec rm -rf {} +
	sed -i 's|case_path = {"tests/cases/", test_name, "/"};|case_path = {"$(RELEASE_1_1_SRC)/tests/cases/", test_name, "/"};|' \
		$(RELEASE_1_1_DIR)/new/tb/ostia_ddp_tb.sv
	grep -q 'case_path = {"$(RELEASE_1_1_SRC)/tests/cases/"' $(RELEASE_1_1_DIR)/new/tb/ostia_ddp_tb.sv
	if [ -d $(RELEASE_1_1_SRC) ] && diff -r -q $(RELEASE_1_1_SRC) $(RELEASE_1_1_DIR)/new > /dev/null; then \
		rm -rf $(RELEASE_1_1_DIR)/new; else rm -rf $(RELEASE_1_1_SRC); mv $(RELEASE_1_1_DIR)/new $(RELEASE_1_1_SRC); fi

# The 1.1 cases must still be what the 1.1 generator writes from the 1.1 model.
release-1.1-cases-check: release-1.1-sources
	$(PYTHON) -B $(RELEASE_1_1_SRC)/tests/cases/generate.py --check > $(RELEASE_1_1_DIR)/cases_check.txt

# Release 1.2: the 1.1 sources (rtl/ with the units of rtl/release_2.0 and then of rtl/release_1.1, and release
# 1.1's bench) with the change of eco/release_1.2.patch, in a copy under build/
# The copy is rewritten only where its content changes, so that synthesis reruns only then. The patched
# generator writes the copy's cases, which the patch leaves out; eco/release_1.2.cases lists the 1.1 cases whose
# expected outputs change and the new ones.
RELEASE_1_2_DIR := $(BUILD_DIR)/release_1.2
RELEASE_1_2_SRC := $(RELEASE_1_2_DIR)/src
.PHONY: release-1.2-sources release-1.2-cases-check
release-1.2-sources:
	rm -rf $(RELEASE_1_2_DIR)/new
	mkdir -p $(RELEASE_1_2_DIR)/new
	cp -r rtl bench/release_1.1/* $(RELEASE_1_2_DIR)/new/
	cp rtl/release_2.0/*.sv $(RELEASE_1_2_DIR)/new/rtl/
	cp rtl/release_1.1/*.sv $(RELEASE_1_2_DIR)/new/rtl/
	rm -rf $(RELEASE_1_2_DIR)/new/rtl/release_1.0 $(RELEASE_1_2_DIR)/new/rtl/release_1.1 $(RELEASE_1_2_DIR)/new/rtl/release_2.0
	find $(RELEASE_1_2_DIR)/new -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --forward --no-backup-if-mismatch --reject-file=- -s -d $(RELEASE_1_2_DIR)/new < eco/release_1.2.patch
	cd $(RELEASE_1_2_DIR)/new && $(PYTHON) tests/cases/generate.py > /dev/null
	if [ -d $(RELEASE_1_2_SRC) ] && diff -r -q $(RELEASE_1_2_SRC) $(RELEASE_1_2_DIR)/new > /dev/null; then \
		rm -rf $(RELEASE_1_2_DIR)/new; else rm -rf $(RELEASE_1_2_SRC); mv $(RELEASE_1_2_DIR)/new $(RELEASE_1_2_SRC); fi

release-1.2-cases-check: release-1.2-sources
	diff -r -q -x generate.py -x README.rst bench/release_1.1/tests/cases $(RELEASE_1_2_SRC)/tests/cases > $(RELEASE_1_2_DIR)/cases_diff.txt; \
		test $$? -le 1
	sed -n 's|^Files bench/release_1.1/tests/cases/\([^/]*\)/.*|\1|p; s|^Only in $(RELEASE_1_2_SRC)/tests/cases: \(.*\)|\1 (new)|p' \
		$(RELEASE_1_2_DIR)/cases_diff.txt | sort -u > $(RELEASE_1_2_DIR)/cases_changed.txt
	sed '/^#/d' eco/release_1.2.cases | diff - $(RELEASE_1_2_DIR)/cases_changed.txt || \
		{ echo "release 1.2: the changed cases differ from eco/release_1.2.cases"; exit 1; }

# Releases 1.0 to 3.1 rebuilt: every file listed in runs/release_1.0.sha256, runs/release_1.1.sha256,
# runs/release_1.2.sha256, runs/release_2.0.sha256, runs/release_3.0.sha256 and runs/release_3.1.sha256 as released
.PHONY: release-1.0-check release-1.1-check release-1.2-check release-2.0-check release-3.0-check release-3.1-check
release-1.0-check release-1.1-check release-1.2-check release-2.0-check release-3.0-check release-3.1-check: release-%-check:
	grep -v '^#' runs/release_$*.sha256 | sed 's|  |  $(BUILD_DIR)/|' | sha256sum --check --strict

# The ports and pin order of releases 1.0 to 1.2 (1.1 and 1.2 keep 1.0's), which the 2.0 top's [frozen] table
# holds it to: the 1.0 top placed in a tree of commit 48e6c8d, the last whose RTL builds the 1.x layouts. That
# tree builds in its own build folder, since its sign-off configurations name build/.
RELEASE_1_X_COMMIT := 48e6c8d
RELEASE_1_X_TREE := $(BUILD_DIR)/release_1.x/tree
.PHONY: release-1.x-ports
release-1.x-ports:
	rm -rf $(RELEASE_1_X_TREE)
	mkdir -p $(RELEASE_1_X_TREE)
	git archive $(RELEASE_1_X_COMMIT) | tar -x -C $(RELEASE_1_X_TREE)
	for target in synth-ddp_tap "layout-ddp_tap TAP_STAGE=finish" final-ddp_tap views-ddp_tap synth-ostia_ddp \
		"layout-ostia_ddp TOP_STAGE=place" def-ostia_ddp; do \
		$(MAKE) -C $(RELEASE_1_X_TREE) BUILD_DIR=build $$target || { echo "release-1.x-ports: $$target failed"; exit 1; }; \
	done
	test -s $(RELEASE_1_X_TREE)/build/ostia_ddp/layout/3_place.def

# Everything CI runs
.PHONY: test
test: model-test cases-check pin-order-check signoff-function layout-test
	$(MAKE) layout-test-3.1
	$(MAKE) eco-guard-faults
	$(MAKE) clock-sweep CLOCK_SWEEP_SET=ci
	$(MAKE) clock-sweep CLOCK_SWEEP_SET=ci CLOCK_SWEEP_LEVEL=ostia_ddp_3_1
	$(MAKE) equiv-unit-3.0
	$(MAKE) sim-runs-3.1
	$(MAKE) suppress-assert-fault
	$(MAKE) pin-order-selftest
	$(MAKE) layout-test-4.0
	$(MAKE) early-4.0
	$(MAKE) clock-sweep CLOCK_SWEEP_SET=ci CLOCK_SWEEP_LEVEL=ostia_ddp_sp
	$(MAKE) sim-runs-4.0
	$(MAKE) single-port-assert-fault

# Four-state simulation: no control output unknown after reset (the bench asserts it in every run), on the RTL
# of release 2.0 and on its final netlists
.PHONY: four-state
four-state:
	$(MAKE) sim SIM_LEVEL=ostia_ddp_2_0 TEST=core_reset
	$(MAKE) sim SIM_LEVEL=ostia_ddp_2_0 TEST=both_resets
	$(MAKE) sim-netlist TEST=core_reset
	$(MAKE) sim-netlist TEST=both_resets

# TopMetal2 spacing (TM2.bR) on the top's final GDS
.PHONY: check-tm2-ostia_ddp
check-tm2-ostia_ddp:
	$(PYTHON) scripts/check_tm2_spacing.py $(TOP20_FINAL)/ostia_ddp.gds

# The kit's extra DRC rules on the top's final GDS, run once for the record: the top's configuration leaves
# them out, as a release above 10,000 cells does. The run's configuration is the top's with them switched on.
# DRC_EXTRA_ARGS=-j N bounds the cores, and with them the decks that run at once and their memory.
# DRC_EXTRA_PATIENCE=N multiplies the command's time-outs: on one core the kit's maximal deck ended at exactly
# 3 h without a report in two runs (d4, d5).
DRC_EXTRA_ARGS ?=
DRC_EXTRA_PATIENCE ?=
.PHONY: drc-extra-ostia_ddp
drc-extra-ostia_ddp:
	mkdir -p $(BUILD_DIR)/signoff/config
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1i name = "ostia_ddp_2_0"' \
		$(if $(DRC_EXTRA_PATIENCE),-e '1i patience = $(DRC_EXTRA_PATIENCE)') signoff/ostia_ddp_2_0.toml \
		> $(BUILD_DIR)/signoff/config/ostia_ddp_extra_rules.toml
	grep -qx 'extra_rules = true' $(BUILD_DIR)/signoff/config/ostia_ddp_extra_rules.toml
	$(SIGNOFF) run $(BUILD_DIR)/signoff/config/ostia_ddp_extra_rules.toml --only drc $(DRC_EXTRA_ARGS) \
		--out $(BUILD_DIR)/signoff/drc_extra/ostia_ddp

# Coupling on the top's reset nets, with their wide rule and on a copy of the top routed without it. A report
# of the extracted coupling share, not a check: no limit bounds it, and the glitch itself is not simulated.
COUPLING_DIR := $(BUILD_DIR)/reset_coupling
COUPLING_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
COUPLING_PLAIN_WORK := $(BUILD_DIR)/ostia_ddp_plain_reset
.PHONY: reset-coupling
reset-coupling:
	mkdir -p $(COUPLING_DIR)
	$(MAKE) layout-ostia_ddp TOP_STAGE=route TOP_WORK=$(abspath $(COUPLING_PLAIN_WORK)) PRE_GLOBAL_ROUTE_TCL=
	COUPLING_ODB=$(TOP_RESULTS)/5_route.odb COUPLING_NETS=$(COUPLING_DIR)/nets.txt \
		COUPLING_SPEF=$(COUPLING_DIR)/with_rule.spef COUPLING_RULES=$(COUPLING_RULES) \
		$(PNR_RUN) -threads $(TOOL_THREADS) scripts/reset_coupling.tcl > $(COUPLING_DIR)/with_rule.log 2>&1
	COUPLING_ODB=$(COUPLING_PLAIN_WORK)/results/ihp-sg13g2/ostia_ddp/base/5_route.odb COUPLING_READ_NETS=1 \
		COUPLING_NETS=$(COUPLING_DIR)/nets.txt COUPLING_SPEF=$(COUPLING_DIR)/without_rule.spef \
		COUPLING_RULES=$(COUPLING_RULES) $(PNR_RUN) -threads $(TOOL_THREADS) scripts/reset_coupling.tcl \
		> $(COUPLING_DIR)/without_rule.log 2>&1
	$(PYTHON) scripts/reset_coupling.py --nets $(COUPLING_DIR)/nets.txt --spef $(COUPLING_DIR)/with_rule.spef \
		--compare $(COUPLING_DIR)/without_rule.spef | tee $(COUPLING_DIR)/report.txt

# The same report on the 2.0 top, against a copy routed without the rule
COUPLING_DIR_2_0 := $(BUILD_DIR)/reset_coupling_2_0
COUPLING_PLAIN_WORK_2_0 := $(BUILD_DIR)/ostia_ddp_2_0_plain_reset
.PHONY: reset-coupling-2.0
reset-coupling-2.0:
	mkdir -p $(COUPLING_DIR_2_0)
	$(MAKE) layout-ostia_ddp_2_0 TOP20_STAGE=route TOP20_WORK=$(abspath $(COUPLING_PLAIN_WORK_2_0)) PRE_GLOBAL_ROUTE_TCL=
	COUPLING_ODB=$(TOP20_RESULTS)/5_route.odb COUPLING_NETS=$(COUPLING_DIR_2_0)/nets.txt \
		COUPLING_SPEF=$(COUPLING_DIR_2_0)/with_rule.spef COUPLING_RULES=$(COUPLING_RULES) \
		$(PNR_RUN) -threads $(TOOL_THREADS) scripts/reset_coupling.tcl > $(COUPLING_DIR_2_0)/with_rule.log 2>&1
	COUPLING_ODB=$(COUPLING_PLAIN_WORK_2_0)/results/ihp-sg13g2/ostia_ddp/base/5_route.odb COUPLING_READ_NETS=1 \
		COUPLING_NETS=$(COUPLING_DIR_2_0)/nets.txt COUPLING_SPEF=$(COUPLING_DIR_2_0)/without_rule.spef \
		COUPLING_RULES=$(COUPLING_RULES) $(PNR_RUN) -threads $(TOOL_THREADS) scripts/reset_coupling.tcl \
		> $(COUPLING_DIR_2_0)/without_rule.log 2>&1
	$(PYTHON) scripts/reset_coupling.py --nets $(COUPLING_DIR_2_0)/nets.txt --spef $(COUPLING_DIR_2_0)/with_rule.spef \
		--compare $(COUPLING_DIR_2_0)/without_rule.spef | tee $(COUPLING_DIR_2_0)/report.txt

# Whole sign-off of the three current grades, each level from synthesis, with the sign-off command and the
# project's own scripts: release 2.0 (the partition's layout with its spare cells, the 125 MHz top), release 3.1
# (both levels at 6.667 ns) and release 4.0, the half-rate derivative, whose top's frozen ports and pin order are
# held to the 3.1 top. The 2.0 and 3.1 builds are held to runs/release_2.0.sha256 and release_3.1.sha256. DRC's
# extra rules of the kit run at the partition; the top's configuration leaves them out, as a release does above
# 10,000 cells, and the run prints that. The superseded releases 1.0 to 1.2 and 3.0 are rebuilt by make signoff at
# commit 48e6c8d, the last with their RTL; here only the 1.0 top's placement is built from that commit, for the
# ports and pin order that the 2.0 top keeps.
.PHONY: signoff signoff-ddp_tap signoff-ostia_ddp signoff-ostia_ddp_1_2 signoff-ostia_ddp_2_0 signoff-1.1 signoff-1.2
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a run whose figures are to stand.
SIGNOFF_ARGS ?=
signoff-ddp_tap:
	$(SIGNOFF) run signoff/ddp_tap.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ddp_tap

signoff-ostia_ddp:
	$(MAKE) release-1.1-sources
	$(SIGNOFF) run signoff/ostia_ddp.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ostia_ddp

signoff-ostia_ddp_1_2:
	$(SIGNOFF) run signoff/ostia_ddp_1_2.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ostia_ddp_1_2

signoff-ostia_ddp_2_0:
	$(SIGNOFF) run signoff/ostia_ddp_2_0.toml $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/full/ostia_ddp_2_0

signoff-1.1: signoff-ostia_ddp

signoff-1.2: signoff-ostia_ddp_1_2

signoff:
	rm -rf $(BUILD_DIR)/ddp_tap $(BUILD_DIR)/ostia_ddp $(BUILD_DIR)/ddp_tap_eco $(BUILD_DIR)/ostia_ddp_eco \
		$(BUILD_DIR)/ostia_ddp_1_2 $(BUILD_DIR)/ostia_ddp_2_0 $(BUILD_DIR)/release_1.1 $(BUILD_DIR)/release_1.2 \
		$(BUILD_DIR)/scan $(BUILD_DIR)/ddp_tap_3_0 $(BUILD_DIR)/ostia_ddp_3_0 $(BUILD_DIR)/ddp_tap_3_1 $(BUILD_DIR)/ostia_ddp_3_1 \
		$(BUILD_DIR)/ddp_tap_sp $(BUILD_DIR)/ostia_ddp_sp $(BUILD_DIR)/flat_sp
	$(MAKE) layout-test
	$(MAKE) equiv-unit-3.0
	$(MAKE) layout-test-3.1
	$(MAKE) eco-guard-faults
	$(MAKE) layout-test-4.0
	$(MAKE) signoff-4.0
	$(MAKE) sim-runs-4.0
	$(MAKE) single-port-assert-fault
	$(MAKE) release-2.0-check
	$(MAKE) signoff-ddp_tap
	$(MAKE) release-1.x-ports
	$(MAKE) signoff-ostia_ddp_2_0
	$(MAKE) flat-timing four-state check-tm2-ostia_ddp
	$(MAKE) clock-sweep CLOCK_SWEEP_SET=full CLOCK_SWEEP_RECORD=$(if $(filter --record,$(SIGNOFF_ARGS)),1)
	$(MAKE) signoff-3.1
	$(MAKE) release-3.1-check
	$(MAKE) power-tables-3.1
	$(MAKE) case-power CASE=workload CASE_POWER_BUILD=ddp_tap_3_1
	$(MAKE) case-power CASE=reset_sweep CASE_POWER_BUILD=ddp_tap_3_1
	$(MAKE) case-counts CASE_POWER_BUILD=ddp_tap_3_1
	$(MAKE) power-causes POWER_CAUSES_BUILDS=ddp_tap_3_1
	$(MAKE) view-check-2.0 view-check-3.1 view-check-fault
	$(MAKE) clock-sweep CLOCK_SWEEP_SET=full CLOCK_SWEEP_LEVEL=ostia_ddp_3_1 \
		CLOCK_SWEEP_RECORD=$(if $(filter --record,$(SIGNOFF_ARGS)),1)
	$(MAKE) view-check-4.0
	$(MAKE) power-tables-4.0
	$(MAKE) clock-sweep CLOCK_SWEEP_SET=full CLOCK_SWEEP_LEVEL=ostia_ddp_sp \
		CLOCK_SWEEP_RECORD=$(if $(filter --record,$(SIGNOFF_ARGS)),1)
