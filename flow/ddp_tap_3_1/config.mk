# ddp_tap, release 3.1: release 3.0's flow and outline, on the RTL with count-write suppression
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../ddp_tap_3_0/config.mk
