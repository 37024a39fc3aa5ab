# Top's Liberty views against flat timing, port by port; included by the Makefile after flow/release_4_0.mk

# The views are written one a mode and corner, from both levels' signed-off netlists and parasitics, and each is
# timed in a harness whose port delays count from the flat run's reference at that corner. Every port's setup and
# hold slack must then be within VIEW_CHECK_LIMIT of flat timing's at the block's boundary.
VIEW_CHECK_MODES := func shift
VIEW_CHECK_CORNERS := slow fast
VIEW_CHECK_SESSIONS := $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(mode)_$(corner)))
VIEW_CHECK_THREADS := 4
VIEW_CHECK_LIMIT := 0.050
VIEW_CHECK_INSTANCES := u_tap0 u_tap1 u_tap2 u_tap3
VIEW_CHECK_SPEF_NAME_slow := slow_1p08V_125C
VIEW_CHECK_SPEF_NAME_fast := fast_1p32V_m40C
# Both are bounded only by set_max_delay -ignore_clock_latency in the top's SDC
VIEW_CHECK_ASYNC_PORTS := rst_n ring_rst_n

# Releases
# Each names its flat run, its sign-off folders, its period and, for the views of the hand-off's own writer, its
# final layout and partition views.
VIEW_CHECK_DIR_2.0 := $(BUILD_DIR)/view_check_2_0
VIEW_CHECK_FLAT_2.0 := $(BUILD_DIR)/flat
VIEW_CHECK_TOP_2.0 := $(BUILD_DIR)/signoff/full/ostia_ddp_2_0
VIEW_CHECK_TAP_2.0 := $(BUILD_DIR)/signoff/full/ddp_tap
VIEW_CHECK_PERIOD_2.0 :=
VIEW_CHECK_DEF_2.0 := $(TOP20_FINAL)/ostia_ddp.def
VIEW_CHECK_TAP_VIEWS_2.0 := $(TAP_ECO)/views

VIEW_CHECK_DIR_3.0 := $(BUILD_DIR)/view_check_3_0
VIEW_CHECK_FLAT_3.0 := $(BUILD_DIR)/flat_3_0
VIEW_CHECK_TOP_3.0 := $(BUILD_DIR)/signoff/full/ostia_ddp_3_0
VIEW_CHECK_TAP_3.0 := $(BUILD_DIR)/signoff/full/ddp_tap_3_0
VIEW_CHECK_PERIOD_3.0 := $(CLK_PERIOD_ostia_ddp_3_0)
VIEW_CHECK_DEF_3.0 := $(TOP30_FINAL)/ostia_ddp.def
VIEW_CHECK_TAP_VIEWS_3.0 := $(TOP30_TAP_VIEWS)

VIEW_CHECK_DIR_3.1 := $(BUILD_DIR)/view_check_3_1
VIEW_CHECK_FLAT_3.1 := $(BUILD_DIR)/flat_3_1
VIEW_CHECK_TOP_3.1 := $(BUILD_DIR)/signoff/full/ostia_ddp_3_1
VIEW_CHECK_TAP_3.1 := $(BUILD_DIR)/signoff/full/ddp_tap_3_1
VIEW_CHECK_PERIOD_3.1 := $(CLK_PERIOD_ostia_ddp_3_1)
VIEW_CHECK_DEF_3.1 := $(TOP31_FINAL)/ostia_ddp.def
VIEW_CHECK_TAP_VIEWS_3.1 := $(TOP31_TAP_VIEWS)

# Release 4.0 reads the single-port macros' views and both levels from flat timing's own sources
# (flow/release_4_0.mk)
VIEW_CHECK_DIR_4.0 := $(BUILD_DIR)/view_check_4_0
VIEW_CHECK_FLAT_4.0 := $(FLAT_DIR_4_0)
VIEW_CHECK_TOP_4.0 = $(call sp_timing_source,ostia_ddp_sp)
VIEW_CHECK_TAP_4.0 = $(call sp_timing_source,ddp_tap_sp)
VIEW_CHECK_PERIOD_4.0 := $(CLK_PERIOD_ostia_ddp_sp)
VIEW_CHECK_DEF_4.0 := $(TOPSP_FINAL)/ostia_ddp.def
VIEW_CHECK_TAP_VIEWS_4.0 := $(TOPSP_TAP_VIEWS)
VIEW_CHECK_LIBS_4.0_slow = $(TAPSP_VIEW_LIBS_slow)
VIEW_CHECK_LIBS_4.0_fast = $(TAPSP_VIEW_LIBS_fast)
VIEW_CHECK_ROW_LEF_4.0 := $(TOPSP_ROW_LEF)

