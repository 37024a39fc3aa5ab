# Slack at every port of the top, one mode and corner a session: flat across both levels, or the top's Liberty view in a harness

# Environment: CHECK_ROLE (flat or harness), CHECK_MODE, CHECK_CORNER, CHECK_LIBS, CHECK_SDC, CHECK_OUT and
# optionally CHECK_PERIOD. Flat: CHECK_TOP_NETLIST, CHECK_TAP_NETLIST, CHECK_TOP_SPEF, CHECK_TAP_SPEF,
# CHECK_INSTANCES and CHECK_FLAT_SUMMARY, the flat run's summary of the same mode and corner. Harness: CHECK_MODEL,
# the view, CHECK_PORTS_NETLIST, a netlist of the top that gives the harness its ports, and CHECK_REFERENCE, the
# reference table that the flat session wrote.

proc fail {message} {
  puts "view check: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
}

# Run a read and fail on an error
proc checked {step command} {
  set status [catch {tee -quiet -variable text $command} result]
  puts -nonewline $text
  if {$status} {
    fail "$step: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {^(\[ERROR|Error)} $line]} {
      fail "$step: $line"
    }
  }
  return $text
}

proc slack_text {value} {
  if {$value in {INF -INF} || ![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  format %.4f $value
}

need_env {CHECK_ROLE CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_OUT}
set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
if {$role ni {flat harness}} {
  fail "no role $role"
}
file mkdir $out
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
  need_file $path
}

# Libraries
foreach lib $::env(CHECK_LIBS) {
  checked "read_liberty [file tail $lib]" [list read_liberty $lib]
}

# Design
if {$role eq "flat"} {
  need_env {CHECK_TOP_NETLIST CHECK_TAP_NETLIST CHECK_TOP_SPEF CHECK_TAP_SPEF CHECK_INSTANCES CHECK_FLAT_SUMMARY}
  foreach name {CHECK_TOP_NETLIST CHECK_TAP_NETLIST CHECK_TOP_SPEF CHECK_TAP_SPEF CHECK_FLAT_SUMMARY} {
    need_file $::env($name)
  }
  checked "read_verilog top" [list read_verilog $::env(CHECK_TOP_NETLIST)]
  checked "read_verilog partition" [list read_verilog $::env(CHECK_TAP_NETLIST)]
  checked "link_design ostia_ddp" [list link_design ostia_ddp]
  checked "read_spef top" [list read_spef $::env(CHECK_TOP_SPEF)]
  foreach instance $::env(CHECK_INSTANCES) {
    checked "read_spef $instance" [list read_spef -path $instance $::env(CHECK_TAP_SPEF)]
  }
} else {
  need_env {CHECK_MODEL CHECK_PORTS_NETLIST CHECK_REFERENCE}
  foreach name {CHECK_MODEL CHECK_PORTS_NETLIST CHECK_REFERENCE} {
    need_file $::env($name)
  }
  checked "read_liberty [file tail $::env(CHECK_MODEL)]" [list read_liberty $::env(CHECK_MODEL)]

  # Harness: one instance of the view's cell with the ports of the top's netlist, as the chip will have it
  set channel [open $::env(CHECK_PORTS_NETLIST)]
  set text [read $channel]
  close $channel
  if {![regexp -indices {module\s+ostia_ddp\s*\(} $text found]} {
    fail "no module ostia_ddp in $::env(CHECK_PORTS_NETLIST)"
  }
  set start [lindex $found 0]
  set end [string first endmodule $text $start]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} [string range $text $start $end]]
  set ports [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
  set harness $out/ostia_ddp_harness.v
  set channel [open $harness w]
  puts $channel "module ostia_ddp_harness ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
  }
  puts $channel "  ostia_ddp u_ostia_ddp ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  checked "read_verilog harness" [list read_verilog $harness]
  checked "link_design ostia_ddp_harness" [list link_design ostia_ddp_harness]
  if {[get_property [get_cells u_ostia_ddp] ref_name] ne "ostia_ddp"} {
    fail "the harness did not link the view's cell"
  }

  # Reference of the port delays
  # Flat timing counts the top's port delays from the clock's arrival at the register nearest the mean of both
  # levels, late for launch and early for capture in a setup check. The harness has no such register, so each
  # delay is moved by that arrival as the SDC sets it: inputs later by it, outputs earlier.
  set references {}
  set channel [open $::env(CHECK_REFERENCE)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] clock pin early late
    dict set references $clock [list $early $late]
  }
  close $channel
  if {![dict size $references]} {
    fail "no reference in $::env(CHECK_REFERENCE)"
  }
  rename set_input_delay view_check_set_input_delay
  rename set_output_delay view_check_set_output_delay
  proc set_input_delay {args} { shifted_delay input $args }
  proc set_output_delay {args} { shifted_delay output $args }
  proc shifted_delay {direction arguments} {
    set clock ""
    set sides {}
    set options {}
    set values {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock {
          set clock [lindex $arguments [incr i]]
          lappend options -clock $clock
        }
        -reference_pin {
          fail "a port delay with a reference pin has no place in the harness"
        }
        -max -
        -min {
          lappend sides [string range $word 1 end]
        }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            lappend options $word
          } else {
            lappend values $word
          }
        }
      }
    }
    lassign $values delay objects
    if {![llength $sides]} {
      set sides {max min}
    }
    set name [get_name [get_clocks $clock]]
    if {$clock ne "" && ![dict exists $::references $name]} {
      fail "the flat run gives no reference for $name"
    }
    foreach side $sides {
      set shift 0.0
      if {$clock ne ""} {
        lassign [dict get $::references $name] early late
        if {$direction eq "input"} {
          set shift [expr {$side eq "max" ? $late : $early}]
        } else {
          set shift [expr {-($side eq "max" ? $early : $late)}]
        }
      }
      # Both sides of a port are set by one call each; -add_delay keeps the other side's
      view_check_set_${direction}_delay {*}$options -$side -add_delay [expr {$delay + $shift}] $objects
    }
  }
}

