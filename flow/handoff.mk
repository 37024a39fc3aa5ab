# Hand-off views for chip integration, included by the Makefile after flow/flat_timing.mk and the 3.0 and 3.1 tops' flows

# Release
# make handoff hands off release 2.0, make handoff-3.0 release 3.0, make handoff-3.1 release 3.1 and make
# handoff-4.0 the half-rate derivative of release 4.0, each into a folder of its own. Releases 2.0 to 3.1 have the
# same pins and outlines; the derivative has the same ports and pin order in an outline of its own, on the
# single-port macros, which its branch names. The rules below serve all four.
HANDOFF_RELEASE := 2.0
ifeq ($(HANDOFF_RELEASE),2.0)
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_GOAL := handoff
HANDOFF_LAYOUT_GOAL := layout-test
HANDOFF_FLAT_GOAL := flat-timing
HANDOFF_FLAT_DIR := $(FLAT_DIR)
HANDOFF_PERIOD_NS :=
# The partition's 1.0 layout after its 1.1 ECO, with its views, and the 2.0 top
TAP_FINAL := $(BUILD_DIR)/ddp_tap_eco/final
TOP_FINAL := $(TOP20_FINAL)
HANDOFF_FLOORPLAN := $(TOP20_FLOORPLAN)
TAP_RELEASE_VIEWS := $(BUILD_DIR)/ddp_tap_eco/views
TAP_VIEW_BUILD := ddp_tap_eco
HANDOFF_CONFIG_ddp_tap := signoff/ddp_tap.toml
HANDOFF_CONFIG_ostia_ddp := signoff/ostia_ddp_2_0.toml
else ifeq ($(HANDOFF_RELEASE),3.0)
HANDOFF_DIR := $(BUILD_DIR)/handoff_3_0
HANDOFF_GOAL := handoff-3.0
HANDOFF_LAYOUT_GOAL := layout-test-3.0
HANDOFF_FLAT_GOAL := flat-timing-3.0
HANDOFF_FLAT_DIR := $(BUILD_DIR)/flat_3_0
HANDOFF_PERIOD_NS := $(CLK_PERIOD_ostia_ddp_3_0)
# Both levels at the 3.0 speed grade, the partition with its spare cells. flow/ddp_tap_3_0/partition.mk is read
# after this file, so its final folder is named here.
TAP_FINAL := $(BUILD_DIR)/ddp_tap_3_0/final
TOP_FINAL := $(TOP30_FINAL)
HANDOFF_FLOORPLAN := $(TOP30_FLOORPLAN)
TAP_RELEASE_VIEWS := $(TOP30_TAP_VIEWS)
TAP_VIEW_BUILD := ddp_tap_3_0
HANDOFF_CONFIG_ddp_tap := signoff/ddp_tap_3_0.toml
HANDOFF_CONFIG_ostia_ddp := signoff/ostia_ddp_3_0.toml
else ifeq ($(HANDOFF_RELEASE),3.1)
HANDOFF_DIR := $(BUILD_DIR)/handoff_3_1
HANDOFF_GOAL := handoff-3.1
HANDOFF_LAYOUT_GOAL := layout-test-3.1
HANDOFF_FLAT_GOAL := flat-timing-3.1
HANDOFF_FLAT_DIR := $(BUILD_DIR)/flat_3_1
HANDOFF_PERIOD_NS := $(CLK_PERIOD_ostia_ddp_3_1)
TAP_FINAL := $(BUILD_DIR)/ddp_tap_3_1/final
TOP_FINAL := $(TOP31_FINAL)
HANDOFF_FLOORPLAN := $(TOP31_FLOORPLAN)
TAP_RELEASE_VIEWS := $(TOP31_TAP_VIEWS)
TAP_VIEW_BUILD := ddp_tap_3_1
HANDOFF_CONFIG_ddp_tap := signoff/ddp_tap_3_1.toml
HANDOFF_CONFIG_ostia_ddp := signoff/ostia_ddp_3_1.toml
else ifeq ($(HANDOFF_RELEASE),4.0)
HANDOFF_DIR := $(BUILD_DIR)/handoff_4_0
HANDOFF_GOAL := handoff-4.0
HANDOFF_LAYOUT_GOAL := layout-test-ddp_tap_sp layout-test-sp-top
HANDOFF_FLAT_GOAL := flat-timing-4.0
HANDOFF_FLAT_DIR := $(BUILD_DIR)/flat_sp
HANDOFF_PERIOD_NS := $(CLK_PERIOD_ostia_ddp_sp)
# Both levels' flows are read after this file, so their final folders are named here.
TAP_FINAL := $(BUILD_DIR)/ddp_tap_sp/final
TOP_FINAL := $(BUILD_DIR)/ostia_ddp_sp/final
HANDOFF_FLOORPLAN := $(BUILD_DIR)/ostia_ddp_sp/floorplan
TAP_RELEASE_VIEWS := $(BUILD_DIR)/ddp_tap_sp/views
TAP_VIEW_BUILD := ddp_tap_sp
HANDOFF_CONFIG_ddp_tap := signoff/ddp_tap_sp.toml
HANDOFF_CONFIG_ostia_ddp := signoff/ostia_ddp_sp.toml
# Single-port memories and the derivative's own pin places
HANDOFF_VIEW_LIBS_slow = $(TAPSP_VIEW_LIBS_slow)
HANDOFF_VIEW_LIBS_typ = $(TAPSP_VIEW_LIBS_typ)
HANDOFF_VIEW_LIBS_fast = $(TAPSP_VIEW_LIBS_fast)
HANDOFF_TAP_LEFS = $(TAPSP_LEFS)
HANDOFF_ROW_LEF := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TAP_SRAM_CELLS := RM_IHPSG13_1P_256x32_c2_bm_bist:4,RM_IHPSG13_1P_256x16_c2_bm_bist:2,RM_IHPSG13_1P_512x64_c2_bm_bist:1
TOP_BLOCK_CELLS := ddp_tap:4,RM_IHPSG13_1P_256x32_c2_bm_bist:2
HANDOFF_PIN_TABLE := flow/ostia_ddp_sp/pins.py
else
$(error HANDOFF_RELEASE is 2.0, 3.0, 3.1 or 4.0, not $(HANDOFF_RELEASE))
endif