# Libraries and the score-line macro's abstract: a release's own, else the main part's
# $(1) release, $(2) corner
view_check_libs = $(or $(VIEW_CHECK_LIBS_$(1)_$(2)),$(TAP_VIEW_LIBS_$(2)))
view_check_row_lef = $(or $(VIEW_CHECK_ROW_LEF_$(1)),$(ROW_MACRO_LEF))

view_check_spef = $(VIEW_CHECK_$(2)_$(1))/parasitics/$(VIEW_CHECK_SPEF_NAME_$(3)).spef

# Inputs that must stand before a check can run
# $(1) release
view_check_inputs = $(VIEW_CHECK_TOP_$(1))/layout/final.v $(VIEW_CHECK_TAP_$(1))/layout/final.v \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(call view_check_spef,$(1),TOP,$(corner)) \
		$(call view_check_spef,$(1),TAP,$(corner))) \
	$(foreach session,$(VIEW_CHECK_SESSIONS),$(VIEW_CHECK_FLAT_$(1))/$(session)/summary.tsv)
define view_check_need
	@for file in $(1); do test -s $$file || { echo "view check: $$file is missing: run sign-off and flat timing first"; \
		exit 1; }; done

endef

# Views of one mode and corner: the clocked view, the asynchronous resets' checks with the clocks ideal, merged
# $(1) release, $(2) mode, $(3) corner
define view_check_write
	mkdir -p $(VIEW_CHECK_DIR_$(1))/views
	TIMING_VIEW=1 VIEW_MODE=$(2) VIEW_PERIOD=$(VIEW_CHECK_PERIOD_$(1)) VIEW_LIBS="$(call view_check_libs,$(1),$(3))" \
		VIEW_SDC=constraints/ostia_ddp.sdc VIEW_TOP_NETLIST=$(VIEW_CHECK_TOP_$(1))/layout/final.v \
		VIEW_TAP_NETLIST=$(VIEW_CHECK_TAP_$(1))/layout/final.v VIEW_TOP_SPEF=$(call view_check_spef,$(1),TOP,$(3)) \
		VIEW_TAP_SPEF=$(call view_check_spef,$(1),TAP,$(3)) VIEW_INSTANCES="$(VIEW_CHECK_INSTANCES)" \
		VIEW_ASYNC_PORTS="$(VIEW_CHECK_ASYNC_PORTS)" VIEW_LIB=$(VIEW_CHECK_DIR_$(1))/views/clocked_$(2)_$(3).lib \
		VIEW_ASYNC_LIB=$(VIEW_CHECK_DIR_$(1))/views/async_$(2)_$(3).lib \
		$(PNR_RUN) -threads $(VIEW_CHECK_THREADS) scripts/view_write.tcl > $(VIEW_CHECK_DIR_$(1))/views/$(2)_$(3).log 2>&1 || \
		{ tail -n 5 $(VIEW_CHECK_DIR_$(1))/views/$(2)_$(3).log; exit 1; }
	$(PYTHON) scripts/view_merge.py --view $(VIEW_CHECK_DIR_$(1))/views/clocked_$(2)_$(3).lib \
		--async-view $(VIEW_CHECK_DIR_$(1))/views/async_$(2)_$(3).lib --ports $(VIEW_CHECK_ASYNC_PORTS) \
		--out $(VIEW_CHECK_DIR_$(1))/views/ostia_ddp_$(2)_$(3).lib

endef

# The hand-off's own writer: one view a corner for both modes, on the partition's views
# $(1) release, $(2) corner
define view_check_write_handoff
	mkdir -p $(VIEW_CHECK_DIR_$(1))/handoff_views
	TIMING_VIEW=1 $(if $(VIEW_CHECK_PERIOD_$(1)),CLK_PERIOD_NS=$(VIEW_CHECK_PERIOD_$(1))) \
		VIEW_LEFS="$(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(call view_check_row_lef,$(1)) $(VIEW_CHECK_TAP_VIEWS_$(1))/ddp_tap.lef" \
		VIEW_DEF=$(VIEW_CHECK_DEF_$(1)) VIEW_LIBS="$(call view_check_libs,$(1),$(2)) $(VIEW_CHECK_TAP_VIEWS_$(1))/ddp_tap_$(2).lib" \
		VIEW_SDC=constraints/ostia_ddp.sdc VIEW_SPEF=$(call view_check_spef,$(1),TOP,$(2)) \
		VIEW_LIB=$(VIEW_CHECK_DIR_$(1))/handoff_views/ostia_ddp_$(2).lib \
		$(PNR_RUN) -threads $(VIEW_CHECK_THREADS) flow/common/handoff_views.tcl \
		> $(VIEW_CHECK_DIR_$(1))/handoff_views/$(2).log 2>&1 || { tail -n 5 $(VIEW_CHECK_DIR_$(1))/handoff_views/$(2).log; exit 1; }

