# Faults planted into a routed database, for the ECO guard tests
# Nets whose pins a plant changed, for a stage that routes its touched nets again
set ::plant_touched {}

# Wire of a net as decoded steps: code, layer, point, tech via, junction
proc plant_wire_steps {net} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    set point {}
    catch {set point [lrange [$decoder getPoint] 0 1]}
    set via NULL
    catch {set via [$decoder getTechVia]}
    lappend steps [list $code [expr {$layer eq "NULL" ? "" : [$layer getName]}] $point $via [$decoder getJunctionId]]
  }
  return $steps
}

proc plant_routed_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Vertical Metal2 pieces of a routed net, as {x y_low y_high}
proc plant_vertical_pieces {net layer_name} {
  set pieces {}
  set previous {}
  foreach step [plant_wire_steps $net] {
    lassign $step code layer point
    if {$code == $odb::dbWireDecoder_POINT && $layer eq $layer_name} {
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$x0 == $x1 && $y0 != $y1} {
          lappend pieces [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        }
      }
      set previous $point
    } else {
      set previous {}
    }
  }
  return $pieces
}

proc plant_append_path {net layer points} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
}

# Short: a copy of another net's Metal2 piece (at least 5 um long) added to a net
proc plant_short {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set metal2 [[[ord::get_db] getTech] findLayer Metal2]
  set nets [plant_routed_signal_nets]
  set victim ""
  foreach net $nets {
    foreach piece [plant_vertical_pieces $net Metal2] {
      lassign $piece x low high
      if {$high - $low >= 5 * $dbu} {
        set victim $net
        break
      }
    }
    if {$victim ne ""} {
      break
    }
  }
  if {$victim eq ""} {
    error "plant: no Metal2 piece of 5 um"
  }
  set index [lsearch -exact $nets $victim]
  set aggressor [lindex $nets [expr {$index == 0 ? 1 : 0}]]
  plant_append_path $aggressor $metal2 [list [list $x $low] [list $x $high]]
  return "short: [$aggressor getName] drawn over [$victim getName] on Metal2 at x [expr {$x / double($dbu)}] um,\
    y [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um"
}

# Open: every wire of one net removed
proc plant_open {} {
  set nets [plant_routed_signal_nets]
  set net [lindex $nets [expr {[llength $nets] / 2}]]
  odb::dbWire_destroy [$net getWire]
  return "open: wire of [$net getName] removed"
}

# Supply short that no reroute can mend: a VDD Metal1 stripe over a cell's input pin
proc plant_supply_on_pin {} {
  set block [ord::get_db_block]
  set metal1 [[[ord::get_db] getTech] findLayer Metal1]
  set supply ""
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
      set supply $net
      break
    }
  }
  lassign [plant_gate_pin] iterm
  set box [$iterm getBBox]
  set stripe [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $stripe $metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  return "supply on pin: [$supply getName] Metal1 stripe over [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    (net [[$iterm getNet] getName])"
}

# First standard-cell input pin (in database order) on a routed net that an input port drives, reached with a Via1
# on the pin. A cell's output would add its diffusion to the gate's and raise the allowed ratio about sixty times.
proc plant_port_driven {net} {
  if {[$net getBTermCount] == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

proc plant_gate_pin {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
          || ![plant_port_driven $net]} {
        continue
      }
      set box [$iterm getBBox]
      foreach step [plant_wire_steps $net] {
        lassign $step code layer point via
        if {$code != $odb::dbWireDecoder_TECH_VIA || ![string match Via1* [$via getName]]} {
          continue
        }
        lassign $point x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          return [list $iterm $x $y]
        }
      }
    }
  }
  error "plant: no input pin with a Via1"
}

# Antenna: a Metal2 spur from a gate's Via1 to 2 um inside the farther die edge
proc plant_antenna {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set metal2 [[[ord::get_db] getTech] findLayer Metal2]
  lassign [plant_gate_pin] iterm x y
  set far [expr {$y - [$die yMin] > [$die yMax] - $y ? [$die yMin] + 2 * $dbu : [$die yMax] - 2 * $dbu}]
  set net [$iterm getNet]
  plant_append_path $net $metal2 [list [list $x $y] [list $x $far]]
  return "antenna: [expr {abs($far - $y) / double($dbu)}] um Metal2 spur on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    (net [$net getName])"
}

# Antenna through the stage's own routing: the farthest spare NAND's input joins a net from an input port to a
# single sg13g2_buf_1, as a metal-only ECO joins a spare, so that the new wire is long, has no diffusion on it and
# has small gates only
proc plant_far_spare {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net ""
  foreach candidate [plant_routed_signal_nets] {
    if {[plant_port_driven $candidate] && [$candidate getITermCount] == 1
        && [[[[lindex [$candidate getITerms] 0] getInst] getMaster] getName] eq "sg13g2_buf_1"} {
      set net $candidate
      break
    }
  }
  if {$net eq ""} {
    error "plant: no input port with a single sg13g2_buf_1"
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  lassign [[$buffer getBBox] xMin] x
  set y [[$buffer getBBox] yMin]
  set best ""
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![string match spare* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance > $best_distance} {
      set best [$inst findITerm A]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "plant: no spare sg13g2_nand2_1"
  }
  set spare [$best getInst]
  set dont_touch [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  set old [$best getNet]
  $best disconnect
  $best connect $net
  $spare setDoNotTouch $dont_touch
  lappend ::plant_touched [$net getName]
  if {$old ne "NULL"} {
    lappend ::plant_touched [$old getName]
  }
  return "far spare: [$spare getName]/A joined to [$net getName], [expr {$best_distance / double($dbu)}] um from\
    [$buffer getName]"
}
