# Outline from the synthesized netlist's cell area

# DDP_TAP_CORE_WIDTH, once set, freezes the core width in place of the computed one.
set width_option {}
if { [info exists ::env(DDP_TAP_CORE_WIDTH)] && $::env(DDP_TAP_CORE_WIDTH) ne "" } {
  set width_option [list --core-width $::env(DDP_TAP_CORE_WIDTH)]
}

set outline_tcl $::env(OBJECTS_DIR)/outline.tcl
exec python3 [file dirname [info script]]/outline.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --utilisation $::env(DDP_TAP_UTILISATION) \
  --growth $::env(DDP_TAP_AREA_GROWTH) \
  {*}$width_option \
  --tcl $outline_tcl \
  --json $::env(OBJECTS_DIR)/outline.json >@ stdout 2>@ stderr
source $outline_tcl