endef

# Flat timing of one mode and corner with every port's slack, and the reference that the harness takes over
# $(1) release, $(2) mode, $(3) corner, $(4) output folder
define view_check_flat
	CHECK_ROLE=flat CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(call view_check_libs,$(1),$(3))" \
		CHECK_SDC=constraints/ostia_ddp.sdc CHECK_PERIOD=$(VIEW_CHECK_PERIOD_$(1)) CHECK_OUT=$(4)/flat_$(2)_$(3) \
		CHECK_TOP_NETLIST=$(VIEW_CHECK_TOP_$(1))/layout/final.v CHECK_TAP_NETLIST=$(VIEW_CHECK_TAP_$(1))/layout/final.v \
		CHECK_TOP_SPEF=$(call view_check_spef,$(1),TOP,$(3)) CHECK_TAP_SPEF=$(call view_check_spef,$(1),TAP,$(3)) \
		CHECK_INSTANCES="$(VIEW_CHECK_INSTANCES)" CHECK_FLAT_SUMMARY=$(VIEW_CHECK_FLAT_$(1))/$(2)_$(3)/summary.tsv \
		$(PNR_RUN) -threads $(VIEW_CHECK_THREADS) scripts/view_check.tcl > $(4)/flat_$(2)_$(3).log 2>&1 || \
		{ tail -n 5 $(4)/flat_$(2)_$(3).log; exit 1; }

endef

# The view in a harness
# $(1) release, $(2) mode, $(3) corner, $(4) output folder, $(5) view
define view_check_harness
	CHECK_ROLE=harness CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(call view_check_libs,$(1),$(3))" \
		CHECK_SDC=constraints/ostia_ddp.sdc CHECK_PERIOD=$(VIEW_CHECK_PERIOD_$(1)) CHECK_OUT=$(4)/harness_$(2)_$(3) \
		CHECK_MODEL=$(strip $(5)) CHECK_PORTS_NETLIST=$(VIEW_CHECK_TOP_$(1))/layout/final.v \
		CHECK_REFERENCE=$(4)/flat_$(2)_$(3)/reference.tsv \
		$(PNR_RUN) -threads $(VIEW_CHECK_THREADS) scripts/view_check.tcl > $(4)/harness_$(2)_$(3).log 2>&1 || \
		{ tail -n 5 $(4)/harness_$(2)_$(3).log; exit 1; }

endef

# Comparison; $(1) release, $(2) folder, $(3) label
view_check_compare = $(PYTHON) scripts/view_check.py --dir $(2) --sessions $(VIEW_CHECK_SESSIONS) \
	--limit $(VIEW_CHECK_LIMIT) --label "$(3)" --table $(2)/ports.tsv --groups $(2)/groups.tsv

# make view-check-3.0 checks the views of this writer; VIEW_CHECK_WRITER=handoff checks those of the hand-off's
# writer instead, as released, which must fail.
VIEW_CHECK_WRITER ?= mode
view_check_view = $(if $(filter handoff,$(VIEW_CHECK_WRITER)),$(VIEW_CHECK_DIR_$(1))/handoff_views/ostia_ddp_$(3).lib,\
	$(VIEW_CHECK_DIR_$(1))/views/ostia_ddp_$(2)_$(3).lib)

define view_check_rules
.PHONY: view-check-$(1) views-check-$(1)
views-check-$(1):
	$$(call view_check_need,$$(call view_check_inputs,$(1)))
	rm -rf $(VIEW_CHECK_DIR_$(1))/views
	$$(foreach mode,$(VIEW_CHECK_MODES),$$(foreach corner,$(VIEW_CHECK_CORNERS),$$(call view_check_write,$(1),$$(mode),$$(corner))))