# Constraints
set ::SIGNOFF_MODE $mode
if {[info exists ::env(CHECK_PERIOD)] && $::env(CHECK_PERIOD) ne ""} {
  set ::CLK_PERIOD_NS $::env(CHECK_PERIOD)
}
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
checked "read_sdc [file tail $::env(CHECK_SDC)]" [list read_sdc $::env(CHECK_SDC)]
if {$role eq "harness"} {
  rename set_input_delay {}
  rename set_output_delay {}
  rename view_check_set_input_delay set_input_delay
  rename view_check_set_output_delay set_output_delay
  write_sdc $out/harness.sdc
}

set summary [open $out/summary.tsv w]
puts $summary "role\t$role"
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  puts $summary "${name}_wns\t[format %.4f $slack]"
  puts "$name worst slack [format %.3f $slack] ns"
}

# Reference of each clock, checked against the flat run's
if {$role eq "flat"} {
  set recorded {}
  set channel [open $::env(CHECK_FLAT_SUMMARY)]
  foreach line [split [read $channel] \n] {
    lassign [split $line \t] key value
    dict set recorded $key $value
  }
  close $channel
  foreach key {setup_wns hold_wns} {
    if {![dict exists $recorded $key]} {
      fail "$::env(CHECK_FLAT_SUMMARY) has no $key"
    }
  }
  foreach {side key} {max setup_wns min hold_wns} {
    if {abs([worst_slack -$side] - [dict get $recorded $key]) > 0.0015} {
      fail "$key [format %.3f [worst_slack -$side]] differs from the flat run's [dict get $recorded $key]"
    }
  }
  set reference [open $out/reference.tsv w]
  puts $reference "clock\tpin\tearly\tlate"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lsearch $words -reference_pin] < 0} {
      fail "$name has no reference pin"
    }
    set pin [lindex $words end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach key [list reference_pin_$name reference_arrival_$name] {
      if {![dict exists $recorded $key]} {
        fail "$::env(CHECK_FLAT_SUMMARY) has no $key"
      }
    }
    if {[get_full_name $pin] ne [dict get $recorded reference_pin_$name]} {
      fail "reference of $name [get_full_name $pin], the flat run's [dict get $recorded reference_pin_$name]"
    }
    set middle [expr {($early + $late) / 2.0}]
    if {abs($middle - [dict get $recorded reference_arrival_$name]) > 0.0015} {
      fail "reference arrival of $name [format %.4f $middle], the flat run's [dict get $recorded reference_arrival_$name]"
    }
    puts $reference [join [list $name [get_full_name $pin] [format %.6f $early] [format %.6f $late]] \t]
    puts $summary "reference_$name\t[format %.4f $early] [format %.4f $late]"
  }
  close $reference
}
close $summary

# Slack at each port
# A port's slack is that of the worst path through it, rise or fall. Clock ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set names {}
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
  if {![dict exists $clock_ports $port]} {
    lappend names $port
  }
}
set slacks {}
foreach port $names {
  set object [get_ports $port]
  dict set slacks $port [list [get_property $object direction] [slack_text [get_property $object slack_max]] \
                           [slack_text [get_property $object slack_min]]]
}

# Boundary slack
# The flat run also removes the pessimism of the clock path that a port's launching register shares with the
# reference register. That path lies inside the block, where the chip's own registers do not share it, so the
# view cannot give that credit. Flat slacks are recorded again without it.
if {$role eq "flat"} {
  set sta_crpr_enabled 0
  foreach port $names {
    set object [get_ports $port]
    dict lappend slacks $port [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]
  }
  set sta_crpr_enabled 1
}
set table [open $out/ports.tsv w]
puts $table [join [concat {port direction setup hold} [expr {$role eq "flat" ? {setup_boundary hold_boundary} : {}}]] \t]
dict for {port values} $slacks {
  puts $table [join [concat [list $port] $values] \t]
}
close $table
puts "view check: $role $mode $corner done"
