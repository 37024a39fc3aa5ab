# Release 3.1 top: release 3.0's flow and floorplan on the 3.1 partition
OSTIA_FLOW_3_1 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(OSTIA_FLOW_3_1)/../ostia_ddp_3_0/config.mk

# Clock balance after detailed routing that leaves the partitions no later than the top's registers
export POST_DETAIL_ROUTE_TCL = $(OSTIA_FLOW_3_1)/clock_balance.tcl
