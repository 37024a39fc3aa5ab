# Release 3.0 top: release 2.0's flow at the 6.667 ns speed grade, in the 2.0 outline
OSTIA_FLOW_3_0 := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(OSTIA_FLOW_3_0)/../ostia_ddp_2_0/config.mk

# The constraints take the period from this variable (constraints/ostia_ddp.sdc).
export CLK_PERIOD_NS = 6.667

# The event FIFO's clock gates and counters in a region beside the event pins, made with the tap cells
export TAPCELL_TCL = $(OSTIA_FLOW_3_0)/tapcell.tcl
export EVENT_REGION_DENSITY = 0.5
export EVENT_REGION_CELLS = u_events.u_fifo.g_entry*u_entry_gate* u_events.u_fifo.u_output_gate* \
	u_events.u_fifo.write_pointer* u_events.u_fifo.read_pointer* u_events.u_fifo.stored* u_events.u_fifo.ev_valid* \
	u_events.u_fifo.lost_events*

# Timing repair after the tree, with a delay cell in front of each event FIFO entry gate's clock pin and every input
# port's own buffer restored (post_cts.tcl)
export POST_CTS_TCL = $(OSTIA_FLOW_3_0)/post_cts.tcl
export EVENT_GATE_SKEW_CELL = sg13g2_dlygate4sd2_1
