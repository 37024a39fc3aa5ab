# Power of a partition database on one bench case, with the simulator's activity of its instance
# Environment: CASE_POWER_LIBS (typical corner Liberty, cells first), CASE_POWER_ODB, CASE_POWER_SPEF,
# CASE_POWER_SDC, CASE_POWER_VCD, CASE_POWER_SCOPE (the instance in the value dump, with / between levels),
# and CLK_PERIOD_NS for the constraints.
foreach lib $::env(CASE_POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(CASE_POWER_ODB)
read_spef $::env(CASE_POWER_SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CASE_POWER_SDC)

read_vcd -scope $::env(CASE_POWER_SCOPE) $::env(CASE_POWER_VCD)
report_activity_annotation
report_power -digits 6

# Macros one by one
set macros [get_cells -filter "ref_name =~ RM_*"]
if {[llength $macros] == 0} {
  error "case_power: no macro in the database"
}
report_power -instances $macros -digits 6
