# Outline of the half-rate partition from the synthesized netlist's cell area and its macros

set outline_tcl $::env(OBJECTS_DIR)/outline.tcl
exec python3 -B [file dirname [info script]]/outline.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --utilisation $::env(DDP_TAP_UTILISATION) \
  --growth $::env(DDP_TAP_AREA_GROWTH) \
  --tcl $outline_tcl \
  --json $::env(OBJECTS_DIR)/outline.json >@ stdout 2>@ stderr
source $outline_tcl
