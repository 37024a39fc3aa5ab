# Timing repair after the clock tree, against the propagated clocks

# The flow's own repair after the tree is skipped, because port delays count from the mean
# clock arrival, which only the built tree gives. Repaired against ideal clocks, the inputs
# got hold delay cells that broke setup once the tree was in.
set ::clock_tree_built 1
source $::env(OSTIA_DDP_SDC)
estimate_parasitics -placement
repair_timing_helper

# A buffer again at every input port that repair left driving logic
# Repair can take out the buffer beside an input port (ring_rst_n's, in the 2.0 top) and leave the port driving
# logic, and sign-off wants a buffer or pad at each port that switches.
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set logic 0
  foreach load $loads {
    set master [[[$load getInst] getMaster] getName]
    if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_dlygate*} $master]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [$bterm getName]
  set plain [string map {[ _ ] _} $name]
  insert_buffer -net $name -buffer_cell sg13g2_buf_2 -buffer_name port_buffer_$plain -net_name port_$plain
  lappend buffered $name
}
utl::info FLW 3011 "Input ports given a buffer again: [llength $buffered] [join $buffered { }]"
detailed_placement
check_placement -verbose
