# Poppy runs of one held case for flow/case_power.mk, on the RTL and on the partition's final netlist

CASE_SIM_THREADS := 4
CASE_SIM_MODELS = $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),"-v $(model)")
case_sim_files = $(call RTL_FILES,$(CASE_POWER_BUILD))
case_sim_bench = $(call design_field,$(CASE_POWER_BUILD),bench files)
case_sim_top = $(call design_field,$(CASE_POWER_BUILD),bench top)
# The netlist takes the place of the file that holds the level's top module; the units' files stay in the list
# and are never elaborated, since both tops are named.
case_sim_level_file = $(shell grep -lE '^module $(call design_field,$(CASE_POWER_BUILD),top)\b' $(case_sim_files))
case_sim_run = $(POPPY) sim -f $(CASE_POWER_OUT)/$(1).f --top $(case_sim_top) --top case_monitor \
	--timescale $(SIM_TIMESCALE) --seed $(SIM_SEED) --threads $(CASE_SIM_THREADS) +test=$(CASE) $(CASE_POWER_PLUSARGS)

# A run passes only on exit 0 with BENCH PASS as the bench's last line.
.PHONY: case-sim-rtl case-sim-gate
case-sim-rtl:
	mkdir -p $(CASE_POWER_OUT)
	rm -f $(CASE_POWER_OUT)/rtl.counts
	printf '%s\n' +define+FUNCTIONAL $(CASE_SIM_MODELS) $(case_sim_files) $(case_sim_bench) scripts/case_monitor.sv \
		> $(CASE_POWER_OUT)/rtl.f
	$(call case_sim_run,rtl) +case_counts=$(CASE_POWER_OUT)/rtl.counts > $(CASE_POWER_OUT)/rtl.log; \
		status=$$?; tail -n 1 $(CASE_POWER_OUT)/rtl.log; test $$status -eq 0
	tail -n 1 $(CASE_POWER_OUT)/rtl.log | grep -qx 'BENCH PASS'

case-sim-gate:
	@test -f $(CASE_POWER_NETLIST) || { echo "case-sim-gate: no $(CASE_POWER_NETLIST)"; exit 1; }
	@test -n "$(case_sim_level_file)" || { echo "case-sim-gate: no file holds the level's top module"; exit 1; }
	mkdir -p $(CASE_POWER_OUT)
	rm -f $(CASE_POWER_OUT)/gate.counts $(CASE_POWER_OUT)/dump.vcd
	printf '%s\n' +define+FUNCTIONAL +define+CASE_MONITOR_GATE -nospecify $(CASE_SIM_MODELS) \
		$(patsubst $(case_sim_level_file),$(CASE_POWER_NETLIST),$(case_sim_files)) $(case_sim_bench) \
		scripts/case_monitor.sv > $(CASE_POWER_OUT)/gate.f
	$(call case_sim_run,gate) +case_counts=$(CASE_POWER_OUT)/gate.counts +case_vcd=$(CASE_POWER_OUT)/dump.vcd \
		> $(CASE_POWER_OUT)/gate.log; status=$$?; tail -n 1 $(CASE_POWER_OUT)/gate.log; test $$status -eq 0
	tail -n 1 $(CASE_POWER_OUT)/gate.log | grep -qx 'BENCH PASS'
