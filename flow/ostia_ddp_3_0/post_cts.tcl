# Timing repair after the clock tree as in 1.x and 2.0, then a buffer again at every input port that lost its own

# Repair can take out the buffer beside an input port and leave the port driving logic; sign-off wants a buffer
# or pad at each port that switches. The first 3.0 layout with the event region lost ring_rst_n's buffer this way.
source [file dirname [info script]]/../ostia_ddp/post_cts.tcl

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
if {[llength $buffered] > 0} {
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  check_placement -verbose
}
