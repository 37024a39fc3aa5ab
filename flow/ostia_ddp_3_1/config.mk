# Release 3.1 top: release 3.0's flow and floorplan on the 3.1 partition
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../ostia_ddp_3_0/config.mk
