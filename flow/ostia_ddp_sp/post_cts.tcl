# Timing repair after the clock tree, with repeaters kept off the score-line macros and a buffer again at every
# input port that lost its own, as in release 3.0 (flow/ostia_ddp_3_0/post_cts.tcl) but without the event FIFO's
# useful skew, which the 6.667 ns grade alone needed
set ::clock_tree_built 1
source $::env(OSTIA_DDP_SDC)
source [file dirname [info script]]/../ostia_ddp_3_0/off_macros.tcl

# Repair against the built tree
estimate_parasitics -placement
repair_timing_helper
utl::info FLW 4011 "[::move_off_score_lines] cells over the score-line macros moved to the kernel channel"
detailed_placement

# Input port buffers
# Repair can take out the buffer beside an input port and leave the port driving logic, where sign-off wants a
# buffer or pad at each port that switches.
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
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
utl::info FLW 4012 "Input ports given a buffer again: [llength $buffered] [join $buffered { }]"

# Long nets that timing repair made, cut at the length of post_resize.tcl
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing_helper
utl::info FLW 4011 "[::move_off_score_lines] cells over the score-line macros moved to the kernel channel"
detailed_placement
check_placement -verbose
