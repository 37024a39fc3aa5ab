# ostia_ddp: the top, with four ddp_tap partitions and two score-line macros
OSTIA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OSTIA_FLOW := $(OSTIA_ROOT)/flow/ostia_ddp

export DESIGN_NAME = ostia_ddp
export DESIGN_NICKNAME = ostia_ddp
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(OSTIA_ROOT)/build/ostia_ddp
export NUM_CORES = 4

# The partition is a hard macro here: its RTL stays out and its views stand for it
PARTITION_RTL = ddp_tap.sv tap_%.sv
TOP_RTL = $(foreach file,$(sort $(wildcard $(OSTIA_ROOT)/rtl/*.sv)),$(if $(filter ddp_pkg.sv $(PARTITION_RTL),$(notdir $(file))),,$(file)))
export VERILOG_FILES ?= $(wildcard $(OSTIA_ROOT)/rtl/ddp_pkg.sv) $(TOP_RTL)
export SYNTH_BLACKBOXES = ddp_tap
export SDC_FILE ?= $(OSTIA_ROOT)/constraints/ostia_ddp.sdc

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Partition views, from the partition's own run
export TAP_VIEWS ?= $(OSTIA_ROOT)/build/ddp_tap/views
export TAP_LEF ?= $(TAP_VIEWS)/ddp_tap.lef
export TAP_SLOW_LIB ?= $(TAP_VIEWS)/ddp_tap_slow.lib
export TAP_FAST_LIB ?= $(TAP_VIEWS)/ddp_tap_fast.lib
export TAP_GDS ?= $(TAP_VIEWS)/ddp_tap.gds

# Score-line macros
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ROW_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
export ROW_LEF = $(SRAM_VIEWS)/lef/$(ROW_MACRO).lef

export ADDITIONAL_LEFS = $(ROW_LEF) $(TAP_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(ROW_MACRO)_slow_1p08V_125C.lib $(TAP_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(ROW_MACRO)_fast_1p32V_m55C.lib $(TAP_FAST_LIB)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(ROW_MACRO).gds $(TAP_GDS)

# Floorplan: die, core and macro slots from floorplan.py, pins from pin_order.py
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
ifeq ($(wildcard $(FLOORPLAN_DIR)/floorplan.mk),)
  $(error $(FLOORPLAN_DIR)/floorplan.mk is missing: run flow/ostia_ddp/floorplan.py first)
endif
include $(FLOORPLAN_DIR)/floorplan.mk

export MAKE_TRACKS = $(OSTIA_FLOW)/make_tracks.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(OSTIA_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 6 6
export TAPCELL_TCL = $(OSTIA_FLOW)/tapcell.tcl
export PDN_TCL = $(OSTIA_FLOW)/pdn.tcl

# Scan: flip-flops swapped before the grid, chains stitched after global placement
# The pins are placed with the floorplan, so the flow's placement without pins is skipped and the
# first global placement is the one after pin placement.
export POST_FLOORPLAN_TCL = $(OSTIA_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(OSTIA_ROOT)/flow/common/scan_stitch.tcl

# Placement, with a buffer beside each partition pin once the design is repaired
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(OSTIA_FLOW)/partition_buffers.tcl

# Clock tree and repair after it, against the built tree
export OSTIA_DDP_SDC = $(abspath $(SDC_FILE))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OSTIA_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing: signals on Metal2 to TopMetal1 outside the partitions, supply on TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(OSTIA_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(OSTIA_FLOW)/reset_ndr.tcl

# Clock balance against the partitions' registers, on the routed wires
export POST_DETAIL_ROUTE_TCL = $(OSTIA_FLOW)/clock_balance.tcl
