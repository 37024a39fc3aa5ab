# Release 3.0's event FIFO proved equal to release 2.0's, included by the top Makefile after tools.mk

EQUIV_UNIT_DIR ?= $(BUILD_DIR)/equiv_unit_3_0
EQUIV_UNIT_TOP := ddp_event_fifo
EQUIV_UNIT_REFERENCE := rtl/ddp_clock_gate.sv rtl/release_2.0/ddp_event_fifo.sv
# EQUIV_UNIT_SOURCES may name another copy of the unit, such as one with a planted fault.
EQUIV_UNIT_SOURCES ?= rtl/ddp_clock_gate.sv rtl/ddp_event_fifo.sv
EQUIV_UNIT_WALL_S := 600

# The unit is synthesized alone by the levels' script, which keeps its registers' names and polarity, on a clock
# of the 3.0 period and without port budgets.
EQUIV_UNIT_SYNTH = $(EQUIV_UNIT_DIR)/synth
EQUIV_UNIT_CHECK = $(EQUIV_UNIT_DIR)/equiv

# scan_en only forces the clock gates open, at the same cells in both units, so it stays free. One tick of
# rst_n clears every register that has a reset, and the entries and ev_data may hold anything after it. With
# one clock the control rule stays on, so a pulse on a gated clock that 2.0 does not give fails the proof too.
equiv_unit_job = \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(EQUIV_UNIT_TOP)'" \
	"verilog_design2_top: '$(EQUIV_UNIT_TOP)'" \
	"liberty_files: $(call quoted_list,$(CELL_LIB_SLOW))" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"reset: {rst_n: 0}" \
	"reset_cycles: 1" \
	"unset_registers: chosen_after_reset" \
	"hints: ['in/stages']" \
	"budget_wall_s: $(EQUIV_UNIT_WALL_S)" \
	"threads: $(TOOL_THREADS)" \
	"report_json: report.json" \
	"log_file: eqcheck.log"

.PHONY: equiv-unit-3.0
equiv-unit-3.0:
	rm -rf $(EQUIV_UNIT_DIR)
	mkdir -p $(EQUIV_UNIT_SYNTH) $(EQUIV_UNIT_CHECK)/in
	printf 'create_clock -name clk -period %s [get_ports clk]\n' $(CLK_PERIOD_ostia_ddp_3_0) > $(EQUIV_UNIT_SYNTH)/clock.sdc
	$(GATESYN) --run-record $(EQUIV_UNIT_SYNTH)/run.json tools/synth.tcl \
		top $(EQUIV_UNIT_TOP) \
		sources "$(EQUIV_UNIT_SOURCES)" \
		sdc $(EQUIV_UNIT_SYNTH)/clock.sdc \
		out $(EQUIV_UNIT_SYNTH) \
		tech_lef $(TECH_LEF) \
		cell_lef $(CELL_LEF) \
		cell_lib $(CELL_LIB_SLOW) \
		dont_use "$(SYNTH_DONT_USE)" \
		threads $(TOOL_THREADS) \
		> $(EQUIV_UNIT_SYNTH)/synth.log 2>&1 || { tail -n 5 $(EQUIV_UNIT_SYNTH)/synth.log; exit 1; }
	$(GATESYN) ref --top $(EQUIV_UNIT_TOP) --lib $(CELL_LIB_SLOW) --threads $(TOOL_THREADS) \
		--findings $(EQUIV_UNIT_CHECK)/in/ref.findings -o $(EQUIV_UNIT_CHECK)/in/ref.v \
		$(EQUIV_UNIT_REFERENCE) > $(EQUIV_UNIT_CHECK)/ref.log 2>&1 || { tail -n 5 $(EQUIV_UNIT_CHECK)/ref.log; exit 1; }
	cp $(EQUIV_UNIT_SYNTH)/$(EQUIV_UNIT_TOP).synth.v $(EQUIV_UNIT_CHECK)/in/net.v
	cp -r $(EQUIV_UNIT_SYNTH)/stages $(EQUIV_UNIT_CHECK)/in/stages
	printf '%s\n' $(equiv_unit_job) > $(EQUIV_UNIT_CHECK)/job.yaml
	cd "$$(realpath $(EQUIV_UNIT_CHECK))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' run.log || tail -n 5 run.log; exit $$status
