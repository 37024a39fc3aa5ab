# Timing view of one corner, and the abstract, from the partition's layout

# Environment: VIEW_ODB, VIEW_LIBS (the corner's cell and SRAM Liberty), VIEW_CORNER, VIEW_SDC,
# VIEW_PARASITICS (the corner's SPEF), VIEW_DIR and optionally VIEW_LEF.
# One corner a session: with several loaded, every view takes the slow corner's clock to
# output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Constraints without port drivers
# TIMING_VIEW drops the SDC's driving cell, which would be counted into every arc and then
# again by the top's own wiring.
if { ![info exists ::env(TIMING_VIEW)] } {
  utl::error FLW 9101 "TIMING_VIEW must be set while the views are written."
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Parasitics
file mkdir $::env(VIEW_DIR)
set design [[ord::get_db_block] getName]
if { ![file isfile $::env(VIEW_PARASITICS)] } {
  utl::error FLW 9102 "No parasitics in $::env(VIEW_PARASITICS)."
}
read_spef $::env(VIEW_PARASITICS)

# Views
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design \
  $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Mean clock insertion of the registers, which the top's tree is balanced against
set channel [open $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).insertion w]
foreach clock {clk ring_clk} {
  puts $channel "$clock [format %.4f [mean_clock_arrival $clock]]"
}
close $channel
