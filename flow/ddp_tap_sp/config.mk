# ddp_tap_sp, the partition of the half-rate derivative on single-port memories, placed four times in ostia_ddp_sp
DDP_TAP_SP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DDP_TAP_SP_FLOW)/../ddp_tap/config.mk

export WORK_HOME = $(DDP_TAP_ROOT)/build/ddp_tap_sp/flow
export NUM_CORES = 8
export SYNTH_NETLIST_FILES = $(DDP_TAP_ROOT)/build/ddp_tap_sp/synth/ddp_tap.synth.v

# The constraints take the period from this variable (constraints/ddp_tap.sdc).
export CLK_PERIOD_NS = 8.0

# Single-port SRAM views
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Floorplan: count rows and history row from the macros, pins as in the main part, grid over the single-port macros
export PRE_FLOORPLAN_TCL = $(DDP_TAP_SP_FLOW)/floorplan.tcl
export PDN_TCL = $(DDP_TAP_SP_FLOW)/pdn.tcl

# Repair to a margin under the capacitance limit, as in release 3.0
export CAP_MARGIN = 15