# Memories and pin table of releases 2.0 to 3.1
HANDOFF_VIEW_LIBS_slow ?= $(TAP_VIEW_LIBS_slow)
HANDOFF_VIEW_LIBS_typ ?= $(TAP_VIEW_LIBS_typ)
HANDOFF_VIEW_LIBS_fast ?= $(TAP_VIEW_LIBS_fast)
HANDOFF_TAP_LEFS ?= $(TAP_LEFS)
HANDOFF_ROW_LEF ?= $(ROW_MACRO_LEF)
TAP_SRAM_CELLS ?= RM_IHPSG13_2P_256x32_c2_bm_bist:4,RM_IHPSG13_2P_256x16_c2_bm_bist:2,RM_IHPSG13_1P_512x64_c2_bm_bist:1
TOP_BLOCK_CELLS ?= ddp_tap:4,RM_IHPSG13_2P_256x32_c2_bm_bist:2
HANDOFF_PIN_TABLE ?= flow/ostia_ddp/pin_order.py --release 2.0

HANDOFF_TAP := $(HANDOFF_DIR)/ddp_tap
HANDOFF_TOP := $(HANDOFF_DIR)/ostia_ddp
HANDOFF_TIMING := $(HANDOFF_DIR)/timing
HANDOFF_EXTRACT := $(HANDOFF_DIR)/extract
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_PINS := $(HANDOFF_DIR)/ostia_ddp_pins.csv
HANDOFF_THREADS := 4
HANDOFF_MODES := func shift
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_SPEF_NAME_slow := slow_1p08V_125C
HANDOFF_SPEF_NAME_typ := typ_1p20V_25C
HANDOFF_SPEF_NAME_fast := fast_1p32V_m40C
HANDOFF_TOP_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(HANDOFF_ROW_LEF) $(TAP_RELEASE_VIEWS)/ddp_tap.lef

