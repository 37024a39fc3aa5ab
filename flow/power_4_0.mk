# Power of both 4.0 levels and of release 2.0 at the same 8.0 ns, by class, unit and macro, and side by side per
# line of each release's workload. Included by the Makefile after flow/release_4_0.mk.

POWER_TABLE_DIR ?= $(BUILD_DIR)/power_tables
POWER_SIGNOFF_4_0 ?= $(BUILD_DIR)/signoff/full
POWER_RUN_ddp_tap ?= ddp_tap
POWER_RUN_ostia_ddp_2_0 ?= ostia_ddp_2_0
POWER_RUN_ddp_tap_sp ?= ddp_tap_sp
POWER_RUN_ostia_ddp_sp ?= ostia_ddp_sp

# $(1) partition build, $(2) top build
define power_tables_4_0
	$(PYTHON) scripts/power_table.py --signoff $(POWER_SIGNOFF_4_0)/$(1) --run $(POWER_RUN_$(1)) \
		> $(POWER_TABLE_DIR)/$(1).rst
	$(PYTHON) scripts/power_table.py --signoff $(POWER_SIGNOFF_4_0)/$(2) --run $(POWER_RUN_$(2)) \
		--partition $(POWER_SIGNOFF_4_0)/$(1) --partition-run $(POWER_RUN_$(1)) > $(POWER_TABLE_DIR)/$(2).rst
endef

# Clock and line length come from each run, so 2.0 counts its accesses per 320-cycle line and 4.0 per 576
.PHONY: power-tables-4.0
power-tables-4.0:
	mkdir -p $(POWER_TABLE_DIR)
	$(call power_tables_4_0,ddp_tap,ostia_ddp_2_0)
	$(call power_tables_4_0,ddp_tap_sp,ostia_ddp_sp)
	$(PYTHON) scripts/power_compare.py \
		--base-label 2.0 --base-stimulus tests/cases/workload/stim.hex \
		--base-partition $(POWER_SIGNOFF_4_0)/ddp_tap --base-partition-run $(POWER_RUN_ddp_tap) \
		--base-top $(POWER_SIGNOFF_4_0)/ostia_ddp_2_0 --base-top-run $(POWER_RUN_ostia_ddp_2_0) \
		--new-label 4.0 --new-stimulus $(CASES_4_0)/workload/stim.hex \
		--new-partition $(POWER_SIGNOFF_4_0)/ddp_tap_sp --new-partition-run $(POWER_RUN_ddp_tap_sp) \
		--new-top $(POWER_SIGNOFF_4_0)/ostia_ddp_sp --new-top-run $(POWER_RUN_ostia_ddp_sp) \
		> $(POWER_TABLE_DIR)/power_4_0_2_0.rst
	grep -h -A5 -e '- total, sign-off$$' -e '- total with every macro' $(POWER_TABLE_DIR)/power_4_0_2_0.rst
