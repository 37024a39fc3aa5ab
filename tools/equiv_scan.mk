# Equivalence with scan_en free, included by the top Makefile after tools.mk

EQUIV_SCAN_DIR ?= $(BUILD_DIR)/equiv_scan
EQUIV_SCAN_THREADS ?= 4
EQUIV_SCAN_WALL_S ?= 600
EQUIV_SCAN_MIN_GB ?= 10

# The guard stops a run a minute after the checker's own budget, or as soon as the machine runs short of memory.
EQUIV_SCAN_GUARD_S ?= 660
EQUIV_SCAN_GUARD = $(PYTHON) $(CURDIR)/tools/guarded_run.py --wall-s $(EQUIV_SCAN_GUARD_S) \
	--min-available-gb $(EQUIV_SCAN_MIN_GB)

# Final netlists and their chains: the partition's 1.1 ECO and the top's 1.2 ECO keep the chains they started
# from, and the 2.0 top is stitched afresh
EQUIV_SCAN_FINAL_BUILDS := ddp_tap_eco ostia_ddp_1_2 ostia_ddp_2_0 ddp_tap_3_0 ostia_ddp_3_0 ddp_tap_3_1 ostia_ddp_3_1
EQUIV_SCAN_FINAL_ddp_tap_eco = $(BUILD_DIR)/ddp_tap_eco/final/ddp_tap.v
EQUIV_SCAN_CHAINS_ddp_tap_eco = $(BUILD_DIR)/ddp_tap/flow/reports/ihp-sg13g2/ddp_tap/base/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ddp_tap_eco := ddp_tap
EQUIV_SCAN_FINAL_ostia_ddp_1_2 = $(BUILD_DIR)/ostia_ddp_1_2/final/ostia_ddp.v
EQUIV_SCAN_CHAINS_ostia_ddp_1_2 = $(BUILD_DIR)/ostia_ddp/reports/ihp-sg13g2/ostia_ddp/eco/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ostia_ddp_1_2 := ostia_ddp_1_2
EQUIV_SCAN_FINAL_ostia_ddp_2_0 = $(BUILD_DIR)/ostia_ddp_2_0/final/ostia_ddp.v
EQUIV_SCAN_CHAINS_ostia_ddp_2_0 = $(BUILD_DIR)/ostia_ddp_2_0/reports/ihp-sg13g2/ostia_ddp/base/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ostia_ddp_2_0 := ostia_ddp_2_0
# Release 3.0: both levels stitched afresh, the partition's spares added after routing as in 1.1
EQUIV_SCAN_FINAL_ddp_tap_3_0 = $(BUILD_DIR)/ddp_tap_3_0/final/ddp_tap.v
EQUIV_SCAN_CHAINS_ddp_tap_3_0 = $(BUILD_DIR)/ddp_tap_3_0/flow/reports/ihp-sg13g2/ddp_tap/base/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ddp_tap_3_0 := ddp_tap_3_0
EQUIV_SCAN_FINAL_ostia_ddp_3_0 = $(BUILD_DIR)/ostia_ddp_3_0/final/ostia_ddp.v
EQUIV_SCAN_CHAINS_ostia_ddp_3_0 = $(BUILD_DIR)/ostia_ddp_3_0/reports/ihp-sg13g2/ostia_ddp/base/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ostia_ddp_3_0 := ostia_ddp_3_0
# Release 3.1, as 3.0
EQUIV_SCAN_FINAL_ddp_tap_3_1 = $(BUILD_DIR)/ddp_tap_3_1/final/ddp_tap.v
EQUIV_SCAN_CHAINS_ddp_tap_3_1 = $(BUILD_DIR)/ddp_tap_3_1/flow/reports/ihp-sg13g2/ddp_tap/base/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ddp_tap_3_1 := ddp_tap_3_1
EQUIV_SCAN_FINAL_ostia_ddp_3_1 = $(BUILD_DIR)/ostia_ddp_3_1/final/ostia_ddp.v
EQUIV_SCAN_CHAINS_ostia_ddp_3_1 = $(BUILD_DIR)/ostia_ddp_3_1/reports/ihp-sg13g2/ostia_ddp/base/scan_chains.rpt
EQUIV_SCAN_SYNTH_OF_ostia_ddp_3_1 := ostia_ddp_3_1

# Undefined reads
# The event FIFO's read of entry 15 of 15 is x in the top's RTL. The reference's x becomes 0, and the netlist's
# copy forces its output register's input to 0 under the same condition, so the proof covers every other state.
EQUIV_SCAN_UNDEFINED_READS_ddp_tap := 0
EQUIV_SCAN_UNDEFINED_READS_ostia_ddp := 1
EQUIV_SCAN_MASKS_ddp_tap :=
EQUIV_SCAN_MASKS_ostia_ddp := --mask u_events.u_fifo.ev_data u_events.u_fifo.read_pointer u_events.u_fifo.stored

equiv_scan_job = \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(call build_level,$(1))'" \
	"verilog_design2_top: '$(call build_level,$(1))'" \
	"liberty_files: $(call quoted_list,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW))" \
	"registers: paired" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: $(call quoted_list,$(EQUIV_CLOCKS))" \
	"control_rule: off" \
	"budget_wall_s: $(EQUIV_SCAN_WALL_S)" \
	"threads: $(EQUIV_SCAN_THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log"

