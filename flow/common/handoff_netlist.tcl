# Final netlist of a level, with and without its physical-only cells

# Environment: NETLIST_LEFS (technology LEF first), NETLIST_DEF, NETLIST_FULL, NETLIST_LOGIC and NETLIST_REMOVED,
# which lists the instances that the netlist without physical cells leaves out.
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# Physical-only masters
# Fill, decap and antenna cells carry no logic. Tie cells drive constants and stay.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH} || [string match ENDCAP* $type]
        || !$signals} {
      lappend physical [$master getName]
    }
  }
}

set used {}
set removed [open $::env(NETLIST_REMOVED) w]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
    puts $removed [$inst getName]
  }
}
close $removed
dict for {name count} $used {
  puts "physical-only $name $count"
}

write_verilog $::env(NETLIST_FULL)
write_verilog -remove_cells $physical $::env(NETLIST_LOGIC)
