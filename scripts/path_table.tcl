# Worst setup paths of a placed or routed database, for scripts/path_table.py
# Environment: PATHS_ODB, PATHS_LIBS (slow corner Liberty, cells first), PATHS_SDC, PATHS_COUNT, PATHS_OUT,
# optionally PATHS_PROPAGATED=1 once the clock tree is built, and CLK_PERIOD_NS for the constraints.
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
if { [info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED) eq "1" } {
  set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -fields {input_pins fanout cap slew} -digits 3 > $::env(PATHS_OUT)