# Final layouts
# make builds them in layout-test or layout-test-3.0; the 2.0 partition's ECO is redone here if its start changed,
# or the run stops.
ifeq ($(HANDOFF_RELEASE),2.0)
$(TAP_FINAL)/ddp_tap.def $(TAP_FINAL)/ddp_tap_spares.tsv: $(TAP_FINAL)/ddp_tap.gds
else
$(TAP_FINAL)/ddp_tap.def $(TAP_FINAL)/ddp_tap.gds $(TAP_FINAL)/ddp_tap.odb $(TAP_FINAL)/ddp_tap_spares.tsv:
	@echo "handoff: $@ is missing: run make $(HANDOFF_LAYOUT_GOAL) to build the layouts and their spare cells"
	@exit 1
endif

$(TOP_FINAL)/ostia_ddp.def $(TOP_FINAL)/ostia_ddp.gds $(TOP_FINAL)/ostia_ddp.odb $(TOP_FINAL)/ostia_ddp_spares.tsv:
	@echo "handoff: $@ is missing: run make $(HANDOFF_LAYOUT_GOAL) to build the layouts and their ECOs"
	@exit 1

$(addprefix $(TAP_RESULTS)/6_final.,def gds odb) $(addprefix $(TOP_RESULTS)/6_final.,def gds odb):
	@echo "handoff: $@ is missing: run make layout-test to build the layouts"
	@exit 1

$(addprefix $(TAP_RELEASE_VIEWS)/,ddp_tap.lef ddp_tap.gds ddp_tap_slow.lib ddp_tap_typ.lib ddp_tap_fast.lib) &: \
		$(TAP_FINAL)/ddp_tap.gds
	$(MAKE) views-$(TAP_VIEW_BUILD) TOOL_THREADS=$(HANDOFF_THREADS)

$(HANDOFF_FLOORPLAN)/floorplan.mk:
	@echo "handoff: $@ is missing: run make $(HANDOFF_LAYOUT_GOAL) to build the layouts"
	@exit 1

# Extraction by the sign-off command
# Each level's run has its own folder, which the command empties first, so its log stays beside it.
define handoff_extract_rule
$(HANDOFF_EXTRACT)/$(1)/parasitics/$(HANDOFF_SPEF_NAME_slow).spef: $(HANDOFF_FINAL_$(1))/$(1).def \
		$(HANDOFF_CONFIG_$(1)) $(2)
	mkdir -p $(HANDOFF_EXTRACT)
	$(SIGNOFF) run $(HANDOFF_CONFIG_$(1)) -j $(HANDOFF_THREADS) --only parasitics --out $(HANDOFF_EXTRACT)/$(1) \
		> $(HANDOFF_EXTRACT)/$(1).log 2>&1 || { cat $(HANDOFF_EXTRACT)/$(1).log; exit 1; }
	cat $(HANDOFF_EXTRACT)/$(1).log
	for corner in $(HANDOFF_SPEF_NAME_slow) $(HANDOFF_SPEF_NAME_typ) $(HANDOFF_SPEF_NAME_fast); do \
		test -s $(HANDOFF_EXTRACT)/$(1)/parasitics/$$$$corner.spef || \
			{ echo "handoff: the extraction of $(1) wrote no $$$$corner.spef"; exit 1; }; done
endef
HANDOFF_FINAL_ddp_tap := $(TAP_FINAL)
HANDOFF_FINAL_ostia_ddp := $(TOP_FINAL)
$(eval $(call handoff_extract_rule,ddp_tap,))
$(eval $(call handoff_extract_rule,ostia_ddp,$(TAP_RELEASE_VIEWS)/ddp_tap.lef))

handoff_spef = $(HANDOFF_EXTRACT)/$(1)/parasitics/$(HANDOFF_SPEF_NAME_$(2)).spef

# Speed grade
# Every session of releases 3.0 to 4.0 that reads the constraints gets its period, and writes the clocks that it
# read into a table. The core clock of each functional session, and of the top's views, must have that period.
# $(1) table of clocks, $(2) mode
handoff_period_check = $(if $(HANDOFF_PERIOD_NS),$(if $(filter func flow,$(2)),\
	awk -v period=$(HANDOFF_PERIOD_NS) '$$1 == "clk" { found = $$2 == period; print FILENAME ": clk " $$2 " ns" } \
	END { exit !found }' $(1) || { echo "handoff: clk in $(1) is not of $(HANDOFF_PERIOD_NS) ns"; exit 1; }))
