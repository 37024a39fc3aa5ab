# ddp_tap, the partition placed four times in ostia_ddp

DDP_TAP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DDP_TAP_ROOT := $(abspath $(DDP_TAP_FLOW)/../..)

export DESIGN_NAME = ddp_tap
export DESIGN_NICKNAME = ddp_tap
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(DDP_TAP_ROOT)/build/ddp_tap/flow
export NUM_CORES ?= 4

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(DDP_TAP_ROOT)/build/ddp_tap/synth/ddp_tap.synth.v
export VERILOG_FILES ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(DDP_TAP_ROOT)/constraints/ddp_tap.sdc
export DDP_TAP_SDC = $(abspath $(SDC_FILE))

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# Floorplan: outline from the netlist's cell area, macros, rows, pins, grid
export DDP_TAP_UTILISATION ?= 0.62
export DDP_TAP_AREA_GROWTH ?= 1.0
export DDP_TAP_CORE_WIDTH ?=
export PRE_FLOORPLAN_TCL = $(DDP_TAP_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(DDP_TAP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(DDP_TAP_FLOW)/fastroute.tcl
export IO_CONSTRAINTS = $(DDP_TAP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DDP_TAP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 4.8 3.78
export TAPCELL_TCL = $(DDP_TAP_FLOW)/rows.tcl
export PDN_TCL = $(DDP_TAP_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan: flip-flops swapped before the grid, chains stitched after global placement
# The pins are placed with the floorplan, so the flow's placement without pins is skipped and the
# first global placement is the one after pin placement.
export POST_FLOORPLAN_TCL = $(DDP_TAP_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DDP_TAP_ROOT)/flow/common/scan_stitch.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.15

# Clock tree: Liberty's fanout limit of 8 holds for the tree's leaves too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export HOLD_SLACK_MARGIN = 0.18
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DDP_TAP_FLOW)/post_cts.tcl

# Fill without decap cells, which break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
