# Layout checks outside sign-off, included by the Makefile

# Off-grid Metal1 pins of a GDS, by default the top's final one
# The kit's offgrid table runs on a copy with the kit's SRAM macros emptied, so that it sees the design's own
# layout only, and the count by cell covers the whole hierarchy, macros included, with no limit on items.
OFFGRID_GDS ?= $(TOP20_FINAL)/ostia_ddp.gds
OFFGRID_DIR ?= $(BUILD_DIR)/offgrid/ostia_ddp
OFFGRID_MACROS := RM_IHPSG13_*
OFFGRID_COPY = $(OFFGRID_DIR)/$(basename $(notdir $(OFFGRID_GDS)))_no_macros.gds
KIT_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: offgrid-ostia_ddp
offgrid-ostia_ddp:
	test -f $(OFFGRID_GDS) || { echo "offgrid: no $(OFFGRID_GDS)"; exit 1; }
	rm -rf $(OFFGRID_DIR)
	mkdir -p $(OFFGRID_DIR)/kit_drc
	$(PYTHON) scripts/offgrid_by_cell.py $(OFFGRID_GDS) --exempt '$(OFFGRID_MACROS)' --empty-copy $(OFFGRID_COPY)
	kit=0; $(PYTHON) $(KIT_DRC_DIR)/run_drc.py --path=$(OFFGRID_COPY) --table=offgrid --run_mode=deep --mp=1 \
		--density_thr=$(TOOL_THREADS) --run_dir=$(OFFGRID_DIR)/kit_drc > $(OFFGRID_DIR)/kit_drc.log 2>&1 || kit=$$?; \
	grep -q 'Executing rule metal1_pin_Offgrid' $(OFFGRID_DIR)/kit_drc.log || \
		{ echo "offgrid: the kit's rule did not run"; kit=1; }; \
	grep -E 'Violated rules|DRC Check|ERROR' $(OFFGRID_DIR)/kit_drc.log; \
	echo "offgrid: $$(cat $(OFFGRID_DIR)/kit_drc/*.lyrdb | grep -c '<item>') items from the kit's offgrid table"; \
	count=0; $(PYTHON) scripts/offgrid_by_cell.py $(OFFGRID_GDS) --exempt '$(OFFGRID_MACROS)' \
		--report $(OFFGRID_DIR)/by_cell.tsv || count=$$?; \
	echo "offgrid: kit's offgrid table without the macros exited $$kit, count by cell exited $$count"; \
	test $$kit -eq 0 -a $$count -eq 0

# Front-end DRC of a GDS with the kit's maximal rule set, by default the top's final one
# The kit's script takes the maximal deck only when no table is named, so it runs that deck whole (with the
# main deck's pin and forbidden tables, which it cannot leave out); a second call runs the main set's
# front-end tables. Each call is one KLayout process in deep mode.
DRC_FRONTEND_GDS ?= $(TOP20_FINAL)/ostia_ddp.gds
DRC_FRONTEND_DIR ?= $(BUILD_DIR)/drc_frontend/ostia_ddp
DRC_FRONTEND_THREADS := 4
DRC_FRONTEND_TABLES := nwell pwellblock nbulay activ activfiller thickgateox gatpoly gatpolyfiller psd cont \
	contbar npnsubstratetie schottkydiode latchup
DRC_FRONTEND_KIT = $(PYTHON) $(KIT_DRC_DIR)/run_drc.py --path=$(DRC_FRONTEND_GDS) --run_mode=deep --mp=1 \
	--density_thr=$(DRC_FRONTEND_THREADS) --no_density

.PHONY: drc-frontend-ostia_ddp
drc-frontend-ostia_ddp:
	test -f $(DRC_FRONTEND_GDS) || { echo "drc-frontend: no $(DRC_FRONTEND_GDS)"; exit 1; }
	rm -rf $(DRC_FRONTEND_DIR)
	mkdir -p $(DRC_FRONTEND_DIR)
	failed=0; \
	kit=0; /usr/bin/time -v -o $(DRC_FRONTEND_DIR)/maximal.time $(DRC_FRONTEND_KIT) --no_feol --no_beol \
		--no_offgrid --no_angle --run_dir=$(DRC_FRONTEND_DIR)/maximal > $(DRC_FRONTEND_DIR)/maximal.log 2>&1 || kit=$$?; \
	echo "drc-frontend: kit's script exited $$kit on the maximal deck"; \
	test $$kit -eq 0 || failed=1; \
	grep -q 'KLayout DRC run for maximum ruleSet completed' $(DRC_FRONTEND_DIR)/maximal/*_sg13g2_maximal.log || \
		{ echo "drc-frontend: the maximal deck did not run to its end"; failed=1; }; \
	grep -q "KLayout DRC run for tables 'main' completed" $(DRC_FRONTEND_DIR)/maximal/*_main.log || \
		{ echo "drc-frontend: the main deck beside it did not run to its end"; failed=1; }; \
	kit=0; /usr/bin/time -v -o $(DRC_FRONTEND_DIR)/tables.time $(DRC_FRONTEND_KIT) \
		$(addprefix --table=,$(DRC_FRONTEND_TABLES)) --run_dir=$(DRC_FRONTEND_DIR)/tables \
		> $(DRC_FRONTEND_DIR)/tables.log 2>&1 || kit=$$?; \
	echo "drc-frontend: kit's script exited $$kit on the main set's front-end tables"; \
	test $$kit -eq 0 || failed=1; \
	started=$$(cat $(DRC_FRONTEND_DIR)/tables/*.log | grep -cE ': Starting [0-9.]+ '); \
	test "$$started" -eq $(words $(DRC_FRONTEND_TABLES)) || \
		{ echo "drc-frontend: $$started of $(words $(DRC_FRONTEND_TABLES)) tables started"; failed=1; }; \
	grep -q "KLayout DRC run for tables '$(DRC_FRONTEND_TABLES)' completed" $(DRC_FRONTEND_DIR)/tables/*.log || \
		{ echo "drc-frontend: the front-end tables did not run to their end"; failed=1; }; \
	for part in maximal tables; do \
		reports=$$(ls $(DRC_FRONTEND_DIR)/$$part/*.lyrdb 2>/dev/null); \
		test -n "$$reports" || { echo "drc-frontend: no report from $$part"; failed=1; continue; }; \
		items=$$(cat $$reports | grep -c '<item>'); \
		echo "drc-frontend: $$items items from $$part"; \
		test $$items -eq 0 || failed=1; \
		cat $$reports | awk '/<item>/ {rule = ""; cell = ""} /<item>/,/<\/item>/ { \
			if ($$0 ~ /<category>/) { rule = $$0; gsub(/.*<category>|<\/category>.*|\047/, "", rule) } \
			if ($$0 ~ /<cell>/) { cell = $$0; gsub(/.*<cell>|<\/cell>.*/, "", cell) } } \
			/<\/item>/ {print rule "\t" cell}' | sort | uniq -c | sort -rn > $(DRC_FRONTEND_DIR)/$$part.by_rule_cell.txt; \
		head -20 $(DRC_FRONTEND_DIR)/$$part.by_rule_cell.txt; \
	done; \
	test $$failed -eq 0
