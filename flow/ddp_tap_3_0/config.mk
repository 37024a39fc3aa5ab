# ddp_tap, release 3.0: the partition's flow at the 6.667 ns speed grade, in the outline of releases 1.0 to 2.0
DDP_TAP_FLOW_3_0 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DDP_TAP_FLOW_3_0)/../ddp_tap/config.mk

# The constraints take the period from this variable (constraints/ddp_tap.sdc).
export CLK_PERIOD_NS = 6.667

# Outline: the core width of releases 1.0 to 2.0, 1,469.76 x 725.76 um with the margins, whatever the cell area
export DDP_TAP_CORE_WIDTH = 1462.08

# Useful skew on the history memory's read registers after the tree (post_cts.tcl)
export POST_CTS_TCL = $(DDP_TAP_FLOW_3_0)/post_cts.tcl
export DDP_TAP_READ_SKEW_CELL = sg13g2_dlygate4sd2_1

# Repair to a margin under the capacitance limit: sign-off's extraction put one macro output of the first 3.0
# layout 1% over its 64 fF (run q30 tap_a)
export CAP_MARGIN = 15
