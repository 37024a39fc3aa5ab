# Tool commands and the rules that run them, included by the top Makefile

TOOL_THREADS := 8
BUILD_DIR ?= build

# Commands
GATESYN := gatesyn
EQCHECK := eqcheck
POPPY := poppy
VERILATOR := verilator
PNR_EXE := $(shell command -v laypnr)
PICTURE_EXE := $(shell command -v openroad)
KLAYOUT_EXE := $(shell command -v klayout)
SIGNOFF := signoff
SMT_SOLVER := z3
SIGNOFF_SDC_DIR := /opt/signoff

# Place and route on the stock flow
# The flow runs the router in place of OpenROAD and takes the synthesized netlist as given.
# With a given netlist every later call of the flow redoes all stages, unless make is told that
# the copied netlist and SDC are old (flow_keep_synth, with the flow's results folder).
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)
flow_synth_vars = SYNTH_NETLIST_FILES=$(abspath $(call synth_netlist,$(1)))
flow_keep_synth = -o $(1)/1_2_yosys.v -o $(1)/1_2_yosys.sdc
PNR_RUN = $(PNR_EXE) -exit

# Pictures and GDS
# The router draws no pictures and OpenROAD can't read its databases, so layouts reach OpenROAD as DEF.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit
KLAYOUT_RUN = $(KLAYOUT_EXE) -zz -r