ifneq ($(HANDOFF_PERIOD_NS),)
handoff handoff-pins pin-order-selftest $(call handoff_spef,ddp_tap,slow) $(call handoff_spef,ostia_ddp,slow): \
	export CLK_PERIOD_NS := $(HANDOFF_PERIOD_NS)
endif

# Per-mode constraints
# Each level's SDC of a mode is written resolved, every clock, delay, exception and case setting as numbers, from
# a timing session on the delivered netlist with the extraction at every corner, which reads the project's SDC
# in that mode and, from release 3.0 on, period. The budgets' reference register is chosen there as in sign-off.
# A fresh session then reads the file back with no file of the sign-off installation in reach and compares its
# port delays with the first session's. Both run in OpenROAD's own timer, which stands for a chip team's: the
# read-back fails on any warning of read_sdc, and the layout tool warns on the partition models' tied scan pins
# (tools/README.rst).
HANDOFF_STA = openroad
HANDOFF_SDC_CORNERS := slow typ fast
handoff_sdc_libs_ddp_tap = $(HANDOFF_VIEW_LIBS_$(1))
handoff_sdc_libs_ostia_ddp = $(call handoff_tap_libs,$(1))
HANDOFF_SDC_LEFS_ddp_tap = $(HANDOFF_TAP_LEFS)
HANDOFF_SDC_LEFS_ostia_ddp = $(HANDOFF_TOP_READ_LEFS)
handoff_sdc_table = $(HANDOFF_CHECK)/sdc_$(1)_$(2)_delays.tsv
handoff_sdc_header = Generated by make $(HANDOFF_GOAL) from constraints/$(1).sdc in mode $(2), resolved on $(1).v \
	and its extraction; edit that file, not this one
handoff_sdc_run = SDC_LEFS="$(HANDOFF_SDC_LEFS_$(1))" SDC_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SDC_TOP=$(1) \
	SDC_TABLE=$(call handoff_sdc_table,$(1),$(2)) \
	$(HANDOFF_STA) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	> $(HANDOFF_CHECK)/$(3).log 2>&1 || { tail -n 12 $(HANDOFF_CHECK)/$(3).log; exit 1; }

# $(1) level, $(2) mode
define handoff_sdc
	SDC_CORNERS="$(HANDOFF_SDC_CORNERS)" $(foreach corner,$(HANDOFF_SDC_CORNERS),\
		SDC_LIBS_$(corner)="$(call handoff_sdc_libs_$(1),$(corner))" \
		SDC_SPEF_$(corner)=$(call handoff_spef,$(1),$(corner))) \
		SDC_SOURCE=constraints/$(1).sdc SDC_MODE=$(2) SDC_PERIOD=$(HANDOFF_PERIOD_NS) \
		SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc SDC_HEADER="$(call handoff_sdc_header,$(1),$(2))" \
		$(call handoff_sdc_run,$(1),$(2),sdc_$(1)_$(2))
	grep -E '^(reference|sdc:)' $(HANDOFF_CHECK)/sdc_$(1)_$(2).log

endef

# $(1) level, $(2) mode
define handoff_sdc_check
	SDC_CORNERS=slow SDC_LIBS_slow="$(call handoff_sdc_libs_$(1),slow)" SDC_READ=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
		SDC_REWRITE=$(HANDOFF_CHECK)/sdc_read_$(1)_$(2).sdc $(call handoff_sdc_run,$(1),$(2),sdc_read_$(1)_$(2))
	grep -E '^(input|output|sdc:)' $(HANDOFF_CHECK)/sdc_read_$(1)_$(2).log

endef

