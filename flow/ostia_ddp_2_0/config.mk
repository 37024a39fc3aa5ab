# Release 2.0 top: the 1.x top's flow on a smaller outline, score-line macros upright in the lower spine
include $(dir $(lastword $(MAKEFILE_LIST)))../ostia_ddp/config.mk

OSTIA_FLOW_2_0 := $(OSTIA_ROOT)/flow/ostia_ddp_2_0
export PDN_TCL = $(OSTIA_FLOW_2_0)/pdn.tcl
export POST_FLOORPLAN_TCL = $(OSTIA_FLOW_2_0)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(OSTIA_FLOW_2_0)/post_global_place.tcl

# Repair to a margin under the limits: sign-off's extraction at the slow corner takes the capacitance 12% up,
# and seven long nets from the strip to the spine crossing came out 2% to 48% over the 0.5 ns slew limit
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export POST_RESIZE_TCL = $(OSTIA_FLOW_2_0)/post_resize.tcl
export LAYER_PARASITICS_FILE = $(OSTIA_FLOW_2_0)/layer_rc.tcl
