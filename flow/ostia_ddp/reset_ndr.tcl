# Wide spacing on the long reset nets
# The reset trees run up to 3 mm from the west edge to the partitions' reset pins and to the top's registers.
# A glitch coupled onto them resets registers asynchronously, so every reset net longer than a few rows is
# routed at twice the width and spacing, which roughly halves its coupling to each neighbour.

set reset_ndr_min_length 100.0

proc reset_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "ddp_tap"} {
    return [expr {$pin in {rst_n ring_rst_n}}]
  }
  expr {$pin eq "RESET_B"}
}

proc buffer_like {inst} {
  set cell [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]}
}

# Reset nets: those that reach a reset pin, and the buffer trees in front of them back to their source
set block [ord::get_db_block]
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reset_load $iterm]} {
      lappend pending $net
      break
    }
  }
}
set reset_nets {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $reset_nets [$net getName]]} {
    continue
  }
  dict set reset_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![buffer_like $driver]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}

# Rule and nets
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
create_ndr -name reset_wide -width *2 -spacing *2
set ruled 0
dict for {name net} $reset_nets {
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    continue
  }
  set length [expr {double([$box getDX] + [$box getDY]) / $dbu}]
  if {$length < $reset_ndr_min_length} {
    continue
  }
  assign_ndr -ndr reset_wide -net $name
  incr ruled
}
utl::info FLW 9211 "Reset nets: [dict size $reset_nets] found, $ruled longer than $reset_ndr_min_length um routed wide."
