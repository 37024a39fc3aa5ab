# Slew repair of the routed 2.0 top against sign-off's extraction
# The flow estimates a few long nets round the upright macros under the limit that sign-off's parasitics put them
# over. This stage reads those parasitics, lets repair_design mend every pin over the limit, moves a repeater that
# lands over a macro into the kernel channel, and routes only the nets that the repair touched.

source $::env(ECO_SCRIPTS)/eco_procs.tcl

# Design and sign-off's parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(ECO_LAYER_RC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
set block [ord::get_db_block]

proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

set violators [slew_violators]
eco_log "before: [llength $violators] pins over the slew limit: [join $violators {, }]; [eco_slacks_text]"
if {[llength $violators] == 0} {
  eco_log "nothing to repair"
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  exit
}

# Repair, with every cell held but the drivers and loads of the nets over the limit
set start_places [eco_snapshot]
set free_nets {}
foreach pin $violators {
  dict set free_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
foreach net $held {
  $net setDoNotTouch 0
}

# Repeaters off the macros
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(6.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ddp_tap"} {
    lappend macros [$inst getBBox]
  }
}
set macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macros]
set channel_x0 [expr {[[lindex $macros 0] xMax] + $halo}]
set channel_x1 [expr {[[lindex $macros 1] xMin] - $halo}]
set moved 0
foreach inst [eco_changed_insts $start_places] {
  set box [$inst getBBox]
  lassign [eco_centre $inst] x y
  foreach macro $macros {
    if {$x >= [$macro xMin] - $halo && $x <= [$macro xMax] + $halo
        && $y >= [$macro yMin] - $halo && $y <= [$macro yMax] + $halo} {
      set target [expr {abs($x - $channel_x0) < abs($x - $channel_x1) ? $channel_x0 : $channel_x1 - [$box dx]}]
      $inst setLocation $target [$box yMin]
      incr moved
      break
    }
  }
}
set changed [eco_changed_insts $start_places]
eco_log "repair: [llength $changed] cells new or resized, $moved moved off the macros"

# Routing of the touched nets, antennas, fill
set rerouted [eco_route_touched $start_places {}]
eco_detailed_route $::env(ECO_DRC_REPORT)
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  set before_antennas [eco_snapshot]
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 10
  lappend rerouted {*}[eco_route_touched $before_antennas {}]
  eco_detailed_route $::env(ECO_DRC_REPORT)
}
if {[check_antennas] != 0} {
  utl::error FLW 9241 "Antenna violations remain after three repairs."
}
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
  utl::error FLW 9242 "Routing violations after the slew repair, see $::env(ECO_DRC_REPORT)."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's own extraction, for the log only: sign-off's extraction judges the result
eco_extract $::env(ECO_RCX_RULES) $::env(ECO_RESULTS)/slew_eco_after.spef
eco_log "after, on the flow's extraction: [llength [slew_violators]] pins over the slew limit; [eco_slacks_text];\
  [llength [lsort -unique $rerouted]] nets routed again"
write_db $::env(ECO_RESULTS)/6_1_fill.odb
