# Spare cells for later metal-only changes
#
# Sourced into a session that holds a routed block with its fillers removed and every placed
# cell legal, inside an open global_route -start_incremental. Settings come from the Tcl variable
# ::spare_NAME, else the environment variable SPARE_NAME, else the default in the spare::setting
# calls below: fraction (spare cells over the block's logic cells), control (instance name
# patterns of the control logic), control_share (share of the groups placed beside it), prefix,
# tie_fanout, tie_reach (um), clear_layers (layers whose wires no spare pin may lie under) and
# flop_dont_touch (0 leaves the spare flops free for a later tree build). It sets ::spare_insts
# and ::spare_nets (the tie nets), and leaves the routing of those nets, the fill and
# global_connect to the caller.

namespace eval spare {}

proc spare::setting { name default } {
  if { [info exists ::spare_$name] } {
    return [set ::spare_$name]
  }
  set variable SPARE_[string toupper $name]
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    return $::env($variable)
  }
  return $default
}

proc spare::band_of { y } {
  variable band_origin
  variable row_height
  return [expr { int(floor(double($y - $band_origin) / $row_height)) }]
}

# Marks an area as taken in every band that it touches; kind is taken or wires
proc spare::take { x_min y_min x_max y_max { kind taken } } {
  variable band_$kind
  for { set band [band_of $y_min] } { $band <= [band_of [expr { $y_max - 1 }]] } { incr band } {
    if { [info exists band_${kind}($band)] } {
      lappend band_${kind}($band) [list $x_min $x_max]
    }
  }
}

# A point of the standard-cell area: on a row, outside hard blockages
proc spare::on_rows { x y } {
  variable band_rows
  variable hard_blockages
  set band [band_of $y]
  if { ![info exists band_rows($band)] } {
    return 0
  }
  foreach box $hard_blockages {
    lassign $box x_min y_min x_max y_max
    if { $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max } {
      return 0
    }
  }
  foreach segment $band_rows($band) {
    if { $x >= [lindex $segment 0] && $x < [lindex $segment 1] } {
      return 1
    }
  }
  return 0
}

# Every pin of the master has a stretch of one access width free of the clear layers' wires
proc spare::pins_clear { master_name orient x band } {
  variable band_wires
  variable pin_ranges
  variable access_width
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set wires $band_wires($band)
  foreach boxes $pin_ranges($master_name) {
    set clear 0
    foreach box $boxes {
      lassign $box low high
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $high }] [expr { $width - $low }]] low high
      }
      set low [expr { $x + $low }]
      set high [expr { $x + $high }]
      set free_from $low
      set index [expr { max(0, [lsearch -sorted -integer -index 0 -bisect $wires $low] - 1) }]
      foreach interval [lrange $wires $index end] {
        lassign $interval wire_min wire_max
        if { $wire_min >= $high || $wire_min - $free_from >= $access_width } {
          break
        }
        set free_from [expr { max($free_from, $wire_max) }]
      }
      if { $free_from + $access_width <= $high } {
        set clear 1
        break
      }
    }
    if { !$clear } {
      return 0
    }
  }
  return 1
}

# Free x-ranges of a band, at least width wide: {x_min x_max row_x_min row_orient}
proc spare::gaps { band width } {
  variable band_rows
  variable band_taken
  set gaps {}
  set taken [lsort -integer -index 0 $band_taken($band)]
  foreach segment $band_rows($band) {
    lassign $segment row_min row_max orient
    set x $row_min
    foreach interval $taken {
      lassign $interval taken_min taken_max
      if { $taken_max <= $x || $taken_min >= $row_max } {
        continue
      }
      if { $taken_min - $x >= $width } {
        lappend gaps [list $x $taken_min $row_min $orient]
      }
      set x [expr { max($x, $taken_max) }]
    }
    if { $row_max - $x >= $width } {
      lappend gaps [list $x $row_max $row_min $orient]
    }
  }
  return $gaps
}