# Kit views
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS_SLOW := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# The half-rate derivative's single-port macros, for its builds alone
SRAM_MACROS_SP := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS_SLOW_SP := $(foreach macro,$(SRAM_MACROS_SP),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LEFS_SP := $(foreach macro,$(SRAM_MACROS_SP),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
SRAM_MODELS_SP := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(foreach macro,$(SRAM_MACROS_SP),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# Design descriptions
# Sources, include folders and the bench come from designs/LEVEL.json, the file that sign-off reads too.
design_field = $(shell python3 -c 'import json, sys, functools; value = functools.reduce(lambda d, k: (d or {}).get(k), sys.argv[2:], json.load(open(sys.argv[1]))); print(" ".join(value) if isinstance(value, list) else (value or ""))' designs/$(1).json $(2) 2>/dev/null)

RTL_FILES = $(call design_field,$(1),files)
RTL_INCLUDES = $(call design_field,$(1),inc)

# Synthesis settings by level
# Cells that the platform bars stay barred. The clock-gate wrapper instantiates sg13g2_slgcp_1,
# which synthesis keeps and reports, and infers no further gates.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SYNTH_SDC_ddp_tap ?= constraints/ddp_tap.sdc
SYNTH_SDC_ostia_ddp ?= constraints/ostia_ddp.sdc
SYNTH_BLACKBOXES_ddp_tap :=
SYNTH_BLACKBOXES_ostia_ddp := ddp_tap

# The partition's timing view and abstract come from its layout; until then it stays a plain black box.
# The 2.0 top is built on the partition of release 1.1.
BLOCK_LIB_ddp_tap ?= $(BUILD_DIR)/ddp_tap/views/ddp_tap_slow.lib
BLOCK_LEF_ddp_tap ?= $(BUILD_DIR)/ddp_tap/views/ddp_tap.lef
BLOCK_LIB_ddp_tap_ostia_ddp_2_0 ?= $(BUILD_DIR)/ddp_tap_eco/views/ddp_tap_slow.lib
BLOCK_LEF_ddp_tap_ostia_ddp_2_0 ?= $(BUILD_DIR)/ddp_tap_eco/views/ddp_tap.lef
# The 3.0 top is built on the 3.0 partition, and the 3.1 top on the 3.1 partition.
BLOCK_LIB_ddp_tap_ostia_ddp_3_0 ?= $(BUILD_DIR)/ddp_tap_3_0/views/ddp_tap_slow.lib
BLOCK_LEF_ddp_tap_ostia_ddp_3_0 ?= $(BUILD_DIR)/ddp_tap_3_0/views/ddp_tap.lef
BLOCK_LIB_ddp_tap_ostia_ddp_3_1 ?= $(BUILD_DIR)/ddp_tap_3_1/views/ddp_tap_slow.lib
BLOCK_LEF_ddp_tap_ostia_ddp_3_1 ?= $(BUILD_DIR)/ddp_tap_3_1/views/ddp_tap.lef
# The derivative's top is built on the derivative's partition.
BLOCK_LIB_ddp_tap_ostia_ddp_sp ?= $(BUILD_DIR)/ddp_tap_sp/views/ddp_tap_slow.lib
BLOCK_LEF_ddp_tap_ostia_ddp_sp ?= $(BUILD_DIR)/ddp_tap_sp/views/ddp_tap.lef
block_view = $(or $($(1)_$(2)_$(3)),$($(1)_$(2)))
block_libs = $(wildcard $(foreach block,$(SYNTH_BLACKBOXES_$(call build_level,$(1))),$(call block_view,BLOCK_LIB,$(block),$(1))))
block_lefs = $(wildcard $(foreach block,$(SYNTH_BLACKBOXES_$(call build_level,$(1))),$(call block_view,BLOCK_LEF,$(block),$(1))))

# Builds
# Each level has its release 1.0 build, and the top also the 1.1 build that its ECO takes into the 1.0 layout, the
# 1.2 build of the patched copy (designs/ostia_ddp_1_2.json) that the metal-only ECO matches and the 2.0 build of
# rtl/ (designs/ostia_ddp_2_0.json). The 1.1 description reads the unit that 2.0 changed from rtl/release_1.1, and a
# 1.0 build the units that 1.1 changed from rtl/release_1.0, so that each repeats its release exactly.
# Release 3.0 builds both levels from rtl/ at the 6.667 ns speed grade (designs/ddp_tap_3_0.json and
# designs/ostia_ddp_3_0.json); its constraints take that period from CLK_PERIOD_NS. Release 3.1 builds both
# levels at that period from the 3.1 descriptions, which read the units that 3.1 changes from rtl/release_3.1.
# Release 4.0, the half-rate derivative on single-port memories, builds both levels at 8.0 ns from
# designs/ddp_tap_sp.json and designs/ostia_ddp_sp.json with the single-port macros' views.
BUILDS := ddp_tap ostia_ddp ostia_ddp_eco ostia_ddp_1_2 ostia_ddp_2_0 ddp_tap_3_0 ostia_ddp_3_0 ddp_tap_3_1 ostia_ddp_3_1 \
	ddp_tap_sp ostia_ddp_sp
CLK_PERIOD_ddp_tap_3_0 := 6.667
CLK_PERIOD_ostia_ddp_3_0 := 6.667
CLK_PERIOD_ddp_tap_3_1 := 6.667
CLK_PERIOD_ostia_ddp_3_1 := 6.667
CLK_PERIOD_ddp_tap_sp := 8.0
CLK_PERIOD_ostia_ddp_sp := 8.0
build_period = $(if $(CLK_PERIOD_$(1)),CLK_PERIOD_NS=$(CLK_PERIOD_$(1)))
build_level = $(patsubst %_sp,%,$(patsubst %_3_1,%,$(patsubst %_3_0,%,$(patsubst %_2_0,%,$(patsubst %_1_2,%,$(patsubst %_eco,%,$(1)))))))
build_design = $(if $(filter %_1_2 %_2_0 %_3_0 %_3_1 %_sp,$(1)),$(1),$(call build_level,$(1)))
release_1_0_file = $(or $(wildcard rtl/release_1.0/$(notdir $(1))),$(1))
BUILD_SOURCES = $(if $(filter %_eco %_1_2 %_2_0 %_3_0 %_3_1 %_sp,$(1)),$(call RTL_FILES,$(call build_design,$(1))),$(foreach file,$(call RTL_FILES,$(1)),$(call release_1_0_file,$(file))))

synth_dir = $(BUILD_DIR)/$(1)/synth
synth_netlist = $(BUILD_DIR)/$(1)/synth/$(call build_level,$(1)).synth.v

# Synthesis
define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(call synth_netlist,$(1))

$(call synth_netlist,$(1)): designs/$(call build_design,$(1)).json $$(call BUILD_SOURCES,$(1)) $$(SYNTH_SDC_$(call build_level,$(1))) \
		$$(call block_libs,$(1)) $$(call block_lefs,$(1)) tools/synth.tcl tools/tools.mk
	rm -rf $(call synth_dir,$(1))
	mkdir -p $(call synth_dir,$(1))
	$$(call build_period,$(1)) $$(GATESYN) --run-record $(call synth_dir,$(1))/run.json tools/synth.tcl \
		top $(call build_level,$(1)) \
		sources "$$(call BUILD_SOURCES,$(1))" \
		includes "$$(call RTL_INCLUDES,$(call build_design,$(1)))" \
		blackboxes "$$(SYNTH_BLACKBOXES_$(call build_level,$(1)))" \
		sdc "$$(SYNTH_SDC_$(call build_level,$(1)))" \
		sdc_dir $$(SIGNOFF_SDC_DIR) \
		out $(call synth_dir,$(1)) \
		tech_lef $$(TECH_LEF) \
		cell_lef $$(CELL_LEF) \
		cell_lib $$(CELL_LIB_SLOW) \
		macro_libs "$$(SRAM_LIBS_SLOW) $$(call block_libs,$(1))" \
		macro_lefs "$$(SRAM_LEFS) $$(call block_lefs,$(1))" \
		dont_use "$$(SYNTH_DONT_USE)" \
		threads $$(TOOL_THREADS) \
		> $(call synth_dir,$(1))/synth.log 2>&1; \
		status=$$$$?; grep -E '^(ERROR|Warning)|FLOW-04' $(call synth_dir,$(1))/synth.log; \
		test $$$$status -eq 0 || { rm -f $$@; exit 1; }
	@! grep 'SDC-002' $(call synth_dir,$(1))/synth.log || \
		{ echo "synthesis: a constraint failed or matched nothing"; rm -f $$@; exit 1; }
	@! grep 'OUT-012' $(call synth_dir,$(1))/synth.log | grep -v 'dont_use cell sg13g2_slgcp_1,' || \
		{ echo "synthesis: a barred cell is in the netlist"; rm -f $$@; exit 1; }
endef
$(foreach build,$(BUILDS),$(eval $(call synth_rules,$(build))))

# The derivative's builds read the single-port macros in place of the main part's, in synthesis and in every
# proof of their netlists; the main builds' commands stay as they were.
sp_targets = $(call synth_netlist,$(1)) equiv-$(1) equiv-paired-synth-$(1) equiv-scan-final-$(1) equiv-paired-final-$(1)
$(foreach build,ddp_tap_sp ostia_ddp_sp,$(eval $(call sp_targets,$(build)): SRAM_LIBS_SLOW = $$(SRAM_LIBS_SLOW_SP)))
$(foreach build,ddp_tap_sp ostia_ddp_sp,$(eval $(call sp_targets,$(build)): SRAM_LEFS = $$(SRAM_LEFS_SP)))

# Equivalence
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real
# folder with copies one level below. EQUIV_NETLIST_LEVEL may name a later netlist of the same synthesis.
equiv_dir = $(BUILD_DIR)/$(1)/equiv
EQUIV_CLOCKS := clk ring_clk

# The top's configuration crossings only agree once both resets have acted.
EQUIV_RESET_ostia_ddp := rst_n: 0, ring_rst_n: 0
EQUIV_WALL_S := 3600

# Scan netlists
# With EQUIV_SCAN_LEVEL=1 the check runs in functional mode. The RTL ties scan_out low, so that port
# leaves the reference and becomes a plain wire in the copy of the netlist.
equiv_scan = $(filter 1,$(EQUIV_SCAN_$(1)))
strip_scan_out = perl -0pe 's/(\bmodule\s+\S+\s*\([^;]*?),\s*scan_out\b/$$1/; \
	s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)scan_out;/$$1wire$$2scan_out;/m'
comma := ,
quoted_list = [$(subst ' ','$(comma) ',$(foreach item,$(1),'$(item)'))]

equiv_job = \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(call build_level,$(1))'" \
	"verilog_design2_top: '$(call build_level,$(1))'" \
	"liberty_files: $(call quoted_list,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW))" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: $(call quoted_list,$(EQUIV_CLOCKS))" \
	"control_rule: off" \
	"hints: ['in/stages']" \
	"budget_wall_s: $(EQUIV_WALL_S)" \
	"threads: $(TOOL_THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" \
	$(if $(call equiv_scan,$(1)),"constants: {scan_en: 0}") \
	$(if $(EQUIV_RESET_$(call build_level,$(1))),"reset: {$(EQUIV_RESET_$(call build_level,$(1)))}" "reset_cycles: 6" "unset_registers: chosen_after_reset")

define equiv_rules
EQUIV_NETLIST_$(1) ?= $(call synth_netlist,$(1))

.PHONY: equiv-$(1)
equiv-$(1): $$(EQUIV_NETLIST_$(1))
	rm -rf $(call equiv_dir,$(1))
	mkdir -p $(call equiv_dir,$(1))/in
	$$(GATESYN) ref --top $(call build_level,$(1)) \
		$$(addprefix --blackbox ,$$(SYNTH_BLACKBOXES_$(call build_level,$(1)))) \
		$$(addprefix -I ,$$(call RTL_INCLUDES,$(call build_design,$(1)))) \
		$$(addprefix --lib ,$$(CELL_LIB_SLOW) $$(SRAM_LIBS_SLOW)) \
		$$(if $$(call equiv_scan,$(1)),--remove-port scan_out) \
		--threads $$(TOOL_THREADS) \
		--findings $(call equiv_dir,$(1))/in/ref.findings \
		-o $(call equiv_dir,$(1))/in/ref.v \
		$$(call BUILD_SOURCES,$(1))
	$$(if $$(call equiv_scan,$(1)),$$(strip_scan_out),cat) $$(EQUIV_NETLIST_$(1)) > $(call equiv_dir,$(1))/in/net.v
	cp -r $(call synth_dir,$(1))/stages $(call equiv_dir,$(1))/in/stages
	printf '%s\n' $$(call equiv_job,$(1)) > $(call equiv_dir,$(1))/job.yaml
	cd "$$$$(realpath $(call equiv_dir,$(1)))" && $$(EQCHECK) --config job.yaml
endef
$(foreach build,$(BUILDS),$(eval $(call equiv_rules,$(build))))

# Simulation of the top bench
# Kit cells and macros in the RTL take the kit's own models, which need FUNCTIONAL.
SIM_LEVEL := ostia_ddp
SIM_DIR := $(BUILD_DIR)/sim
SIM_TOP = $(call design_field,$(SIM_LEVEL),bench top)
SIM_DUT_FILES = $(call RTL_FILES,$(SIM_LEVEL))
SIM_BENCH_FILES = $(call design_field,$(SIM_LEVEL),bench files)
SIM_INCLUDES = $(call RTL_INCLUDES,$(SIM_LEVEL)) $(call design_field,$(SIM_LEVEL),bench inc)
SIM_FILE_LIST = $(SIM_DIR)/$(SIM_LEVEL).f
SIM_TIMESCALE := 1ns/1ps
SIM_SEED ?= 1
TEST ?= workload
SIM_PLUSARGS = +test=$(TEST) $(SIM_EXTRA_PLUSARGS)
sim_sram_models = $(if $(filter %_sp,$(1)),$(SRAM_MODELS_SP),$(SRAM_MODELS))

.PHONY: sim sim-verilator
$(SIM_FILE_LIST): designs/$(SIM_LEVEL).json tools/tools.mk
	mkdir -p $(SIM_DIR)
	printf '%s\n' +define+FUNCTIONAL $(addprefix +incdir+,$(SIM_INCLUDES)) \
		$(foreach model,$(CELL_MODELS) $(call sim_sram_models,$(SIM_LEVEL)),"-v $(model)") \
		$(SIM_DUT_FILES) $(SIM_BENCH_FILES) > $@

# A run passes only on exit 0 with BENCH PASS as the bench's last line.
sim: $(SIM_FILE_LIST)
	mkdir -p $(SIM_DIR)/$(TEST)
	$(POPPY) sim -f $(SIM_FILE_LIST) --top $(SIM_TOP) --timescale $(SIM_TIMESCALE) --seed $(SIM_SEED) \
		--threads $(TOOL_THREADS) $(SIM_ARGS) $(SIM_PLUSARGS) > $(SIM_DIR)/$(TEST)/poppy.log; \
		status=$$?; tail -n 5 $(SIM_DIR)/$(TEST)/poppy.log; test $$status -eq 0
	tail -n 1 $(SIM_DIR)/$(TEST)/poppy.log | grep -qx 'BENCH PASS'

# The two-state build: a failed build prints its log's end and is tried once more from an empty folder on one job,
# which needs the least memory (one CI run lost the build's output without a log to read); a second failure fails
# the run.
verilator_build = $(VERILATOR) --binary --timing -j $(1) -Wno-fatal --timescale $(SIM_TIMESCALE) \
	--top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -f $(SIM_FILE_LIST)
sim-verilator: $(SIM_FILE_LIST)
	mkdir -p $(SIM_DIR)/verilator $(SIM_DIR)/$(TEST)
	$(call verilator_build,$(TOOL_THREADS)) > $(SIM_DIR)/verilator/build.log 2>&1 || { \
		echo "sim-verilator: the simulator build failed (exit $$?), its log ends:"; tail -n 20 $(SIM_DIR)/verilator/build.log; \
		echo "sim-verilator: building once more from an empty folder on one job"; rm -rf $(SIM_DIR)/verilator; mkdir -p $(SIM_DIR)/verilator; \
		$(call verilator_build,1) > $(SIM_DIR)/verilator/build.log 2>&1 || { \
		echo "sim-verilator: the simulator build failed again, its log ends:"; tail -n 20 $(SIM_DIR)/verilator/build.log; exit 1; }; }
	$(SIM_DIR)/verilator/V$(SIM_TOP) $(SIM_PLUSARGS) > $(SIM_DIR)/$(TEST)/verilator.log; \
		status=$$?; tail -n 5 $(SIM_DIR)/$(TEST)/verilator.log; test $$status -eq 0
	grep -v '^- ' $(SIM_DIR)/$(TEST)/verilator.log | tail -n 1 | grep -qx 'BENCH PASS'

# Four-state simulation of the final netlists of both levels, with the kit's models of cells and macros and no
# delays, on the bench of SIM_LEVEL
SIM_NETLIST_DIR := $(BUILD_DIR)/sim_netlist
SIM_NETLISTS ?= $(BUILD_DIR)/ddp_tap_eco/final/ddp_tap.v $(BUILD_DIR)/ostia_ddp_2_0/final/ostia_ddp.v
SIM_NETLIST_LEVEL ?= ostia_ddp_2_0

.PHONY: sim-netlist
sim-netlist:
	@for netlist in $(SIM_NETLISTS); do test -f $$netlist || { echo "sim-netlist: no $$netlist"; exit 1; }; done
	mkdir -p $(SIM_NETLIST_DIR)/$(TEST)
	printf '%s\n' +define+FUNCTIONAL -nospecify $(foreach model,$(CELL_MODELS) $(call sim_sram_models,$(SIM_NETLIST_LEVEL)),"-v $(model)") \
		$(SIM_NETLISTS) $(call design_field,$(SIM_NETLIST_LEVEL),bench files) > $(SIM_NETLIST_DIR)/files.f
	$(POPPY) sim -f $(SIM_NETLIST_DIR)/files.f --top $(call design_field,$(SIM_NETLIST_LEVEL),bench top) \
		--timescale $(SIM_TIMESCALE) --seed $(SIM_SEED) --threads $(TOOL_THREADS) $(SIM_PLUSARGS) \
		> $(SIM_NETLIST_DIR)/$(TEST)/poppy.log; status=$$?; tail -n 5 $(SIM_NETLIST_DIR)/$(TEST)/poppy.log; test $$status -eq 0
	tail -n 1 $(SIM_NETLIST_DIR)/$(TEST)/poppy.log | grep -qx 'BENCH PASS'

# Versions
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(PNR_EXE) -version
	@$(POPPY) --version
	@$(EQCHECK) --version
	@$(VERILATOR) --version
	@$(PICTURE_EXE) -version
	@$(KLAYOUT_EXE) -v
	@$(SIGNOFF) --version
	@$(SMT_SOLVER) --version

# Presence of every tool the build calls; a missing one fails the run
.PHONY: tool-check
tool-check:
	@for command in $(GATESYN) $(EQCHECK) $(POPPY) $(VERILATOR) $(PNR_EXE) $(PICTURE_EXE) $(KLAYOUT_EXE) $(SIGNOFF) yosys $(SMT_SOLVER); do \
		command -v $$command >/dev/null || { echo "tool-check: $$command is not installed"; exit 1; }; done
	@test -n "$(PNR_EXE)" -a -n "$(PICTURE_EXE)" -a -n "$(KLAYOUT_EXE)" || { echo "tool-check: a layout tool is missing"; exit 1; }
