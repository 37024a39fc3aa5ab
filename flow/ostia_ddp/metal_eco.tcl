# Metal-only ECO of the routed top: the spare-cell patch of scripts/metal_eco.py on the 1.1 database
# No cell is added, removed, moved or resized, fill included; only the touched nets are routed, on the layers
# below METAL_ECO_TOP_LAYER, with every other net held as it is.

source $::env(ECO_SCRIPTS)/eco_procs.tcl

# Design and timing
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rules $::env(ECO_RCX_RULES)

eco_extract $rules $::env(ECO_RESULTS)/eco_before.spef
set slack_before [eco_slacks]
eco_log "before: [eco_slack_text $slack_before]"

# Start state, fill included
proc metal_eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}
set start_cells [metal_eco_cells]

# Patch
source $::env(ECO_PATCH)
foreach name $::metal_eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set spares {}
foreach connection $::metal_eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no spare $inst_name"
  }
  if {![dict exists $spares $inst_name]} {
    dict set spares $inst_name [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: no net $net_name"
  }
  $iterm connect $net
}
foreach reconnection $::metal_eco_reconnections {
  lassign $reconnection inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}
dict for {inst_name dont_touch} $spares {
  [$block findInst $inst_name] setDoNotTouch $dont_touch
}
eco_log "patch: [dict size $spares] spares connected, [llength $::metal_eco_new_nets] new nets,\
  [llength $::metal_eco_reconnections] register pins reconnected"

# Routing of the touched nets alone
# Every other signal net is held as a special net, so that the router neither reroutes nor moves it, and the
# touched nets are routed below the held layers.
set touched {}
foreach name $::metal_eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no touched net $name"
  }
  lappend touched $net
}
set_routing_layers -signal $::env(METAL_ECO_BOTTOM_LAYER)-$::env(METAL_ECO_TOP_LAYER)
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

proc metal_eco_route {touched report} {
  set free {}
  foreach net $touched {
    dict set free [$net getName] 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && ![dict exists $free [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -skip_antennas \
    -bottom_routing_layer $::env(METAL_ECO_BOTTOM_LAYER) -top_routing_layer $::env(METAL_ECO_TOP_LAYER)
  foreach net $held {
    $net clearSpecial
  }
}
metal_eco_route $touched $::env(ECO_DRC_REPORT)

# Antennas: bridges on the allowed layers only, since a diode would be a new cell
set antennas 0
foreach net $touched {
  incr antennas [check_antennas -net [$net getName]]
}
if {$antennas > 0} {
  eco_log "antennas: $antennas violations on the touched nets"
  repair_antennas sg13g2_antennanp -jumper_only
  metal_eco_route $touched $::env(ECO_DRC_REPORT)
  set antennas 0
  foreach net $touched {
    incr antennas [check_antennas -net [$net getName]]
  }
}
if {$antennas > 0} {
  utl::error FLW 9231 "Antenna violations remain on the touched nets."
}

# Every wire checked, the held ones included
detailed_route -check_only -output_drc $::env(ECO_DRC_REPORT)
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
  utl::error FLW 9232 "Routing violations after the ECO, see $::env(ECO_DRC_REPORT)."
}
global_connect

# Cells as they were, fill included
set changed {}
set end_cells [metal_eco_cells]
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    lappend changed $name
  }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  utl::error FLW 9233 "The ECO changed cells: [lrange $changed 0 9]"
}

eco_extract $rules $::env(ECO_RESULTS)/eco_after.spef
set slack_after [eco_slacks]
eco_log "after: [eco_slack_text $slack_after]"

# Result for the flow's report and GDS steps
write_db $::env(ECO_RESULTS)/6_1_fill.odb
set channel [open $::env(ECO_FIGURES) w]
foreach {key value} [list cells_added 0 cells_removed 0 cells_moved 0 cells_resized 0 \
    nets_rerouted [llength $touched] spares_used [dict size $spares]] {
  puts $channel "$key $value"
  eco_log "$key $value"
}
dict for {key value} $slack_before {
  puts $channel [format "%s_before %.3f" $key $value]
  puts $channel [format "%s_after %.3f" $key [dict get $slack_after $key]]
}
close $channel