# Views of the top, one corner a session
# $(1) corner
define handoff_top_view
	TIMING_VIEW=1 VIEW_LEFS="$(HANDOFF_TOP_LEFS)" VIEW_DEF=$(TOP_FINAL)/ostia_ddp.def \
		VIEW_LIBS="$(HANDOFF_VIEW_LIBS_$(1)) $(TAP_RELEASE_VIEWS)/ddp_tap_$(1).lib" VIEW_SDC=constraints/ostia_ddp.sdc \
		VIEW_SPEF=$(call handoff_spef,ostia_ddp,$(1)) VIEW_LIB=$(HANDOFF_TOP)/ostia_ddp_$(1).lib \
		VIEW_LEF=$(if $(filter slow,$(1)),$(HANDOFF_TOP)/ostia_ddp.lef) \
		$(if $(HANDOFF_PERIOD_NS),VIEW_CLOCKS=$(HANDOFF_CHECK)/views_$(1)_clocks.tsv) \
		$(PNR_RUN) -threads $(HANDOFF_THREADS) flow/common/handoff_views.tcl > $(HANDOFF_CHECK)/views_$(1).log 2>&1 || \
		{ tail -n 5 $(HANDOFF_CHECK)/views_$(1).log; exit 1; }
	$(call handoff_period_check,$(HANDOFF_CHECK)/views_$(1)_clocks.tsv,flow)

endef

# Netlists with and without physical-only cells
# $(1) level, $(2) its LEFs
define handoff_netlist
	NETLIST_LEFS="$(2)" NETLIST_DEF=$(HANDOFF_FINAL_$(1))/$(1).def \
		NETLIST_FULL=$(HANDOFF_DIR)/$(1)/$(1)_physical.v NETLIST_LOGIC=$(HANDOFF_DIR)/$(1)/$(1).v \
		NETLIST_REMOVED=$(HANDOFF_CHECK)/$(1)_physical_only.txt \
		$(PNR_RUN) -threads $(HANDOFF_THREADS) flow/common/handoff_netlist.tcl > $(HANDOFF_CHECK)/netlist_$(1).log 2>&1 || \
		{ tail -n 5 $(HANDOFF_CHECK)/netlist_$(1).log; exit 1; }
	sed -n '/^physical-only/p' $(HANDOFF_CHECK)/netlist_$(1).log

endef

# Read-back by static timing, one corner and mode a session
# $(1) session, $(2) libraries, $(3) netlists, $(4) top, $(5) SPEF pairs, $(6) SDC, $(7) harness netlist, $(8) mode
define handoff_timing_check
	READ_LIBS="$(strip $(2))" READ_NETLISTS="$(strip $(3))" READ_TOP=$(strip $(4)) READ_SPEFS="$(strip $(5))" \
		READ_SDC=$(strip $(6)) READ_HARNESS=$(strip $(7)) READ_OUT=$(HANDOFF_CHECK)/$(1) \
		READ_REMOVED="$(addprefix $(HANDOFF_CHECK)/,ddp_tap_physical_only.txt ostia_ddp_physical_only.txt)" \
		$(if $(HANDOFF_PERIOD_NS),READ_CLOCKS=$(HANDOFF_CHECK)/$(1)/clocks.tsv) \
		$(PNR_RUN) -threads $(HANDOFF_THREADS) flow/common/handoff_read_timing.tcl > $(HANDOFF_CHECK)/$(1).log 2>&1 || \
		{ tail -n 5 $(HANDOFF_CHECK)/$(1).log; exit 1; }
	tail -n 3 $(HANDOFF_CHECK)/$(1).log
	$(call handoff_period_check,$(HANDOFF_CHECK)/$(1)/clocks.tsv,$(8))

endef

# The partition's typical view is read in the top with the top's typical extraction, which is no hand-off.
handoff_tap_spefs = - $(HANDOFF_TAP)/ddp_tap_$(1).spef
handoff_top_spefs = - $(if $(filter typ,$(1)),$(call handoff_spef,ostia_ddp,typ),$(HANDOFF_TOP)/ostia_ddp_$(1).spef)
handoff_flat_spefs = $(call handoff_top_spefs,$(1)) \
	$(foreach instance,$(FLAT_INSTANCES),$(instance) $(HANDOFF_TOP)/$(instance)_$(1).spef)
handoff_tap_libs = $(HANDOFF_VIEW_LIBS_$(1)) $(HANDOFF_TAP)/ddp_tap_$(1).lib
handoff_model_libs = $(HANDOFF_VIEW_LIBS_$(1)) $(HANDOFF_TOP)/ostia_ddp_$(1).lib

