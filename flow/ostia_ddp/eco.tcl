# Functional ECO of the routed top: the patch of scripts/eco_patch.py taken into the 1.0 database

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

# Start state, for the figures
set start_places [eco_snapshot]

remove_fillers
global_route -start_incremental

# Patch
source $::env(ECO_PATCH)
set added {}
foreach name $::eco_new_nets {
  odb::dbNet_create $block $name
}
foreach cell $::eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend added $name
  foreach {pin target} $connections {
    eco_connect [$inst findITerm $pin] $target
  }
}

# Scan flops of the new registers; clock, scan enable and chain follow their placement
set new_flops {}
foreach flop $::eco_flops {
  lassign $flop name master source connections
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  lappend added $name
  lappend new_flops [list $name $source]
  foreach {pin target} $connections {
    eco_connect [$inst findITerm $pin] $target
  }
}

# Changed cones: each end takes its new net, and the old cone is swept where it drives nothing
set released {}
foreach reconnection $::eco_reconnections {
  lassign $reconnection inst_name pin target
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  eco_connect $iterm $target
  if {$old ne "NULL"} {
    lappend released $old
  }
}
set removed [eco_sweep $released]
lappend added {*}$::eco_ties
eco_log "patch: [llength $::eco_cells] cells, [llength $new_flops] flops, [llength $::eco_ties] ties,\
  [llength $::eco_reconnections] cone ends reconnected, [llength $removed] cells swept"

# Placement
# New cells start at the centre of the placed cells that they connect to, and the placer moves only them.
eco_initial_places $added
foreach flop $new_flops {
  lassign $flop name source
  eco_connect_clock [$block findInst $name] $source
  eco_connect_scan_enable [$block findInst $name]
}
eco_place_new $added

# Scan chains
set chains [eco_read_chains $::env(ECO_CHAINS_IN)]
foreach flop $new_flops {
  set inst [$block findInst [lindex $flop 0]]
  set chains [eco_stitch $chains $inst [eco_clock_port $inst]]
}
eco_write_chains $chains $::env(ECO_CHAINS_OUT)

# Spare cells
# They go in after the patch is placed, so that they take free sites around it, and inside the routing
# session, so that their tie nets are routed with the touched nets. At the top they gather beside the
# configuration node (with both ring nodes) and the event unit.
if {![info exists ::env(SPARE_CONTROL)]} {
  set ::spare_control {u_cfg.* u_events.*}
}
set spares_before [llength [$block getInsts]]
source $::env(ECO_SPARE_SCRIPT)
eco_log "spare cells: [expr {[llength [$block getInsts]] - $spares_before}] placed"

# Routing of the touched nets
set rerouted [eco_route_touched $start_places {}]
eco_detailed_route $::env(ECO_DRC_REPORT)

# Limits and timing on the touched paths, both corners
eco_extract $rules $::env(ECO_RESULTS)/eco_routed.spef
eco_log "routed: [eco_slacks_text]"
set before_repair [eco_snapshot]
if {[eco_repair_touched $start_places $::env(HOLD_SLACK_MARGIN)]} {
  lappend rerouted {*}[eco_route_touched $before_repair {}]
  eco_detailed_route $::env(ECO_DRC_REPORT)
  eco_extract $rules $::env(ECO_RESULTS)/eco_repaired.spef
  eco_log "repaired: [eco_slacks_text]"
}

# Antennas on the rerouted nets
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

# Routing and antennas clean, or no result
if {[check_antennas] != 0} {
  utl::error FLW 9221 "Antenna violations remain after three repairs."
}
if {[file size $::env(ECO_DRC_REPORT)] > 0} {
  utl::error FLW 9222 "Routing violations after the ECO, see $::env(ECO_DRC_REPORT)."
}

# Fill and supply
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract $rules $::env(ECO_RESULTS)/eco_after.spef
set slack_after [eco_slacks]
eco_log "after: [eco_slack_text $slack_after]"

# Result for the flow's report and GDS steps
write_db $::env(ECO_RESULTS)/6_1_fill.odb
eco_figures $start_places [lsort -unique $rerouted] $slack_before $slack_after $::env(ECO_FIGURES)
