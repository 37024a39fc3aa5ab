# Timing repair after the clock tree, with useful skew on the event FIFO's entry gates, repeaters kept off the
# score-line macros and a buffer again at every input port that lost its own

# Repair can take out the buffer beside an input port and leave the port driving logic; sign-off wants a buffer
# or pad at each port that switches. The first 3.0 layout with the event region lost ring_rst_n's buffer this way.

# Useful skew on the event FIFO's entry gates
# An entry gate latches its enable from ev_ready, whose 4.0 ns budget counts from the registers' mean clock
# arrival, while the gate's own clock pin sits high in the tree, about 1.1 ns earlier. A delay cell in front of
# each entry gate's clock pin moves that edge, and with it the entry's 64 registers, later. Their data come from
# the event unit with over 2 ns to spare, and they are read through the multiplexer with more.
set ::clock_tree_built 1
source $::env(OSTIA_DDP_SDC)
set skewed 0
foreach inst [get_cells {u_events.u_fifo.g_entry*u_entry_gate.u_cell}] {
  set pin [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
  if {[llength $pin] != 1} {
    utl::error FLW 3012 "[get_full_name $inst] has [llength $pin] clock pins."
  }
  insert_buffer -buffer_cell $::env(EVENT_GATE_SKEW_CELL) -load_pins $pin -buffer_name entry_gate_skew_$skewed \
    -net_name entry_gate_skew_net_$skewed
  incr skewed
}
if {$skewed != 15} {
  utl::error FLW 3013 "Found $skewed entry gates of the event FIFO, not 15."
}
utl::info FLW 3014 "Entry gate skew: $skewed clock pins behind $::env(EVENT_GATE_SKEW_CELL)."

# Repair against the built tree, as in 1.x and 2.0, with new repeaters kept off the score-line macros
source [file dirname [info script]]/off_macros.tcl
estimate_parasitics -placement
repair_timing_helper
utl::info FLW 3015 "[::move_off_score_lines] cells over the score-line macros moved to the kernel channel"
detailed_placement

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

# Long nets that timing repair made
# Its buffers can join the strip to the spine's middle in one 700 um net round the upright macros, which
# sign-off's extraction put at 0.76 ns of slew; the cut at 400 um of post_resize.tcl applies to them too.
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
repair_timing_helper
utl::info FLW 3015 "[::move_off_score_lines] cells over the score-line macros moved to the kernel channel"
detailed_placement
check_placement -verbose
