# Clock balance between the top's registers and the partitions' registers, after detailed routing: release 2.0's
# stage (flow/ostia_ddp/clock_balance.tcl) with one rule more. A delay cell that would leave the partitions' registers
# later than the top's by more than the tolerance at either corner is not taken. The partitions hold most of the
# registers, so they set the mean arrival from which the top's port budgets count, and the top's pixel paths need
# hold into them: on the first 3.1 top the cell of the smallest lead left them 0.071 ns late (slow), and flat timing
# missed hold by 0.057 ns on the event outputs and by 0.018 ns on the top's side of the tap pins, and kept only
# 0.016 ns of setup from ev_ready. Their score paths keep 0.35 ns of hold at the fast corner.

# The flow sources this file inside a procedure: the settings are global, since the procedures below read them.
global balance_clock balance_cells balance_tolerance balance_corners balance_rules balance_report balance_channel \
  tap_insertion all_args
set balance_clock clk
set balance_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balance_tolerance 0.03
set balance_corners {slow fast}
set balance_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set balance_report $::env(REPORTS_DIR)/clock_balance.rpt

proc balance_fail {message} {
  utl::error FLW 9221 "Clock balance: $message"
}

proc balance_log {text} {
  puts $::balance_channel $text
  utl::info FLW 9222 $text
}

# Partition insertion by corner, from the views
foreach corner $balance_corners {
  set path $::env(TAP_VIEWS)/ddp_tap_$corner.insertion
  if {![file isfile $path]} {
    balance_fail "no insertion file $path"
  }
  set channel [open $path]
  foreach {clock value} [read $channel] {
    dict set tap_insertion $corner $clock $value
  }
  close $channel
  if {![dict exists $tap_insertion $corner $balance_clock]} {
    balance_fail "$path gives no insertion for $balance_clock"
  }
}

# Routed parasitics
proc balance_extract {} {
  extract_parasitics -ext_model_file $::balance_rules
  set path $::env(RESULTS_DIR)/clock_balance.spef
  write_spef $path
  read_spef $path
}

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($::balance_clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    balance_fail "no arrival at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2.0}
}

# Lead of the partitions' mean register arrival over the top's, by corner
proc partition_lead {} {
  set leads {}
  foreach corner $::balance_corners {
    set total 0.0
    set count 0
    foreach pin [get_pins -quiet */$::balance_clock -filter "direction == input"] {
      if {[get_property [get_property $pin instance] ref_name] ne "ddp_tap"} {
        continue
      }
      set total [expr {$total + [pin_arrival $pin $corner] + [dict get $::tap_insertion $corner $::balance_clock]}]
      incr count
    }
    if {$count == 0} {
      balance_fail "no partition clock pin"
    }
    dict set leads $corner [expr {$total / $count - [mean_clock_arrival $::balance_clock $corner]}]
  }
  return $leads
}

proc lead_text {leads} {
  join [lmap {corner lead} $leads { format "%s %+.3f ns" $corner $lead }] ", "
}

# Branches of the tree that lead only to the top's sinks, with the net they hang on
proc top_branches {} {
  set root [get_nets -of_objects [get_ports $::balance_clock]]
  set branches {}
  balance_walk $root branches
  return $branches
}

proc balance_walk {net branches_name} {
  upvar $branches_name branches
  set reaches 0
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_property $pin instance]
    set cell [get_property $instance ref_name]
    if {$cell eq "ddp_tap"} {
      set reaches 1
      continue
    }
    set below 0
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
      set output [get_pins -of_objects $instance -filter "direction == output"]
      set below [balance_walk [get_nets -of_objects $output] branches]
    }
    if {$below} {
      set reaches 1
    } else {
      lappend loads $pin
    }
  }
  if {$reaches && [llength $loads]} {
    lappend branches [list $net $loads]
  }
  return $reaches
}

