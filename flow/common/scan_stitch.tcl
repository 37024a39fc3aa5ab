# Scan chains stitched by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains by scan port bit and clock
# Chains 0 and 1 share clk and are kept to equal lengths, chain 2 takes every ring_clk flop.
set chain_clocks {0 clk 1 clk 2 ring_clk}

proc scan_port { block name } {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    error "scan stitch: no port $name"
  }
  return $port
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port { net } {
  set seen {}
  while { [lsearch -exact $seen $net] < 0 } {
    lappend seen $net
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    set gate_clock [$inst findITerm CLK]
    if { [[$inst getMaster] findMTerm GCLK] ne "NULL" && $gate_clock ne "NULL" } {
      set inputs [list $gate_clock]
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc centre_of_box { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  return [expr { abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) }]
}

# Scan flip-flops by clock
set scan_flops {}
set domain_of {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if { $scan_input eq "NULL" || ![[$inst getMaster] isCore] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { $port ni {clk ring_clk} } {
    error "scan stitch: [$inst getName] is clocked from '$port', not clk or ring_clk"
  }
  lappend scan_flops $inst
  dict set domain_of $inst $port
}

# Synchroniser pairs
# The first stage of every ddp_sync and ddp_reset_sync is followed at once by its own second
# stage, so that it never ends a chain and feeds nothing but the next stage.
set next_stage {}
foreach inst $scan_flops {
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {_sync\.(first_stage|stages\[0\])(\[|\$|$)} $name] } {
    continue
  }
  set followers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if { $load ne $inst && [dict exists $domain_of $load] } {
      lappend followers $load [[$iterm getMTerm] getName]
    }
  }
  if { [llength $followers] != 2 || [lindex $followers 1] ne "D"
       || [dict get $domain_of [lindex $followers 0]] ne [dict get $domain_of $inst] } {
    error "scan stitch: synchroniser stage [$inst getName] does not feed exactly one flip-flop of its clock"
  }
  dict set next_stage $inst [lindex $followers 0]
}

# Units to order: a flip-flop, or a synchroniser pair placed at its first stage
set second_stages [dict values $next_stage]
set units {}
foreach inst $scan_flops {
  if { $inst in $second_stages } {
    continue
  }
  set members [list $inst]
  if { [dict exists $next_stage $inst] } {
    lappend members [dict get $next_stage $inst]
  }
  dict lappend units [dict get $domain_of $inst] [list $members {*}[centre_of_box [$inst getBBox]]]
}

# Die edge of the scan ports
# A chain runs away from that edge and back in an even number of bands, so that it starts and
# ends near its ports. "Depth" is the distance from the edge, "across" the position along it.
set die [$block getDieArea]
lassign [centre_of_box [[scan_port $block {scan_in[0]}] getBBox]] port_x port_y
set edge_distance [dict create \
  west [expr { $port_x - [$die xMin] }] east [expr { [$die xMax] - $port_x }] \
  south [expr { $port_y - [$die yMin] }] north [expr { [$die yMax] - $port_y }]]
set port_edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
if { $port_edge in {west east} } {
  set across_index 2
  set depth_index 1
} else {
  set across_index 1
  set depth_index 2
}
set depth_sign [expr { $port_edge in {west south} ? 1 : -1 }]

proc port_across { block name across_index } {
  return [lindex [centre_of_box [[scan_port $block $name] getBBox]] [expr { $across_index - 1 }]]
}

proc unit_size { unit } {
  return [llength [lindex $unit 0]]
}

# Split of the clk flops into two chains of equal length, across the ports' edge
set clk_units [lsort -index $across_index -integer [dict get $units clk]]
set clk_count 0
foreach unit $clk_units {
  incr clk_count [unit_size $unit]
}
set low_units {}
set high_units {}
set count 0
foreach unit $clk_units {
  if { $count + [unit_size $unit] / 2.0 <= $clk_count / 2.0 } {
    lappend low_units $unit
    incr count [unit_size $unit]
  } else {
    lappend high_units $unit
  }
}
set across_0 [expr { [port_across $block {scan_in[0]} $across_index] + [port_across $block {scan_out[0]} $across_index] }]
set across_1 [expr { [port_across $block {scan_in[1]} $across_index] + [port_across $block {scan_out[1]} $across_index] }]
if { $across_0 <= $across_1 } {
  set chain_units [dict create 0 $low_units 1 $high_units]
} else {
  set chain_units [dict create 0 $high_units 1 $low_units]
}
dict set chain_units 2 [expr { [dict exists $units ring_clk] ? [dict get $units ring_clk] : {} }]

# Order of one chain
# Band height sqrt(3A/N) keeps a serpentine's wire near its shortest for N flops on an area A.
proc serpentine { units across_index depth_index depth_sign start_across } {
  set across_values [lmap unit $units { lindex $unit $across_index }]
  set depth_values [lmap unit $units { expr { $depth_sign * [lindex $unit $depth_index] } }]
  set across_low [tcl::mathfunc::min {*}$across_values]
  set across_high [tcl::mathfunc::max {*}$across_values]
  set depth_low [tcl::mathfunc::min {*}$depth_values]
  set depth_high [tcl::mathfunc::max {*}$depth_values]
  set area [expr { max(1.0, double($across_high - $across_low)) * max(1.0, double($depth_high - $depth_low)) }]
  set band_height [expr { sqrt(3.0 * $area / [llength $units]) }]
  set bands [expr { max(1, int(round(($across_high - $across_low) / $band_height / 2.0))) * 2 }]
  set band_height [expr { ($across_high - $across_low + 1.0) / $bands }]
  set from_high [expr { abs($start_across - $across_high) < abs($start_across - $across_low) }]

  set banded {}
  foreach unit $units depth $depth_values {
    set offset [expr { $from_high ? $across_high - [lindex $unit $across_index] : [lindex $unit $across_index] - $across_low }]
    set band [expr { min($bands - 1, int($offset / $band_height)) }]
    set key [expr { $band % 2 ? -$depth : $depth }]
    lappend banded [list $band $key [lindex $unit 0]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

# Stitch
proc stitch_net { block iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc tie_cell { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
  }
  return 1
}

proc remove_if_unloaded { net } {
  if { [$net getBTermCount] > 0 } {
    return
  }
  set driver [$net getFirstOutput]
  if { [$net getITermCount] == 1 && $driver ne "NULL" && [tie_cell [$driver getInst]] } {
    odb::dbInst_destroy [$driver getInst]
  }
  if { [$net getITermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}

set report {}
set chain_orders {}
foreach {chain clock} $chain_clocks {
  set units [dict get $chain_units $chain]
  if { [llength $units] == 0 } {
    error "scan stitch: chain $chain on $clock has no flip-flops"
  }
  set start [port_across $block "scan_in\[$chain\]" $across_index]
  set order [serpentine $units $across_index $depth_index $depth_sign $start]

  # scan_in to the first flop, each Q to the next SI
  set input_port [scan_port $block "scan_in\[$chain\]"]
  set link [$input_port getNet]
  if { $link eq "NULL" } {
    set link [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $link
  }
  set wire 0
  set previous_place [centre_of_box [$input_port getBBox]]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $link
    set link [stitch_net $block [$inst findITerm Q] "[$inst getName]_scan"]
    set place [centre_of_box [$inst getBBox]]
    set wire [expr { $wire + [distance $previous_place $place] }]
    set previous_place $place
  }

  # Last Q to scan_out, in place of the RTL's constant
  # A buffer between the constant and the port stays and takes the chain's end instead.
  set output_port [scan_port $block "scan_out\[$chain\]"]
  set tied_net [$output_port getNet]
  set driver [expr { $tied_net eq "NULL" ? "NULL" : [$tied_net getFirstOutput] }]
  if { $driver ne "NULL" && ![tie_cell [$driver getInst]] } {
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    set constant [expr { [llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL" }]
    if { $constant eq "NULL" || [$constant getFirstOutput] eq "NULL"
         || ![tie_cell [[$constant getFirstOutput] getInst]] } {
      error "scan stitch: scan_out\[$chain\] is driven by logic, not by a constant"
    }
    [lindex $inputs 0] disconnect
    [lindex $inputs 0] connect $link
    remove_if_unloaded $constant
  } else {
    $output_port disconnect
    $output_port connect $link
    if { $tied_net ne "NULL" } {
      remove_if_unloaded $tied_net
    }
  }

  set wire [expr { $wire + [distance $previous_place [centre_of_box [$output_port getBBox]]] }]
  set length [llength $order]
  lappend report [format "chain %d clock %s scan_in\[%d\] scan_out\[%d\] length %d wire_um %.0f first %s last %s" \
    $chain $clock $chain $chain $length [expr { $wire / double($dbu) }] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  dict set chain_orders $chain $order
}

# Port buffers on the chain ends
# The flow buffers ports before global placement, when these ports had no loads yet.
foreach {chain clock} $chain_clocks {
  foreach port_name {scan_in scan_out} {
    set net [[scan_port $block "$port_name\[$chain\]"] getNet]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -buffer_name "${port_name}_${chain}_port_buffer" -net_name "${port_name}_${chain}_port"
  }
}

# Report
foreach line $report {
  puts "scan stitch: $line"
}
if { [info exists ::env(REPORTS_DIR)] } {
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file [join $report \n]
  dict for {chain order} $chain_orders {
    puts $file "\nchain $chain"
    foreach inst $order {
      puts $file "  [$inst getName]"
    }
  }
  close $file
}
