# Release 2.0 top: spare cells on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
log_cmd read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Fillers out, routing session open
remove_fillers
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Spares, denser beside the configuration node (both ring nodes) and the event unit
set ::spare_control {u_cfg.* u_events.*}
source [file dirname [info script]]/../common/spare_cells.tcl

# Tie nets only. Every other net is held as a special net while the router runs, so that its
# wires stay exactly as released. Left free, the router jogged neighbouring Metal2 wires to reach
# the new pins, even with the pins kept clear of wires (2 nets, 30 without that).
proc route_spare_nets { route_args } {
  set tie_nets {}
  foreach net $::spare_nets {
    dict set tie_nets [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && ![dict exists $tie_nets [$net getName]] } {
      $net setSpecial
      lappend held $net
    }
  }
  log_cmd detailed_route {*}$route_args
  foreach net $held {
    $net clearSpecial
  }
}

global_route -end_incremental
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
route_spare_nets $route_args

# Antennas: each repair needs another detailed route
for { set round 1 } { [check_antennas] > 0 } { incr round } {
  if { $round > 3 } {
    utl::error FLW 9211 "Antenna violations remain after three repairs."
  }
  repair_antennas
  route_spare_nets $route_args
}

# Every wire checked again, the held ones included
set check_report $::env(REPORTS_DIR)/6_0_eco_check.rpt
detailed_route -check_only -output_drc $check_report
if { [file size $check_report] > 0 } {
  utl::error FLW 9212 "Routing violations after the ECO, see $check_report."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_final.sdc