# One register-by-register proof
# The chains can load any state, so these proofs pair the registers one to one and hold in every state, where
# the replace mode of equiv-LEVEL covers only the states that follow a reset.
# $(1) build, $(2) target, $(3) netlist, $(4) options of the netlist's copy, $(5) options of the RTL's reference,
# $(6) options of the reference's rewrite
define equiv_paired_rules
.PHONY: $(2)
$(2):
	@test -f $(3) || { echo "$(2): no netlist $(3)"; exit 1; }
	rm -rf $(EQUIV_SCAN_DIR)/$(2)
	mkdir -p $(EQUIV_SCAN_DIR)/$(2)/in
	$$(GATESYN) ref --top $(call build_level,$(1)) \
		$$(addprefix --blackbox ,$$(SYNTH_BLACKBOXES_$(call build_level,$(1)))) \
		$$(addprefix -I ,$$(call RTL_INCLUDES,$(call build_design,$(1)))) \
		$$(addprefix --lib ,$$(CELL_LIB_SLOW) $$(SRAM_LIBS_SLOW)) $(5) \
		--threads $$(EQUIV_SCAN_THREADS) \
		--findings $(EQUIV_SCAN_DIR)/$(2)/in/ref.findings \
		-o $(EQUIV_SCAN_DIR)/$(2)/in/rtl.v \
		$$(call BUILD_SOURCES,$(1)) > $(EQUIV_SCAN_DIR)/$(2)/ref.log 2>&1 || \
		{ tail -n 5 $(EQUIV_SCAN_DIR)/$(2)/ref.log; exit 1; }
	mv $(EQUIV_SCAN_DIR)/$(2)/in/rtl.v.boxes $(EQUIV_SCAN_DIR)/$(2)/in/ref.v.boxes
	$$(PYTHON) tools/equiv_reference.py --reference $(EQUIV_SCAN_DIR)/$(2)/in/rtl.v --netlist $(3) \
		--undefined-reads $$(EQUIV_SCAN_UNDEFINED_READS_$(call build_level,$(1))) $(6) --out $(EQUIV_SCAN_DIR)/$(2)/in/ref.v
	rm $(EQUIV_SCAN_DIR)/$(2)/in/rtl.v
	$$(PYTHON) tools/equiv_candidate.py --netlist $(3) $(4) $$(EQUIV_SCAN_MASKS_$(call build_level,$(1))) \
		--out $(EQUIV_SCAN_DIR)/$(2)/in/net.v
	printf '%s\n' $$(call equiv_scan_job,$(1)) > $(EQUIV_SCAN_DIR)/$(2)/job.yaml
	cd "$$$$(realpath $(EQUIV_SCAN_DIR)/$(2))" && $$(EQUIV_SCAN_GUARD) --label $(2) -- \
		$$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$$$?; \
		grep -h -e 'Verdict' -e '^$(2):' run.log; exit $$$$status
endef

# Syntheses of the partition and of the top's 1.1, 1.2 and 2.0 (the 2.0 synthesis is byte for byte the 1.2 one),
# and of both 3.0 and 3.1 levels
EQUIV_SCAN_SYNTH_BUILDS := ddp_tap ostia_ddp_eco ostia_ddp_1_2 ostia_ddp_2_0 ddp_tap_3_0 ostia_ddp_3_0 ddp_tap_3_1 ostia_ddp_3_1
$(foreach build,$(EQUIV_SCAN_SYNTH_BUILDS),$(eval $(call equiv_paired_rules,$(build),equiv-paired-synth-$(build),\
	$$(call synth_netlist,$(build)),,,)))

# Final netlists
# equiv-scan-final gives the reference a scan multiplexer in front of every register bit, in the report's order.
# equiv-paired-final ties the scan enables low instead, and scan-trace follows the chains through the cells, so
# the two check the chains a second way. The trace reads the partition's ports from the cut proof's boxes.
define equiv_final_rules
$(eval $(call equiv_paired_rules,$(1),equiv-scan-final-$(1),$$(EQUIV_SCAN_FINAL_$(1)),,,\
	--chains $$(EQUIV_SCAN_CHAINS_$(1))))
$(eval $(call equiv_paired_rules,$(1),equiv-paired-final-$(1),$$(EQUIV_SCAN_FINAL_$(1)),\
	--cut-scan --strip-scan-out,--remove-port scan_out,))

.PHONY: scan-trace-$(1) equiv-scan-$(1)
scan-trace-$(1): equiv-paired-final-$(1)
	$$(PYTHON) tools/scan_trace.py --netlist $$(EQUIV_SCAN_FINAL_$(1)) --chains $$(EQUIV_SCAN_CHAINS_$(1)) \
		--level $(call build_level,$(1)) --liberty $$(CELL_LIB_SLOW) \
		--boxes $$(EQUIV_SCAN_DIR)/equiv-paired-final-$(1)/in/ref.v.boxes \
		> $$(EQUIV_SCAN_DIR)/scan-trace-$(1).log; status=$$$$?; cat $$(EQUIV_SCAN_DIR)/scan-trace-$(1).log; exit $$$$status

.NOTPARALLEL: equiv-scan-$(1)
equiv-scan-$(1): equiv-paired-synth-$$(EQUIV_SCAN_SYNTH_OF_$(1)) equiv-scan-final-$(1) scan-trace-$(1)
endef
$(foreach build,$(EQUIV_SCAN_FINAL_BUILDS),$(eval $(call equiv_final_rules,$(build))))
