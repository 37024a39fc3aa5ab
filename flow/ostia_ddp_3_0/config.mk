# Release 3.0 top: release 2.0's flow at the 6.667 ns speed grade, in the 2.0 outline
OSTIA_FLOW_3_0 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(OSTIA_FLOW_3_0)/../ostia_ddp_2_0/config.mk

# The constraints take the period from this variable (constraints/ostia_ddp.sdc).
export CLK_PERIOD_NS = 6.667