# Nearest free sites to a point with every pin clear: {x y orient cost}, or {} within max_bands rows
proc spare::find_place { master_name x y { max_bands 80 } } {
  variable band_rows
  variable band_origin
  variable row_height
  variable site_width
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set target_band [band_of $y]
  set best {}
  for { set step 0 } { $step <= $max_bands } { incr step } {
    if { $best ne {} && ($step - 1) * $row_height > [lindex $best 3] } {
      break
    }
    foreach band [lsort -unique [list [expr { $target_band - $step }] [expr { $target_band + $step }]]] {
      if { ![info exists band_rows($band)] } {
        continue
      }
      set band_y [expr { $band_origin + $band * $row_height }]
      set band_cost [expr { abs($band_y + $row_height / 2 - $y) }]
      foreach gap [gaps $band $width] {
        lassign $gap gap_min gap_max row_min orient
        set first [expr { $row_min + int(ceil(double($gap_min - $row_min) / $site_width)) * $site_width }]
        set last [expr { $row_min + int(floor(double($gap_max - $width - $row_min) / $site_width)) * $site_width }]
        if { $last < $first } {
          continue
        }
        set wanted [expr { $row_min + round(double($x - $width / 2 - $row_min) / $site_width) * $site_width }]
        set start [expr { min(max($wanted, $first), $last) }]

        # Outward from the nearest site of the gap
        for { set offset 0 } { $start - $offset >= $first || $start + $offset <= $last } { incr offset $site_width } {
          set found {}
          foreach place_x [list [expr { $start - $offset }] [expr { $start + $offset }]] {
            if { $place_x >= $first && $place_x <= $last && [pins_clear $master_name $orient $place_x $band] } {
              set found $place_x
              break
            }
          }
          if { $best ne {} && abs($start - $offset + $width / 2 - $x) + $band_cost > [lindex $best 3] } {
            break
          }
          if { $found ne {} } {
            set cost [expr { abs($found + $width / 2 - $x) + $band_cost }]
            if { $best eq {} || $cost < [lindex $best 3] } {
              set best [list $found $band_y $orient $cost]
            }
            break
          }
        }
      }
    }
  }
  return $best
}

proc spare::place { inst x y } {
  variable row_height
  set master [$inst getMaster]
  set place [find_place [$master getName] $x $y]
  if { $place eq {} } {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::error FLW 9202 "No free sites for [$inst getName] near ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }])."
  }
  lassign $place place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  take $place_x $place_y [expr { $place_x + [$master getWidth] }] [expr { $place_y + $row_height }]
}

proc spare::quantile { values share } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { int($share * ([llength $sorted] - 1)) }]]
}