# The partitions' clock pins, each a branch of its own
proc partition_branches {} {
  set branches {}
  foreach pin [get_pins -quiet */$::balance_clock -filter "direction == input"] {
    if {[get_property [get_property $pin instance] ref_name] eq "ddp_tap"} {
      lappend branches [list [get_nets -of_objects $pin] [list $pin]]
    }
  }
  return $branches
}

# Delay cells in front of the branches
proc insert_delays {cell branches} {
  set inserted {}
  set index 0
  foreach branch $branches {
    lassign $branch net loads
    set name clock_balance_$index
    lappend inserted [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name \
      -net_name ${name}_net]
    incr index
  }
  return $inserted
}

# Trial cells are taken out by hand, so that every original net keeps its name and its wires
proc remove_delays {inserted} {
  foreach instance $inserted {
    set input [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
    set output_pin [get_pins -of_objects $instance -filter "direction == output"]
    set output [get_nets -of_objects $output_pin]
    foreach load [get_pins -of_objects $output -filter "direction == input"] {
      disconnect_pin $output $load
      connect_pin $input $load
    }
    delete_instance $instance
    delete_net $output
  }
}

set ::clock_tree_built 1
source $::env(OSTIA_DDP_SDC)
set balance_channel [open $balance_report w]
balance_extract
set leads [partition_lead]
balance_log "Partition lead over the top's registers as routed: [lead_text $leads]"
set worst [tcl::mathfunc::max {*}[lmap {corner lead} $leads { expr {abs($lead)} }]]
if {$worst <= $balance_tolerance} {
  balance_log "Within $balance_tolerance ns: no change."
  close $balance_channel
  return
}
set top_late [expr {[tcl::mathfunc::max {*}[dict values $leads]] < 0}]
if {!$top_late && [tcl::mathfunc::min {*}[dict values $leads]] < 0} {
  balance_fail "the top's registers are late at one corner and early at the other ([lead_text $leads]); delay cells cannot mend that"
}

# Trial of each delay cell on the timing graph alone
if {$top_late} {
  set branches [partition_branches]
  balance_log "The top's registers are late: [llength $branches] partition clock pins take the cells."
} else {
  set branches [top_branches]
  balance_log "[llength $branches] branches lead only to the top's sinks."
}
set best_cell ""
set best_worst $worst
foreach cell $balance_cells {
  set inserted [insert_delays $cell $branches]
  set trial [partition_lead]
  remove_delays $inserted
  set trial_worst [tcl::mathfunc::max {*}[lmap {corner lead} $trial { expr {abs($lead)} }]]
  set trial_late [expr {[tcl::mathfunc::max {*}[dict values $trial]] > $balance_tolerance}]
  balance_log [format "%-22s %s%s" $cell [lead_text $trial] [expr {$trial_late ? " (partitions late: not taken)" : ""}]]
  if {!$trial_late && $trial_worst < $best_worst} {
    set best_cell $cell
    set best_worst $trial_worst
  }
}
if {$best_cell eq ""} {
  # A trial's insert_buffer takes the detailed wires off the net it splits, and taking the cell out again does not
  # bring them back, so those nets are routed again on their kept guides.
  set block [ord::get_db_block]
  set unwired {}
  foreach branch $branches {
    set net [$block findNet [get_full_name [lindex $branch 0]]]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  balance_log "No delay cell improves the balance: no change; nets routed again: [llength [lsort -unique $unwired]]"
  if {[llength $unwired]} {
    detailed_route {*}$::all_args
  }
  close $balance_channel
  return
}

# The chosen cells, placed and routed; the nets of every cell that legalisation moves are routed again
global_route -start_incremental
set block [ord::get_db_block]
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [$instance getLocation]
}
set inserted [insert_delays $best_cell $branches]
foreach instance $inserted {
  set_dont_touch $instance
}
detailed_placement
set rerouted {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$instance getLocation]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
balance_log "Moved or new cells: nets routed again: [dict size $rerouted]"
global_route -end_incremental
detailed_route {*}$::all_args

balance_extract
set leads [partition_lead]
balance_log "[llength $inserted] x $best_cell; partition lead as routed: [lead_text $leads]"
close $balance_channel
