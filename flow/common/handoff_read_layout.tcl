# Read-back of a level's hand-off abstract and netlist with physical cells in the layout tool

# Environment: READ_LEFS (technology, cells and macros), READ_ABSTRACT, READ_NETLIST, READ_DEF and READ_TOP.
proc fail {message} {
  puts "layout read-back: $message"
  exit 1
}

foreach lef [concat $::env(READ_LEFS) $::env(READ_ABSTRACT)] {
  if {[catch {read_lef $lef} result]} {
    fail "read_lef $lef: $result"
  }
}
set top $::env(READ_TOP)

# Abstract
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "no macro $top in $::env(READ_ABSTRACT)"
}
if {[$master getType] ne "BLOCK"} {
  fail "$top is of class [$master getType], not BLOCK"
}
set pins {}
foreach term [$master getMTerms] {
  if {[llength [$term getMPins]] == 0} {
    fail "pin [$term getName] of the abstract has no shape"
  }
  dict set pins [$term getName] [$term getIoType]
}
set blocked {}
foreach shape [$master getObstructions] {
  dict set blocked [[$shape getTechLayer] getName] 1
}
puts "abstract $top: [dict size $pins] pins, blocked layers [dict keys $blocked]"
if {[dict size $blocked] == 0} {
  fail "the abstract blocks no layer"
}

# Netlist with physical cells
if {[catch {read_verilog $::env(READ_NETLIST)} result]} {
  fail "read_verilog: $result"
}
if {[catch {link_design $top} result]} {
  fail "link_design: $result"
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name]} {
    fail "port $name of the netlist is no pin of the abstract"
  }
  if {[dict get $pins $name] ne [$bterm getIoType]} {
    fail "port $name is [$bterm getIoType] in the netlist and [dict get $pins $name] in the abstract"
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  if {[dict get $pins $name] ni {INOUT}} {
    fail "pin $name of the abstract is no port of the netlist"
  }
}

# Every component of the layout is in the netlist
set components -1
set channel [open $::env(READ_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS\s+([0-9]+)} $line -> components]} {
    break
  }
}
close $channel
set instances [llength [$block getInsts]]
puts "netlist $top: $instances instances, the layout $components components"
if {$instances != $components} {
  fail "the netlist has $instances instances and the layout $components"
}
puts "layout read-back: pass"
