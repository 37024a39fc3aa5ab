# Half-rate top: release 2.0's flow on four ddp_tap_sp partitions and two single-port score-line macros, 8.0 ns
OSTIA_FLOW_SP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(OSTIA_FLOW_SP)/../ostia_ddp_2_0/config.mk

# Threads
export NUM_CORES = 8

# Score-line macros
ROW_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist

# Slots, pins and grid of this outline (floorplan.py, pins.py)
export MACRO_PLACEMENT_TCL = $(OSTIA_FLOW_SP)/macro_place.tcl
export PDN_TCL = $(OSTIA_FLOW_SP)/pdn.tcl

# Repair after the tree
export POST_CTS_TCL = $(OSTIA_FLOW_SP)/post_cts.tcl

# Clock balance after detailed routing that leaves the partitions no later than the top's registers (release 3.1)
export POST_DETAIL_ROUTE_TCL = $(OSTIA_ROOT)/flow/ostia_ddp_3_1/clock_balance.tcl