# Sessions of a corner and mode: the partition alone, the top on the partition's Liberty, both levels flat with
# the partition's SPEF in every instance, and the top's own Liberty in a harness
# $(1) corner, $(2) mode
handoff_check_ddp_tap = $(call handoff_timing_check,ddp_tap_$(2)_$(1),$(HANDOFF_VIEW_LIBS_$(1)),$(HANDOFF_TAP)/ddp_tap.v,\
	ddp_tap,$(call handoff_tap_spefs,$(1)),$(HANDOFF_TAP)/ddp_tap_$(2).sdc,,$(2))
handoff_check_ostia_ddp = $(call handoff_timing_check,ostia_ddp_$(2)_$(1),$(call handoff_tap_libs,$(1)),\
	$(HANDOFF_TOP)/ostia_ddp.v,ostia_ddp,$(call handoff_top_spefs,$(1)),$(HANDOFF_TOP)/ostia_ddp_$(2).sdc,,$(2))
handoff_check_flat = $(call handoff_timing_check,flat_$(2)_$(1),$(HANDOFF_VIEW_LIBS_$(1)),\
	$(HANDOFF_TOP)/ostia_ddp.v $(HANDOFF_TAP)/ddp_tap.v,ostia_ddp,$(call handoff_flat_spefs,$(1)),\
	$(HANDOFF_TOP)/ostia_ddp_$(2).sdc,,$(2))
handoff_check_model = $(call handoff_timing_check,model_$(2)_$(1),$(call handoff_model_libs,$(1)),,ostia_ddp,,\
	$(call handoff_model_sdc,$(2)),$(HANDOFF_TOP)/ostia_ddp.v,$(2))
handoff_checks = $(call handoff_check_ddp_tap,$(1),$(2))$(call handoff_check_ostia_ddp,$(1),$(2))$(strip \
	)$(call handoff_check_flat,$(1),$(2))$(call handoff_check_model,$(1),$(2))

# The top's own Liberty has no registers, so its harness takes the delivered SDC without reference pins and
# without current_design: the budgets then count from the clock pins, as the Liberty's arcs do.
handoff_model_sdc = $(HANDOFF_CHECK)/ostia_ddp_$(1)_model.sdc
define handoff_model_sdc_copy
	sed -E -e 's/ -reference_pin \[get_pins \{[^}]*\}\]//' -e '/^current_design /d' $(HANDOFF_TOP)/ostia_ddp_$(1).sdc \
		> $(call handoff_model_sdc,$(1))

endef

define handoff_copy
	cp $(1) $(2)

endef

HANDOFF_TOP_READ_LEFS = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(HANDOFF_ROW_LEF) $(HANDOFF_TAP)/ddp_tap.lef

# Hub pin table
# Releases 3.0 and 3.1 keep release 2.0's pins, and with them its table. The derivative places the same order on
# its own outline.
.PHONY: handoff-pins pin-order-selftest
handoff-pins: $(TOP_FINAL)/ostia_ddp.def $(HANDOFF_FLOORPLAN)/floorplan.mk
	$(PYTHON) $(HANDOFF_PIN_TABLE) --csv $(HANDOFF_PINS) --floorplan $(HANDOFF_FLOORPLAN)/floorplan.mk
	$(PYTHON) scripts/check_pin_order.py --csv $(HANDOFF_PINS) --def $(TOP_FINAL)/ostia_ddp.def

# The check must fail on a table with two neighbouring pins swapped, and only for those two.
HANDOFF_SWAPPED := $(HANDOFF_CHECK)/ostia_ddp_pins_swapped.csv
pin-order-selftest: handoff-pins
	mkdir -p $(HANDOFF_CHECK)
	awk -F, -v OFS=, '$$1 == "pix_data[0]" { $$1 = "pix_data[16]"; print; next } \
		$$1 == "pix_data[16]" { $$1 = "pix_data[0]" } { print }' $(HANDOFF_PINS) > $(HANDOFF_SWAPPED)
	! cmp -s $(HANDOFF_PINS) $(HANDOFF_SWAPPED)
	$(PYTHON) scripts/check_pin_order.py --csv $(HANDOFF_SWAPPED) --def $(TOP_FINAL)/ostia_ddp.def \
		> $(HANDOFF_CHECK)/pin_order_swapped.log 2>&1; status=$$?; cat $(HANDOFF_CHECK)/pin_order_swapped.log; \
		test $$status -eq 1 || { echo "pin-order-selftest: the check ended with $$status on the swapped table, not 1"; exit 1; }
	grep -q '^pix_data\[0\]: offset_um' $(HANDOFF_CHECK)/pin_order_swapped.log
	grep -q '^pix_data\[16\]: offset_um' $(HANDOFF_CHECK)/pin_order_swapped.log
	test "$$(grep -c '^pix_data' $(HANDOFF_CHECK)/pin_order_swapped.log)" -eq 2
	@echo "pin-order-selftest: the check fails on the swapped table, as it must"

