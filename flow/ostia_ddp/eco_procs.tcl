# Procedures of the top's functional ECO (flow/ostia_ddp/eco.tcl)

set ::eco_ties {}
set ::eco_touched_nets {}
set ::eco_tie_count 0
set ::eco_log_channel [open $::env(ECO_LOG) w]
set ::eco_corners {slow fast}
set ::eco_fanout_limit 8

proc eco_log {text} {
  puts $::eco_log_channel $text
  flush $::eco_log_channel
  puts "ECO: $text"
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "ECO: no cell $name in the libraries"
  }
  return $master
}

proc eco_filler {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]}
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Timing on extracted wires
proc eco_extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

proc eco_slacks {} {
  set slacks {}
  foreach corner $::eco_corners {
    dict set slacks setup_$corner [sta::worst_slack -max -scene $corner]
    dict set slacks hold_$corner [sta::worst_slack -min -scene $corner]
  }
  return $slacks
}

proc eco_slack_text {slacks} {
  join [lmap {key value} $slacks { format "%s %.3f ns" $key $value }] ", "
}

proc eco_slacks_text {} {
  eco_slack_text [eco_slacks]
}

# Connection of a pin to a net of the patch, or to a tie cell of its own beside it
proc eco_connect {iterm target} {
  set block [ord::get_db_block]
  lassign $target kind value
  if {$kind eq "net"} {
    set net [$block findNet $value]
    if {$net eq "NULL"} {
      error "ECO: no net $value"
    }
    $iterm connect $net
    lappend ::eco_touched_nets $value
    return
  }
  incr ::eco_tie_count
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set output [expr {$value ? "L_HI" : "L_LO"}]
  set name eco_tie_$::eco_tie_count
  set tie [odb::dbInst_create $block [eco_master $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $output] connect $net
  $iterm connect $net
  lappend ::eco_ties $name
  lappend ::eco_touched_nets ${name}_net
}

# Sweep of the cells that drive nothing any more, and of their nets
proc eco_sweepable {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  return 1
}

proc eco_loaded {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_sweep {nets} {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap net $nets { $net getName }]]
  set removed {}
  while {[llength $names]} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_loaded $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [eco_sweepable [$driver getInst]]} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[$net getFirstOutput] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[string match sg13g2_antenna* [[$load getMaster] getName]]} {
        lappend removed [$load getName]
        odb::dbInst_destroy $load
      }
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Initial places: each new cell at the mean of the cells and pins that it connects to
# Nets of more than a few tens of pins (clock, reset, scan enable) say little about where a cell belongs.
proc eco_initial_places {names} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set new {}
  foreach name $names {
    dict set new $name 1
  }
  set neighbours {}
  foreach name $names {
    set inst [$block findInst $name]
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lappend list [$other_inst getName]
        }
      }
      foreach port [$net getBTerms] {
        lappend list "port [$port getName]"
      }
    }
    dict set neighbours $name $list
  }

  set places {}
  for {set round 0} {$round < 12} {incr round} {
    set next {}
    foreach name $names {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $neighbours $name] {
        if {[string match "port *" $other]} {
          set port [$block findBTerm [lindex $other 1]]
          set box [$port getBBox]
          set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {[dict exists $new $other]} {
          if {![dict exists $places $other]} {
            continue
          }
          set place [dict get $places $other]
        } else {
          set place [eco_centre [$block findInst $other]]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
      if {$count} {
        dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    set places $next
  }

  # Cells with no placed neighbour at all go to the middle of the patch
  set xs [lmap {name place} $places { lindex $place 0 }]
  set ys [lmap {name place} $places { lindex $place 1 }]
  set middle [list [expr {[tcl::mathop::+ 0 {*}$xs] / max(1, [llength $xs])}] \
    [expr {[tcl::mathop::+ 0 {*}$ys] / max(1, [llength $ys])}]]
  foreach name $names {
    set inst [$block findInst $name]
    set place [expr {[dict exists $places $name] ? [dict get $places $name] : $middle}]
    set master [$inst getMaster]
    set x [expr {round([lindex $place 0] - [$master getWidth] / 2.0)}]
    set y [expr {round([lindex $place 1] - [$master getHeight] / 2.0)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Clock source of a clock pin: the port or clock gate behind its tree of buffers and inverters
proc eco_clock_source {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      return [list gate [$inst getName]]
    }
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]
        && ![string match sg13g2_dlygate* $cell]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

# Clock port of a flop, also behind a clock gate, for the choice of its chain
proc eco_clock_port {inst} {
  set source [eco_clock_source [[$inst findITerm CLK] getNet]]
  while {[lindex $source 0] eq "gate"} {
    set gate [[ord::get_db_block] findInst [lindex $source 1]]
    set source [eco_clock_source [[$gate findITerm CLK] getNet]]
  }
  return [lindex $source 1]
}

proc eco_flop_sources {} {
  if {[info exists ::eco_flop_source]} {
    return $::eco_flop_source
  }
  set ::eco_flop_source {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isCore] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    dict set ::eco_flop_source [$inst getName] [eco_clock_source [[$inst findITerm CLK] getNet]]
  }
  return $::eco_flop_source
}

proc eco_input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nearest leaf of the existing tree of the flop's clock, with room under the fanout limit where there is one
proc eco_connect_clock {inst source} {
  set source [list {*}$source]
  set block [ord::get_db_block]
  set place [eco_centre $inst]
  set best ""
  set best_distance 0
  set best_full ""
  set best_full_distance 0
  dict for {name flop_source} [eco_flop_sources] {
    if {$flop_source ne $source} {
      continue
    }
    set flop [$block findInst $name]
    set net [[$flop findITerm CLK] getNet]
    set distance [eco_distance $place [eco_centre $flop]]
    if {[eco_input_loads $net] < $::eco_fanout_limit} {
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    } elseif {$best_full eq "" || $distance < $best_full_distance} {
      set best_full $net
      set best_full_distance $distance
    }
  }
  if {$best eq ""} {
    set best $best_full
  }
  if {$best eq ""} {
    error "ECO: no flop of the database is clocked from $source, for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  lappend ::eco_touched_nets [$best getName]
}

# Scan enable and reset from the nearest branch of their existing buffer trees
proc eco_connect_scan_enable {inst} {
  set block [ord::get_db_block]
  set place [eco_centre $inst]
  set best ""
  set best_distance 0
  dict for {name source} [eco_flop_sources] {
    set flop [$block findInst $name]
    set distance [eco_distance $place [eco_centre $flop]]
    if {[[$flop findITerm SCE] getNet] eq "NULL"} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best [[$flop findITerm SCE] getNet]
      set best_distance $distance
    }
  }
  [$inst findITerm SCE] connect $best
  lappend ::eco_touched_nets [$best getName]
  eco_nearest_branch [$inst findITerm RESET_B]
}

proc eco_nearest_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [eco_input_loads $net] <= 1} {
    return
  }
  set place [eco_centre [$iterm getInst]]
  set candidates {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[lsearch -exact $candidates $current] >= 0} {
      continue
    }
    lappend candidates $current
    foreach load [$current getITerms] {
      set cell [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && [string match sg13g2_buf_* $cell]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set best $net
  set best_distance -1
  foreach candidate $candidates {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [eco_input_loads $candidate] >= $::eco_fanout_limit} {
      continue
    }
    set distance [eco_distance $place [eco_centre [$driver getInst]]]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
  }
  lappend ::eco_touched_nets [$best getName]
}

# Legal places for the cells that the snapshot does not hold; every other cell is locked meanwhile
proc eco_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_filler $inst]} {
      dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return $places
}

proc eco_legalise {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $snapshot [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_place_new {names} {
  set snapshot {}
  set new {}
  foreach name $names {
    dict set new $name 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]]} {
      dict set snapshot [$inst getName] 1
    }
  }
  eco_legalise $snapshot
}

# Cells that differ from the snapshot: new, moved or resized
proc eco_changed_insts {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[eco_filler $inst]} {
      continue
    }
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne
        [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Wires of every net whose pins changed or moved are destroyed, and the global route of the session
# routes them again
proc eco_route_touched {snapshot extra} {
  set block [ord::get_db_block]
  eco_legalise $snapshot
  set nets {}
  foreach inst [eco_changed_insts $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [concat $extra $::eco_touched_nets] {
    if {[$block findNet $name] ne "NULL"} {
      dict set nets $name 1
    }
  }
  set ::eco_touched_nets {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  eco_log "routing: [dict size $nets] nets routed again"
  return [dict keys $nets]
}

# Detailed route; on a pin without access (DRT-1231) the wires of the nets around it are destroyed
# and the route runs once more
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  eco_log "detailed route: $message"
  global_route -start_incremental
  foreach word [regexp -all -inline {[^ \t\n/]+} $message] {
    set inst [$block findInst $word]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

# Limits and timing repaired on the touched paths
# Only the ECO's own cells may be resized or moved, and only the nets that they touch buffered; every other
# cell and net is dont_touch meanwhile, so that no start cell changes or moves. The patch is small, so area
# is given for speed more freely than the flow does. Setup is repaired ahead of the limits as well: the
# copied incrementers then get the buffering that they need, where after repair_design alone only sizing
# was left and setup missed by 0.15 ns.
proc eco_repair_touched {start_places hold_margin} {
  set block [ord::get_db_block]
  set snapshot [eco_snapshot]
  set free_insts {}
  set free_nets {}
  foreach inst [eco_changed_insts $start_places] {
    dict set free_insts [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  global_route -start_incremental
  set_opt_config -area_per_period 20
  repair_timing -setup -setup_margin 0.05
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin $hold_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
  set changes [llength [eco_changed_insts $snapshot]]
  eco_log "repair: [dict size $free_insts] cells and [dict size $free_nets] nets free, $changes cells new or resized"
  if {$changes == 0} {
    global_route -end_incremental
  }
  return $changes
}

# Scan chains as the stitch reports them
proc eco_read_chains {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set chains {}
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^chain (\d+) clock (\S+) } $line -> number clock]} {
      dict set chains $number clock $clock
      dict set chains $number header $line
    } elseif {[regexp {^chain (\d+)$} $line -> number]} {
      set current $number
      dict set chains $number order {}
    } elseif {$current ne "" && [string trim $line] ne ""} {
      dict with chains $current {
        lappend order [string trim $line]
      }
    }
  }
  return $chains
}

# A new flop goes into a chain of its clock right after a nearby flop of that chain; never after a
# synchroniser's first stage, whose output must feed its second stage alone, nor after a chain's last flop.
# Of the two clk chains the shorter takes it where its nearest flop is at most eco_chain_reach farther.
set ::eco_chain_reach 100.0

proc eco_stitch {chains inst clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set place [eco_centre $inst]
  set nearest {}
  dict for {number chain} $chains {
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    set order [dict get $chain order]
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set name [lindex $order $index]
      if {[regexp {_sync\.(first_stage|stages\[0\])(\[|\$|$)} [string map {\\ {}} $name]]} {
        continue
      }
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        continue
      }
      set distance [eco_distance $place [eco_centre $flop]]
      if {![dict exists $nearest $number] || $distance < [lindex [dict get $nearest $number] 1]} {
        dict set nearest $number [list $index $distance [llength $order]]
      }
    }
  }
  if {[dict size $nearest] == 0} {
    error "ECO: no chain on $clock for [$inst getName]"
  }
  set closest [tcl::mathfunc::min {*}[lmap {number entry} $nearest { lindex $entry 1 }]]
  set best ""
  dict for {number entry} $nearest {
    lassign $entry index distance length
    if {$distance > $closest + $::eco_chain_reach * $dbu} {
      continue
    }
    if {$best eq "" || $length < [lindex $best 2]} {
      set best [list $number $index $length]
    }
  }
  lassign $best number index
  set order [dict get $chains $number order]
  set next [$block findInst [lindex $order [expr {$index + 1}]]]
  set link [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $link
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend ::eco_touched_nets [$link getName] [[[$inst findITerm Q] getNet] getName]
  dict set chains $number order [linsert $order [expr {$index + 1}] [$inst getName]]
  return $chains
}

proc eco_write_chains {chains path} {
  set channel [open $path w]
  dict for {number chain} $chains {
    set order [dict get $chain order]
    set header [dict get $chain header]
    regsub {\mlength \d+} $header "length [llength $order]" header
    regsub {\mfirst \S+} $header "first [lindex $order 0]" header
    regsub {\mlast \S+} $header "last [lindex $order end]" header
    puts $channel $header
  }
  dict for {number chain} $chains {
    puts $channel "\nchain $number"
    foreach name [dict get $chain order] {
      puts $channel "  $name"
    }
  }
  close $channel
}

# Figures of the ECO
proc eco_figures {start_places rerouted slack_before slack_after path} {
  set block [ord::get_db_block]
  set added 0
  set moved 0
  set resized 0
  set present {}
  set added_names {}
  set removed_names {}
  foreach inst [$block getInsts] {
    if {[eco_filler $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_places $name]} {
      incr added
      lappend added_names $name
      continue
    }
    lassign [dict get $start_places $name] location master
    if {$location ne [$inst getLocation]} {
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set removed 0
  dict for {name place} $start_places {
    if {![dict exists $present $name]} {
      incr removed
      lappend removed_names $name
    }
  }
  foreach {file names} [list cells_added.txt $added_names cells_removed.txt $removed_names] {
    set channel [open [file join [file dirname $path] $file] w]
    puts $channel [join [lsort $names] \n]
    close $channel
  }
  set figures [dict create cells_added $added cells_removed $removed cells_moved $moved cells_resized $resized \
    nets_rerouted [llength $rerouted]]
  set channel [open $path w]
  dict for {key value} $figures {
    puts $channel "$key $value"
    eco_log "$key $value"
  }
  dict for {key value} $slack_before {
    puts $channel [format "%s_before %.3f" $key $value]
    puts $channel [format "%s_after %.3f" $key [dict get $slack_after $key]]
  }
  close $channel
  eco_log "slack before: [eco_slack_text $slack_before]"
  eco_log "slack after: [eco_slack_text $slack_after]"
}