proc spare::run {} {
  variable band_rows
  variable band_taken
  variable band_wires
  variable pin_ranges
  variable band_origin
  variable row_height
  variable site_width
  variable access_width
  variable hard_blockages

  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set fraction [setting fraction 0.012]
  set control [setting control {u_cfg.*}]
  set control_share [setting control_share 0.4]
  set prefix [setting prefix spare_]
  set tie_fanout [setting tie_fanout 8]
  set tie_reach [expr { round([setting tie_reach 40] * $dbu) }]
  set clear_layers [setting clear_layers {Metal2}]
  set flop_dont_touch [setting flop_dont_touch 1]

  # One group of spares, largest first, and the inputs that go to the high tie (the rest go low)
  set mix {
    sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
    sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_2 sg13g2_inv_2
  }
  set high_inputs {sg13g2_nand2_1/* sg13g2_o21ai_1/* sg13g2_sdfrbpq_1/RESET_B}
  set tie_masters {0 sg13g2_tielo 1 sg13g2_tiehi}
  set tie_pins {0 L_LO 1 L_HI}
  foreach master_name [concat $mix [dict values $tie_masters]] {
    if { [$db findMaster $master_name] eq "NULL" } {
      utl::error FLW 9201 "Spare cell master $master_name is not in the library."
    }
  }

  # Rows by band of one row height
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set access_width [expr { $site_width / 2 }]
  set band_origin [[$first_row getBBox] yMin]
  foreach row [$block getRows] {
    set band_origin [expr { min($band_origin, [[$row getBBox] yMin]) }]
  }
  array unset band_rows
  array unset band_taken
  array unset band_wires
  foreach row [$block getRows] {
    set box [$row getBBox]
    set band [band_of [$box yMin]]
    lappend band_rows($band) [list [$box xMin] [$box xMax] [$row getOrient]]
    set band_taken($band) {}
    set band_wires($band) {}
  }

  # Taken: placed cells and hard blockages
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      set box [$inst getBBox]
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set hard_blockages {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Wires on the clear layers, which no spare pin may lie under, so that every pin can be reached
  # without moving a wire that is there
  set clearance [expr { round(0.3 * $dbu) }]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if { $layer in $clear_layers } {
          take [expr { [$shape xMin] - $clearance }] [expr { [$shape yMin] - $clearance }] \
            [expr { [$shape xMax] + $clearance }] [expr { [$shape yMax] + $clearance }] wires
          break
        }
      }
    }
  }
  foreach band [array names band_wires] {
    set merged {}
    foreach interval [lsort -integer -index 0 $band_wires($band)] {
      if { [llength $merged] > 0 && [lindex $interval 0] <= [lindex $merged end 1] } {
        lset merged end 1 [expr { max([lindex $merged end 1], [lindex $interval 1]) }]
      } else {
        lappend merged $interval
      }
    }
    set band_wires($band) $merged
  }

  # Pins' x-ranges from the cell's left edge
  foreach master_name [concat $mix [dict values $tie_masters]] {
    set ranges {}
    foreach mterm [[$db findMaster $master_name] getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [$box xMin] [$box xMax]]
        }
      }
      lappend ranges $boxes
    }
    set pin_ranges($master_name) $ranges
  }

  # Logic cells: core cells, ties, fill, antenna cells and earlier spares aside
  set logic_cells 0
  set control_points {}
  foreach pattern $control {
    dict set control_points $pattern {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if { [$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]]
         || [string match ${prefix}* $name] } {
      continue
    }
    incr logic_cells
    foreach pattern $control {
      if { [string match $pattern $name] } {
        set box [$inst getBBox]
        dict lappend control_points $pattern [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        break
      }
    }
  }
  set group_count [expr { max(1, round($fraction * $logic_cells / [llength $mix])) }]
  set control_count [expr { round($group_count * $control_share) }]
  set even_count [expr { $group_count - $control_count }]

  # Even spread: a square grid over the core, its pitch narrowed until enough points fall on
  # rows, and as many taken as are needed, evenly through the list
  set core [$block getCoreArea]
  set pitch [expr { sqrt(double([$core dx]) * [$core dy] / max($even_count, 1)) }]
  set targets {}
  while { $even_count > 0 } {
    set points {}
    for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { set y [expr { $y + $pitch }] } {
      for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { set x [expr { $x + $pitch }] } {
        if { [on_rows [expr { int($x) }] [expr { int($y) }]] } {
          lappend points [list [expr { int($x) }] [expr { int($y) }]]
        }
      }
    }
    if { [llength $points] >= $even_count } {
      break
    }
    set pitch [expr { $pitch * 0.93 }]
  }
  for { set i 0 } { $i < $even_count } { incr i } {
    lappend targets [lindex $points [expr { int(($i + 0.5) * [llength $points] / $even_count) }]]
  }

  # Denser beside the control logic: the groups shared evenly between the patterns, each share on
  # a grid over the box of that pattern's middle 80% of instances (a stray register does not
  # stretch it)
  set pattern_index 0
  dict for {pattern points} $control_points {
    if { [llength $points] == 0 } {
      utl::error FLW 9203 "No instance matches the control logic pattern $pattern."
    }
    set count [expr { $control_count / [dict size $control_points]
                      + ($pattern_index < $control_count % [dict size $control_points]) }]
    incr pattern_index
    if { $count == 0 } {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_min [quantile $xs 0.1]
    set x_max [quantile $xs 0.9]
    set y_min [quantile $ys 0.1]
    set y_max [quantile $ys 0.9]
    puts [format "Spare cells: %d groups beside %s (%d instances within %.1f %.1f %.1f %.1f um)" $count $pattern \
      [llength $points] {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr { $value / double($dbu) }}]]
    set columns [expr { max(1, round(sqrt($count * double($x_max - $x_min + 1) / ($y_max - $y_min + 1)))) }]
    set lines [expr { int(ceil(double($count) / $columns)) }]
    for { set i 0 } { $i < $count } { incr i } {
      set x [expr { int($x_min + ($i % $columns + 0.5) * ($x_max - $x_min) / $columns) }]
      set y [expr { int($y_min + ($i / $columns + 0.5) * ($y_max - $y_min) / $lines) }]
      lappend targets [list $x $y]
    }
  }

  # Gates, each on the nearest free sites to its group's target
  set insts {}
  set group_loads {}
  set group 0
  foreach target $targets {
    set tag [format %s%02d $prefix $group]
    set loads {0 {} 1 {}}
    foreach master_name $mix {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${tag}_[string range $master_name 7 end]]
      place $inst {*}$target
      lappend insts $inst
      foreach mterm [$master getMTerms] {
        if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        set value 0
        foreach pin $high_inputs {
          if { [string match $pin $master_name/[$mterm getName]] } {
            set value 1
          }
        }
        dict lappend loads $value [$inst findITerm [$mterm getName]]
      }
    }
    lappend group_loads $tag $loads
    incr group
  }

  # Ties: the westmost open input of one value and its nearest open inputs within tie_reach of it,
  # at most tie_fanout of them, share a tie placed in their middle.
  set nets {}
  set ties {}
  foreach {tag loads} $group_loads {
    foreach value {0 1} {
      set open {}
      foreach iterm [dict get $loads $value] {
        lassign [$iterm getAvgXY] found x y
        lappend open [list $iterm $x $y]
      }
      set open [lsort -integer -index 1 $open]
      set master [$db findMaster [dict get $tie_masters $value]]
      set tie_index 0
      while { [llength $open] > 0 } {
        lassign [lindex $open 0] seed seed_x seed_y
        set near {}
        foreach pin $open {
          set distance [expr { abs([lindex $pin 1] - $seed_x) + abs([lindex $pin 2] - $seed_y) }]
          if { $distance <= $tie_reach } {
            lappend near [list {*}$pin $distance]
          }
        }
        set run [lrange [lsort -integer -index 3 $near] 0 [expr { $tie_fanout - 1 }]]
        set sum_x 0
        set sum_y 0
        foreach pin $run {
          incr sum_x [lindex $pin 1]
          incr sum_y [lindex $pin 2]
        }
        set tie [odb::dbInst_create $block $master ${tag}_[string range [$master getName] 7 end]_$tie_index]
        place $tie [expr { $sum_x / [llength $run] }] [expr { $sum_y / [llength $run] }]
        set net [odb::dbNet_create $block ${tag}_[expr { $value ? "high" : "low" }]_$tie_index]
        $net setSigType SIGNAL
        [$tie findITerm [dict get $tie_pins $value]] connect $net
        foreach pin $run {
          [lindex $pin 0] connect $net
          set open [lsearch -all -inline -not -exact -index 0 $open [lindex $pin 0]]
        }
        lappend ties $tie
        lappend nets $net
        incr tie_index
      }
    }
  }
  lappend insts {*}$ties

  # Legal places, with every other cell locked where it is
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [lsearch -exact $insts $inst] < 0 } {
      lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
    }
  }
  set chosen [lmap inst $insts {$inst getLocation}]
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  set moved 0
  foreach entry $held {
    lassign $entry inst status location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      incr moved
    }
  }
  if { $moved > 0 } {
    utl::error FLW 9206 "$moved existing cells moved while the spares were placed."
  }
  set shifted 0
  foreach inst $insts location $chosen {
    if { [$inst getLocation] ne $location } {
      incr shifted
    }
  }

  # Supplies, and held against optimisation
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type eq "POWER" } {
        $iterm connect $vdd
        $iterm setSpecial
      } elseif { $type eq "GROUND" } {
        $iterm connect $vss
        $iterm setSpecial
      }
    }
    if { $flop_dont_touch || ![string match {*_sdf*} [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
    }
  }

  # Farthest input from its tie
  set reach 0
  foreach net $nets {
    set sinks {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { [$iterm isOutputSignal] } {
        set driver [list $x $y]
      } else {
        lappend sinks [list $x $y]
      }
    }
    foreach sink $sinks {
      set distance [expr { abs([lindex $sink 0] - [lindex $driver 0]) + abs([lindex $sink 1] - [lindex $driver 1]) }]
      set reach [expr { max($reach, $distance) }]
    }
  }

  set cells [expr { [llength $insts] - [llength $ties] }]
  puts [format "Spare cells: %d groups, %d cells and %d ties for %d logic cells (%.2f%%),\
    farthest input %.1f um from its tie, %d moved by legalisation" $group $cells [llength $ties] $logic_cells \
    [expr { 100.0 * $cells / $logic_cells }] [expr { $reach / double($dbu) }] $shifted]

  set ::spare_insts $insts
  set ::spare_nets $nets
}

spare::run
