# Routing and antenna guards of the ECO stages, each shown to stop on a planted fault in a copy of a routed layout
# Included by the Makefile after the 3.1 flows. The layouts are the 3.1 partition and top and the 2.0 top.
ECO_GUARD_DIR ?= $(BUILD_DIR)/eco_guards
ECO_GUARD_TAP_ODB ?= $(TAP31_FINAL)/ddp_tap.odb
ECO_GUARD_TOP_ODB ?= $(TOP31_FINAL)/ostia_ddp.odb
ECO_GUARD_TOP20_ODB ?= $(TOP20_FINAL)/ostia_ddp.odb
ECO_GUARD_THREADS ?= 4

.PHONY: eco-guard-faults
eco-guard-faults:
	ECO_GUARD_RUN="$(PNR_RUN)" ECO_GUARD_THREADS=$(ECO_GUARD_THREADS) FLOW_HOME=$(FLOW_HOME) \
		scripts/eco_guard_faults.sh $(ECO_GUARD_DIR) $(ECO_GUARD_TAP_ODB) $(ECO_GUARD_TOP_ODB) $(ECO_GUARD_TOP20_ODB)