# Hand-off
HANDOFF_TIMING_FILES := summary.txt budgets.csv \
	$(foreach session,$(FLAT_SESSIONS),$(addprefix $(session)/,ports.tsv setup.rpt hold.rpt))

.PHONY: handoff handoff-3.0 handoff-3.1 handoff-4.0
handoff-3.0:
	$(MAKE) handoff HANDOFF_RELEASE=3.0

# Releases 3.1 and 4.0 hand off the top's views of make view-check-3.1 or view-check-4.0 as well, one a mode and
# corner, which agree with flat timing port by port.
handoff-3.1:
	$(MAKE) view-check-3.1
	$(MAKE) handoff HANDOFF_RELEASE=3.1

handoff-4.0:
	$(MAKE) view-check-4.0
	$(MAKE) handoff HANDOFF_RELEASE=4.0

handoff: $(TAP_FINAL)/ddp_tap.def $(TAP_FINAL)/ddp_tap.gds $(TOP_FINAL)/ostia_ddp.def $(TOP_FINAL)/ostia_ddp.gds \
		$(addprefix $(TAP_RELEASE_VIEWS)/,ddp_tap.lef ddp_tap.gds ddp_tap_slow.lib ddp_tap_typ.lib ddp_tap_fast.lib) \
		$(TAP_FINAL)/ddp_tap_spares.tsv $(TOP_FINAL)/ostia_ddp_spares.tsv \
		$(call handoff_spef,ddp_tap,slow) $(call handoff_spef,ostia_ddp,slow) handoff-pins
	@test -f $(HANDOFF_FLAT_DIR)/summary.txt || \
		{ echo "handoff: $(HANDOFF_FLAT_DIR)/summary.txt is missing: run make $(HANDOFF_FLAT_GOAL)"; exit 1; }
	rm -rf $(HANDOFF_TAP) $(HANDOFF_TOP) $(HANDOFF_TIMING) $(HANDOFF_CHECK) $(HANDOFF_DIR)/MANIFEST.tsv
	mkdir -p $(HANDOFF_TAP) $(HANDOFF_TOP) $(HANDOFF_TIMING) $(HANDOFF_CHECK)

	# Partition
	cp $(TAP_FINAL)/ddp_tap.gds $(TAP_RELEASE_VIEWS)/ddp_tap.lef $(TAP_FINAL)/ddp_tap_spares.tsv $(HANDOFF_TAP)/
	cp $(addprefix $(TAP_RELEASE_VIEWS)/ddp_tap_,slow.lib typ.lib fast.lib) $(HANDOFF_TAP)/
	$(call handoff_netlist,ddp_tap,$(HANDOFF_TAP_LEFS))
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
		$(call handoff_copy,$(call handoff_spef,ddp_tap,$(corner)),$(HANDOFF_TAP)/ddp_tap_$(corner).spef))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,ddp_tap,$(mode)))

	# Top
	cp $(TOP_FINAL)/ostia_ddp.gds $(TOP_FINAL)/ostia_ddp_spares.tsv $(HANDOFF_TOP)/
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_top_view,$(corner)))
	$(call handoff_netlist,ostia_ddp,$(HANDOFF_TOP_LEFS))
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),\
		$(call handoff_copy,$(call handoff_spef,ostia_ddp,$(corner)),$(HANDOFF_TOP)/ostia_ddp_$(corner).spef))
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(foreach instance,$(FLAT_INSTANCES),\
		$(call handoff_copy,$(call handoff_spef,ddp_tap,$(corner)),$(HANDOFF_TOP)/$(instance)_$(corner).spef)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,ostia_ddp,$(mode)))
	$(if $(filter 3.1 4.0,$(HANDOFF_RELEASE)),cp $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),\
		$(VIEW_CHECK_DIR_$(HANDOFF_RELEASE))/views/ostia_ddp_$(mode)_$(corner).lib)) $(HANDOFF_TOP)/)

	# Read-back of GDS and abstracts in KLayout
	$(KLAYOUT_RUN) scripts/handoff_layout_check.py -rd top=ddp_tap -rd def=$(TAP_FINAL)/ddp_tap.def \
		-rd gds=$(HANDOFF_TAP)/ddp_tap.gds -rd lef=$(HANDOFF_TAP)/ddp_tap.lef -rd cells=$(TAP_SRAM_CELLS)
	$(KLAYOUT_RUN) scripts/handoff_layout_check.py -rd top=ostia_ddp -rd def=$(TOP_FINAL)/ostia_ddp.def \
		-rd gds=$(HANDOFF_TOP)/ostia_ddp.gds -rd lef=$(HANDOFF_TOP)/ostia_ddp.lef -rd cells=$(TOP_BLOCK_CELLS) \
		-rd same=ddp_tap:$(HANDOFF_TAP)/ddp_tap.gds

	# Read-back of abstracts and netlists with physical cells in the layout tool
	READ_LEFS="$(HANDOFF_TAP_LEFS)" READ_ABSTRACT=$(HANDOFF_TAP)/ddp_tap.lef READ_NETLIST=$(HANDOFF_TAP)/ddp_tap_physical.v \
		READ_DEF=$(TAP_FINAL)/ddp_tap.def READ_TOP=ddp_tap $(PNR_RUN) -threads $(HANDOFF_THREADS) \
		flow/common/handoff_read_layout.tcl > $(HANDOFF_CHECK)/layout_ddp_tap.log 2>&1 || \
		{ tail -n 5 $(HANDOFF_CHECK)/layout_ddp_tap.log; exit 1; }
	grep -E '^(abstract|netlist)' $(HANDOFF_CHECK)/layout_ddp_tap.log
	READ_LEFS="$(HANDOFF_TOP_READ_LEFS)" READ_ABSTRACT=$(HANDOFF_TOP)/ostia_ddp.lef \
		READ_NETLIST=$(HANDOFF_TOP)/ostia_ddp_physical.v READ_DEF=$(TOP_FINAL)/ostia_ddp.def READ_TOP=ostia_ddp \
		$(PNR_RUN) -threads $(HANDOFF_THREADS) flow/common/handoff_read_layout.tcl \
		> $(HANDOFF_CHECK)/layout_ostia_ddp.log 2>&1 || { tail -n 5 $(HANDOFF_CHECK)/layout_ostia_ddp.log; exit 1; }
	grep -E '^(abstract|netlist)' $(HANDOFF_CHECK)/layout_ostia_ddp.log

	# Read-back of each SDC on its own
	$(foreach level,ddp_tap ostia_ddp,$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_check,$(level),$(mode))))

	# Read-back of Liberty, netlists, SPEF and SDC by static timing
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_model_sdc_copy,$(mode)))
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_checks,$(corner),$(mode))))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_ostia_ddp,typ,$(mode)))

	# Budgets and flat timing
	# Their age is checked last, so that a hand-off waiting only for a new flat run still has its views read back.
	cp doc/budgets.rst $(HANDOFF_TIMING)/
	cd $(HANDOFF_FLAT_DIR) && cp --parents $(patsubst $(HANDOFF_FLAT_DIR)/%,%,$(wildcard \
		$(addprefix $(HANDOFF_FLAT_DIR)/,$(HANDOFF_TIMING_FILES)))) $(abspath $(HANDOFF_TIMING))/
	@test $(HANDOFF_FLAT_DIR)/summary.txt -nt $(TOP_FINAL)/ostia_ddp.odb -a \
		$(HANDOFF_FLAT_DIR)/summary.txt -nt $(TAP_FINAL)/ddp_tap.odb || \
		{ echo "handoff: the flat timing in $(HANDOFF_FLAT_DIR) is older than the layouts:" \
		"run make $(HANDOFF_FLAT_GOAL)"; exit 1; }

	# Manifest
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --skip extract check --out $(HANDOFF_DIR)/MANIFEST.tsv
