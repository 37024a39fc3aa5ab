# Slew repair of the routed top against sign-off's extraction: release 3.1's stage (flow/ostia_ddp_3_1/slew_eco.tcl),
# which also takes output ports over the limit. On the first derivative top sign-off's extraction put ev_data[20]
# and its port buffer at 0.519 ns: the event FIFO's output register stands 340 um west of its pin, and the
# buf_1 beside the register drives the whole wire. The 3.1 stage looks up every violator as a cell pin, and stops.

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
set dbu [$block getDbUnitsPerMicron]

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

# A violator is a cell pin or a top port
proc violator_net {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  }
  return [[sta::sta_to_db_pin [get_pins $name]] getNet]
}

# Input ports that drive logic with no buffer between. The tree stage gives every input port a buffer again, but
# on the second derivative top ring_rst_n reached the routed layout without one, and sign-off's electrical check
# wants a buffer or pad at each port that switches.
proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}

set violators [slew_violators]
set unbuffered [unbuffered_ports]
eco_log "before: [llength $violators] pins over the slew limit: [join $violators {, }]; [llength $unbuffered] input\
  ports without a buffer: [join $unbuffered {, }]; [eco_slacks_text]"
if {[llength $violators] == 0 && [llength $unbuffered] == 0} {
  eco_log "nothing to repair"
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  exit
}

# Repair, with every cell held but the drivers and loads of the nets over the limit
set start_places [eco_snapshot]
set free_nets {}
foreach name $violators {
  dict set free_nets [[violator_net $name] getName] 1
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

# Repeaters half-way on two-pin nets that repair left as they were
set repaired [eco_changed_insts $start_places]
set inserted 0
foreach name [dict keys $free_nets] {
  set net [$block findNet $name]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set ports [$net getBTerms]
  if {[llength $drivers] != 1 || [llength $loads] + [llength $ports] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  if {[$driver getInst] in $repaired} {
    continue
  }
  lassign [eco_centre [$driver getInst]] x0 y0
  if {[llength $loads]} {
    set load [lindex $loads 0]
    if {[$load getInst] in $repaired} {
      continue
    }
    lassign [eco_centre [$load getInst]] x1 y1
  } else {
    set box [[lindex $ports 0] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -net [get_nets $name] -location [list $x $y] \
    -buffer_name slew_repeater_$inserted -net_name slew_repeater_net_$inserted
  incr inserted
}
eco_log "repeaters: $inserted put half-way on nets that repair left over the limit"

# Port buffers beside their pins
foreach name $unbuffered {
  set box [[$block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set plain [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_ports $name]] -location [list $x $y] \
    -buffer_name port_buffer_eco_$plain -net_name port_eco_$plain
}
eco_log "port buffers: [llength $unbuffered] put beside their pins"

# Repeaters off the macros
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
  utl::error FLW 4021 "Antenna violations remain after three repairs."
}
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
  utl::error FLW 4022 "Routing violations after the slew repair, see $::env(ECO_DRC_REPORT)."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The flow's own extraction, for the log only: sign-off's extraction judges the result
eco_extract $::env(ECO_RCX_RULES) $::env(ECO_RESULTS)/slew_eco_after.spef
eco_log "after, on the flow's extraction: [llength [slew_violators]] pins over the slew limit; [eco_slacks_text];\
  [llength [lsort -unique $rerouted]] nets routed again"
write_db $::env(ECO_RESULTS)/6_1_fill.odb
