# Timing view of one corner, and optionally the abstract, from a level's final layout and extracted SPEF

# Environment: VIEW_LEFS (technology LEF first), VIEW_DEF, VIEW_LIBS, VIEW_SDC, VIEW_SPEF, VIEW_LIB and
# optionally VIEW_LEF and VIEW_CLOCKS, a table of the clocks that the SDC made and their periods. One corner a
# session, as for the partition's views.
if { ![info exists ::env(TIMING_VIEW)] } {
  utl::error FLW 9102 "TIMING_VIEW must be set while the views are written."
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set design [[ord::get_db_block] getName]

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $design $::env(VIEW_LIB)
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Clock periods
if { [info exists ::env(VIEW_CLOCKS)] && $::env(VIEW_CLOCKS) ne "" } {
  set channel [open $::env(VIEW_CLOCKS) w]
  foreach clock [all_clocks] {
    puts $channel "[get_name $clock]\t[format %.3f [get_property $clock period]]"
  }
  close $channel
}