view-check-$(1):
	$$(call view_check_need,$$(call view_check_inputs,$(1)))
	$$(if $$(filter handoff,$$(VIEW_CHECK_WRITER)),$$(call view_check_need,$(VIEW_CHECK_DEF_$(1)) \
		$(VIEW_CHECK_TAP_VIEWS_$(1))/ddp_tap.lef))
	rm -rf $(VIEW_CHECK_DIR_$(1))/$$(VIEW_CHECK_WRITER)
	mkdir -p $(VIEW_CHECK_DIR_$(1))/$$(VIEW_CHECK_WRITER)
	$$(if $$(filter handoff,$$(VIEW_CHECK_WRITER)),$$(foreach corner,$(VIEW_CHECK_CORNERS),\
		$$(call view_check_write_handoff,$(1),$$(corner))),rm -rf $(VIEW_CHECK_DIR_$(1))/views;\
		$$(foreach mode,$(VIEW_CHECK_MODES),$$(foreach corner,$(VIEW_CHECK_CORNERS),\
		$$(call view_check_write,$(1),$$(mode),$$(corner)))))
	$$(foreach mode,$(VIEW_CHECK_MODES),$$(foreach corner,$(VIEW_CHECK_CORNERS),\
		$$(call view_check_flat,$(1),$$(mode),$$(corner),$(VIEW_CHECK_DIR_$(1))/$$(VIEW_CHECK_WRITER))\
		$$(call view_check_harness,$(1),$$(mode),$$(corner),$(VIEW_CHECK_DIR_$(1))/$$(VIEW_CHECK_WRITER),\
			$$(call view_check_view,$(1),$$(mode),$$(corner)))))
	$$(call view_check_compare,$(1),$(VIEW_CHECK_DIR_$(1))/$$(VIEW_CHECK_WRITER),$(1) $$(VIEW_CHECK_WRITER) views)
endef
$(foreach release,2.0 3.0 3.1 4.0,$(eval $(call view_check_rules,$(release))))

# The check's own test
# A copy of a release's functional view at the slow corner with the late arc from clk to map_data[0] moved by 0.2 ns
# must fail, on that port's setup alone.
VIEW_CHECK_FAULT_RELEASE ?= 3.1
VIEW_CHECK_FAULT_DIR = $(VIEW_CHECK_DIR_$(VIEW_CHECK_FAULT_RELEASE))/fault
VIEW_CHECK_FAULT_PORT := map_data[0]
.PHONY: view-check-fault
view-check-fault:
	@test -s $(VIEW_CHECK_DIR_$(VIEW_CHECK_FAULT_RELEASE))/views/ostia_ddp_func_slow.lib || \
		{ echo "view-check-fault: no $(VIEW_CHECK_FAULT_RELEASE) view: run make view-check-$(VIEW_CHECK_FAULT_RELEASE) first"; exit 1; }
	rm -rf $(VIEW_CHECK_FAULT_DIR)
	mkdir -p $(VIEW_CHECK_FAULT_DIR)
	$(PYTHON) scripts/view_fault.py --view $(VIEW_CHECK_DIR_$(VIEW_CHECK_FAULT_RELEASE))/views/ostia_ddp_func_slow.lib \
		--port '$(VIEW_CHECK_FAULT_PORT)' --shift 0.2 --out $(VIEW_CHECK_FAULT_DIR)/ostia_ddp_func_slow.lib
	$(call view_check_flat,$(VIEW_CHECK_FAULT_RELEASE),func,slow,$(VIEW_CHECK_FAULT_DIR))
	$(call view_check_harness,$(VIEW_CHECK_FAULT_RELEASE),func,slow,$(VIEW_CHECK_FAULT_DIR),$(VIEW_CHECK_FAULT_DIR)/ostia_ddp_func_slow.lib)
	$(PYTHON) scripts/view_check.py --dir $(VIEW_CHECK_FAULT_DIR) --sessions func_slow --limit $(VIEW_CHECK_LIMIT) \
		--label "$(VIEW_CHECK_FAULT_RELEASE) planted fault" > $(VIEW_CHECK_FAULT_DIR)/check.log 2>&1; status=$$?; \
		grep -v '^func ' $(VIEW_CHECK_FAULT_DIR)/check.log; \
		test $$status -eq 1 || { echo "view-check-fault: the check ended with $$status on the planted view, not 1"; exit 1; }
	test "$$(grep -c '^FAIL ' $(VIEW_CHECK_FAULT_DIR)/check.log)" -eq 1
	grep -F 'FAIL func_slow $(VIEW_CHECK_FAULT_PORT) setup:' $(VIEW_CHECK_FAULT_DIR)/check.log | grep -q 'difference -0.2'
	@echo "view-check-fault: the check fails on the planted view, on $(VIEW_CHECK_FAULT_PORT) alone, as it must"
