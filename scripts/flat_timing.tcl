# Flat timing of ostia_ddp with the partition's netlist and parasitics in every copy, one mode and corner a session

# Environment: FLAT_MODE, FLAT_CORNER, FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TAP_NETLIST, FLAT_TOP_SPEF, FLAT_TAP_SPEF,
# FLAT_TOP_SDC, FLAT_TAP_SDC, FLAT_TAP_PORTS (the partition's own port slews), FLAT_INSTANCES, FLAT_SOURCES (a label
# for each level's files), FLAT_OUT and optionally FLAT_PATHS.

proc fail {message} {
  puts "flat timing: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
}

proc elapsed {} {
  format %.1f [expr {([clock milliseconds] - $::start_ms) / 1000.0}]
}

# Run a read and fail on any warning or error it prints, apart from lines matching one of the known patterns
proc checked_read {step known command} {
  set status [catch {tee -quiet -variable text $command} result]
  puts -nonewline $text
  if {$status} {
    fail "$step failed: $result"
  }
  set accepted {}
  foreach line [split $text \n] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} {
      continue
    }
    set matched 0
    foreach pattern $known {
      if {[regexp $pattern $line]} {
        set matched 1
      }
    }
    if {!$matched} {
      fail "$step: $line"
    }
    lappend accepted $line
  }
  return $accepted
}

proc summary {key value} {
  puts $::summary_file "$key\t$value"
  puts "$key: $value"
}

proc port_group {port} {
  regsub {\[.*$} $port {} base
  switch -glob -- $base {
    tap_* { return tap }
    score_* { return score }
    ring_in_* { return ring_in }
    ring_out_* { return ring_out }
    default { return $base }
  }
}

# Mean arrival of the rising clock edge, midway between early and late, at the registers of one instance, or
# of the top's own logic. SRAMs and clock gates are no sinks of the tree, as in the budgets' own reference.
proc mean_arrival {scope clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$scope eq "top"} {
      if {[lsearch -exact $::instances [lindex [split $name /] 0]] >= 0} {
        continue
      }
    } elseif {![string match $scope/* $name]} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "no register of $scope is clocked by $clock"
  }
  return [expr {$total / $count}]
}

proc finite {value} {
  expr {$value ni {INF -INF} && [string is double -strict $value]}
}

proc number {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

proc lower {values} {
  set found ""
  foreach value $values {
    if {$value ne "" && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

# Where the worst paths through a group start; a port without a clock, timed only by an exception of the
# top's SDC, gives no edge to count a budget from
proc group_origin {instance patterns} {
  set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
  set origins {}
  foreach side {max min} {
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $end startpoint_clock]
      lappend origins [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    }
  }
  return [join [lsort -unique $origins] ,]
}

# Capacitance on a partition output's net in the flat design, inside and outside the partition. It is held
# against the same net of the partition timed alone: its own wire and pins and the SDC's load outside.
proc own_load {pin} {
  set name [get_full_name $pin]
  set port [string range $name [string first / $name]+1 end]
  if {![dict exists $::own_loads $port]} {
    fail "$::env(FLAT_TAP_PORTS) has no load for $port"
  }
  dict get $::own_loads $port
}

proc output_load {pin} {
  tee -quiet -variable text [list report_net -digits 4 [get_nets -of_objects $pin]]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?\s} $text -> low high]} {
    fail "no capacitance for [get_full_name $pin]"
  }
  expr {$high eq "" ? $low : $high}
}

# Worst rise or fall slew at a partition pin in the flat design, next to the one at the partition's own port.
# A pin gives no slew where its net ends at it, which is accepted only for an output that the top leaves
# unconnected and for a pin held constant.
proc pin_slews {pin role} {
  set name [get_full_name $pin]
  set port [string range $name [string first / $name]+1 end]
  if {![dict exists $::own_slews $port]} {
    fail "$::env(FLAT_TAP_PORTS) has no slew for $port"
  }
  set own [dict get $::own_slews $port]
  set slews {}
  foreach edge {rise fall} {
    lappend slews [get_property $pin slew_max_$edge]
  }
  set readable [expr {[finite [lindex $slews 0]] && [finite [lindex $slews 1]]}]
  if {!$readable && ($role eq "constant" ||
      ([get_property $pin direction] eq "output" && ![net_reaches_beyond [get_nets -quiet -of_objects $pin] $pin]))} {
    return [list - $own]
  }
  set slew [expr {$readable ? [tcl::mathfunc::max {*}$slews] : 0.0}]
  if {$slew <= 0.0 && $role ne "constant"} {
    fail "no slew at $name"
  }
  list [format %.4f $slew] $own
}

# Pins of the named instances that a SPEF connects to, and the ports that it lists
proc spef_connections {path instances} {
  set channel [open $path]
  set names {}
  set instance_pins {}
  set ports {}
  set in_map 0
  while {[gets $channel line] >= 0} {
    set head [string range $line 0 2]
    if {$head eq "*I "} {
      set colon [string first : $line]
      set space [string first " " $line $colon]
      lappend instance_pins [string range $line 3 $colon-1] [string range $line $colon+1 $space-1]
    } elseif {$head eq "*P "} {
      lappend ports [lindex [split $line] 1]
    } elseif {$in_map && [string is digit -strict [string index $line 1]]} {
      set space [string first " " $line]
      dict set names [string range $line 0 $space-1] [string range $line $space+1 end]
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {[string match {\*D_NET*} $line] || [string match {\*PORTS*} $line]} {
      set in_map 0
    }
  }
  close $channel
  set found {}
  foreach {instance pin} $instance_pins {
    if {[dict exists $names $instance]} {
      set instance [dict get $names $instance]
    }
    if {$instance in $instances} {
      dict set found $instance/$pin 1
    }
  }
  foreach port $ports {
    if {[dict exists $names $port]} {
      set port [dict get $names $port]
    }
    dict set found $port 1
  }
  return $found
}

# Whether a net reaches anything besides the given pin
proc net_reaches_beyond {net pin} {
  if {$net eq ""} {
    return 0
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return 1
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      return 1
    }
  }
  return 0
}

set start_ms [clock milliseconds]
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TAP_NETLIST FLAT_TOP_SPEF FLAT_TAP_SPEF
              FLAT_TOP_SDC FLAT_TAP_SDC FLAT_TAP_PORTS FLAT_INSTANCES FLAT_SOURCES FLAT_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set path_count 10
if {[info exists ::env(FLAT_PATHS)]} {
  set path_count $::env(FLAT_PATHS)
}
set out $::env(FLAT_OUT)
file mkdir $out
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TAP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_TAP_SPEF) $::env(FLAT_TOP_SDC) $::env(FLAT_TAP_SDC) $::env(FLAT_TAP_PORTS)] {
  need_file $path
}
set summary_file [open $out/summary.tsv w]
summary mode $mode
summary corner $corner
summary sources $::env(FLAT_SOURCES)
summary libraries [join $::env(FLAT_LIBS) " "]
summary top_netlist $::env(FLAT_TOP_NETLIST)
summary tap_netlist $::env(FLAT_TAP_NETLIST)
summary top_spef $::env(FLAT_TOP_SPEF)
summary tap_spef $::env(FLAT_TAP_SPEF)

# Partition's own port slews and output loads
set own_slews {}
set own_loads {}
set channel [open $::env(FLAT_TAP_PORTS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port direction slew load
  if {![string is double -strict $slew] || $slew <= 0.0} {
    fail "$::env(FLAT_TAP_PORTS) has no usable slew for $port"
  }
  dict set own_slews $port $slew
  if {$direction eq "output"} {
    if {![string is double -strict $load] || $load <= 0.0} {
      fail "$::env(FLAT_TAP_PORTS) has no usable load for $port"
    }
    dict set own_loads $port $load
  }
}
close $channel

# Libraries
foreach lib $::env(FLAT_LIBS) {
  checked_read "read_liberty [file tail $lib]" {} [list read_liberty $lib]
}

# Both levels' netlists
# Without a layout the design is linked from Liberty alone, which is all that timing needs. The link is
# checked by its result below rather than by its messages.
checked_read "read_verilog top" {} [list read_verilog $::env(FLAT_TOP_NETLIST)]
checked_read "read_verilog partition" {} [list read_verilog $::env(FLAT_TAP_NETLIST)]
if {[catch {link_design ostia_ddp} result]} {
  fail "link_design: $result"
}
set leaf_count 0
set empty_cells {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf]} {
    incr leaf_count
    if {[$instance liberty_cell] eq "NULL"} {
      lappend empty_cells [get_full_name $instance]
    }
  }
}
if {[llength $empty_cells]} {
  fail "[llength $empty_cells] instances have no Liberty cell, first [lrange $empty_cells 0 4]"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "ddp_tap" || [$cell is_leaf]} {
    fail "$instance is not a linked ddp_tap module"
  }
  summary cells_$instance [llength [get_cells $instance/*]]
}
summary leaf_cells $leaf_count
summary read_netlists_s [elapsed]

# Parasitics
# The flow's top netlist leaves out the antenna diodes that its SPEF still names, so their pins are the one
# known gap. The loss is each diode's pin capacitance.
set antenna_pins {has no (pin|node) ANTENNA_[0-9]+:A\.$}
set antenna_diodes {}
foreach line [checked_read "read_spef top" [list $antenna_pins] [list read_spef $::env(FLAT_TOP_SPEF)]] {
  regexp {(ANTENNA_[0-9]+):A} $line -> diode
  lappend antenna_diodes $diode
}
foreach instance $instances {
  checked_read "read_spef $instance" {} [list read_spef -path $instance $::env(FLAT_TAP_SPEF)]
}
summary spef_antenna_diodes_missing [llength [lsort -unique $antenna_diodes]]

# Annotation
# Unannotated drivers are accepted only where the pin drives nothing, such as the data outputs of the write
# ports of the two-port SRAMs.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set floating 0
set partial -1
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "unannotated driver $name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      fail "net [get_full_name $net] of driver $name has no parasitics"
    }
    incr floating
  }
}
if {$partial != 0} {
  fail "$partial drivers are partly annotated"
}
summary unannotated_floating_drivers $floating

# Boundary nets
# A net that crosses a partition's edge counts as annotated once either level's part is, so each part is
# looked up in its own SPEF.
set top_connections [spef_connections $::env(FLAT_TOP_SPEF) $instances]
set tap_connections [spef_connections $::env(FLAT_TAP_SPEF) {}]
set boundary_count 0
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    if {[net_reaches_beyond [get_nets -quiet -of_objects $pin] $pin]} {
      if {![dict exists $top_connections $name]} {
        fail "the top's SPEF has no parasitics for the net at $name"
      }
      incr boundary_count
    }
    if {[net_reaches_beyond [get_nets -quiet $name] $pin]} {
      if {![dict exists $tap_connections $port]} {
        fail "the partition's SPEF has no parasitics for the net at $name"
      }
      incr boundary_count
    }
  }
}
summary boundary_net_parts $boundary_count
summary read_parasitics_s [elapsed]

# Constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
checked_read "read_sdc" {} [list read_sdc $::env(FLAT_TOP_SDC)]
summary read_constraints_s [elapsed]

# Whole design
foreach {side name} {max setup min hold} {
  summary ${name}_wns [format %.3f [worst_slack -$side]]
  summary ${name}_tns [format %.3f [total_negative_slack -$side]]
}
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/hold.rpt
tee -quiet -variable text {check_setup -verbose}
set channel [open $out/check_setup.rpt w]
puts -nonewline $channel $text
close $channel
summary check_setup_warnings [llength [regexp -all -inline -line {^Warning: .*$} $text]]
summary timed_s [elapsed]

# Reference of the top's port delays
# The top's SDC takes it from the registers nearest the mean of every register that it sees, which in a flat
# run includes the partitions'. Its own sign-off sees only the top's registers, so both means are recorded.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lsearch $words -reference_pin] >= 0} {
    set pin [lindex $words end]
    summary reference_pin_$name [get_full_name $pin]
    summary reference_arrival_$name \
      [format %.3f [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
  }
  summary mean_arrival_top_$name [format %.3f [mean_arrival top $name]]
}

# Port budgets of the partition
# The budgets are taken from the partition's own SDC, evaluated for this mode with stand-ins for the
# commands that need a design. Commands that set no port delay, clock or exception are skipped.
set sandbox [interp create]
interp eval $sandbox [list set ::SIGNOFF_MODE $mode]
interp eval $sandbox {
  set ::clocks {}
  set ::uncertainty {setup 0.0 hold 0.0}
  set ::delays {}
  set ::setup_false {}
  set ::constant {}
  set ::clock_ports {}
  proc get_ports {patterns} { return $patterns }
  proc get_clocks {names} { return $names }
  proc all_clocks {} { return [dict keys $::clocks] }
  proc all_inputs {} { return {} }
  proc all_outputs {} { return {} }
  proc source {args} {}
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc set_case_analysis {value ports} { lappend ::constant {*}$ports }
  proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    dict set ::clocks $name [lindex $args [expr {[lsearch $args -period] + 1}]]
    lappend ::clock_ports {*}[lindex $args end]
  }
  proc set_clock_uncertainty {args} {
    foreach side {setup hold} {
      if {"-$side" in $args} {
        dict set ::uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
      }
    }
  }
  proc port_delay {direction arguments} {
    set clock ""
    set side ""
    set words {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr i]] }
        -reference_pin { incr i }
        -max { set side max }
        -min { set side min }
        default {
          if {![string match -* $word]} {
            lappend words $word
          }
        }
      }
    }
    lassign $words value ports
    foreach port $ports {
      dict set ::delays $port direction $direction
      dict set ::delays $port clock $clock
      dict set ::delays $port $side $value
    }
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
  proc set_false_path {args} {
    foreach end {-from -to} {
      if {"-setup" in $args && $end in $args} {
        lappend ::setup_false {*}[lindex $args [expr {[lsearch $args $end] + 1}]]
      }
    }
  }
  proc unknown {args} {}
}
set sdc_text [read [set channel [open $::env(FLAT_TAP_SDC)]]][close $channel]
if {[catch {interp eval $sandbox $sdc_text} result]} {
  fail "the partition's SDC could not be evaluated for its budgets: $result"
}
set tap_clocks [interp eval $sandbox {set ::clocks}]
set tap_uncertainty [interp eval $sandbox {set ::uncertainty}]
set tap_delays [interp eval $sandbox {set ::delays}]
set tap_setup_false [interp eval $sandbox {set ::setup_false}]
set tap_constant [interp eval $sandbox {set ::constant}]
set tap_clock_ports [interp eval $sandbox {set ::clock_ports}]
interp delete $sandbox
if {![dict size $tap_delays]} {
  fail "no port budgets found in $::env(FLAT_TAP_SDC)"
}

set groups {}
dict for {pattern budget} $tap_delays {
  dict lappend groups [port_group $pattern] $pattern
}

set origins {}
foreach instance $instances {
  dict for {group patterns} $groups {
    dict set origins $instance $group [group_origin $instance $patterns]
  }
}

# Pin roles
# Pins held by the partition's case analysis, and its clock pins, get no slew check. Their slews are still recorded.
set roles {}
foreach instance $instances {
  foreach {role patterns} [list constant $tap_constant clock $tap_clock_ports] {
    foreach pattern $patterns {
      set pins [get_pins -quiet $instance/$pattern]
      if {![llength $pins]} {
        fail "no pin $instance/$pattern"
      }
      foreach pin $pins {
        dict set roles [get_full_name $pin] $role
      }
    }
  }
}

# Each flat slack through a partition pin is split at the budget into the part on the top's side and the
# part on the partition's side, which add up to it for each edge. The clock uncertainty goes to the partition's
# side, where its SDC counts it.
set ports [open $out/ports.tsv w]
puts $ports [join {instance group pin direction clock period mean budget_max budget_min origin load_pf own_load_pf \
                     setup_flat setup_top setup_partition hold_flat hold_top hold_partition \
                     budgeted role slew_ns own_slew_ns} \t]
set means {}
foreach instance $instances {
  set covered {}
  dict for {pattern budget} $tap_delays {
    set direction [dict get $budget direction]
    set clock [dict get $budget clock]
    if {![dict exists $tap_clocks $clock]} {
      fail "the partition's SDC times $pattern on $clock, which it does not create"
    }
    set period [dict get $tap_clocks $clock]
    if {![dict exists $means $instance $clock]} {
      dict set means $instance $clock [mean_arrival $instance $clock]
    }
    set mean [dict get $means $instance $clock]
    set budget_max [expr {[dict exists $budget max] ? [dict get $budget max] : ""}]
    set budget_min [expr {[dict exists $budget min] ? [dict get $budget min] : ""}]
    set pins [get_pins -quiet $instance/$pattern]
    if {![llength $pins]} {
      fail "no pin $instance/$pattern"
    }
    set setup_false {}
    foreach false_pattern $tap_setup_false {
      foreach false_pin [get_pins -quiet $instance/$false_pattern] {
        lappend setup_false [get_full_name $false_pin]
      }
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set setup_budgeted [expr {$budget_max ne "" && $name ni $setup_false}]
      set setup_flat {}
      set setup_top {}
      set setup_partition {}
      set hold_flat {}
      set hold_top {}
      set hold_partition {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set required [get_property $pin required_max_$edge]
        if {$setup_budgeted && [finite $arrival] && [finite $required]} {
          lappend setup_flat [expr {$required - $arrival}]
          if {$direction eq "input"} {
            set point [expr {$mean + $budget_max}]
            lappend setup_top [expr {$point - $arrival}]
            lappend setup_partition [expr {$required - $point}]
          } else {
            set point [expr {$period + $mean - $budget_max}]
            set margin [dict get $tap_uncertainty setup]
            lappend setup_top [expr {$required + $margin - $point}]
            lappend setup_partition [expr {$point - $margin - $arrival}]
          }
        }
        set arrival [get_property $pin arrival_min_$edge]
        set required [get_property $pin required_min_$edge]
        if {$budget_min ne "" && [finite $arrival] && [finite $required]} {
          lappend hold_flat [expr {$arrival - $required}]
          if {$direction eq "input"} {
            set point [expr {$mean + $budget_min}]
            lappend hold_top [expr {$arrival - $point}]
            lappend hold_partition [expr {$point - $required}]
          } else {
            set point [expr {$mean - $budget_min}]
            set margin [dict get $tap_uncertainty hold]
            lappend hold_top [expr {$point + $margin - $required}]
            lappend hold_partition [expr {$arrival - $margin - $point}]
          }
        }
      }
      set port [string range $name [string length $instance/] end]
      set group [port_group $port]
      set origin [dict get $origins $instance $group]
      set row [list $instance $group $port $direction $clock $period [number $mean] \
                 [expr {$setup_budgeted ? $budget_max : "-"}] [expr {$budget_min ne "" ? $budget_min : "-"}] \
                 [expr {$origin eq "" ? "none" : $origin}]]
      if {$direction eq "output"} {
        lappend row [format %.4f [output_load $pin]] [own_load $pin]
      } else {
        lappend row - -
      }
      foreach values [list $setup_flat $setup_top $setup_partition $hold_flat $hold_top $hold_partition] {
        lappend row [number [lower $values]]
      }
      set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : "signal"}]
      lappend row yes $role {*}[pin_slews $pin $role]
      puts $ports [join $row \t]
      dict set covered $name 1
    }
  }

  # Pins without a budget in this mode
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[dict exists $covered $name]} {
      continue
    }
    set port [string range $name [string length $instance/] end]
    set direction [get_property $pin direction]
    set row [list $instance [port_group $port] $port $direction - - - - - -]
    if {$direction eq "output"} {
      lappend row [format %.4f [output_load $pin]] [own_load $pin]
    } else {
      lappend row - -
    }
    set role [expr {[dict exists $roles $name] ? [dict get $roles $name] : "signal"}]
    lappend row - - - - - - no $role {*}[pin_slews $pin $role]
    puts $ports [join $row \t]
  }
}
close $ports

# Clock means
dict for {instance clocks} $means {
  dict for {clock mean} $clocks {
    summary mean_arrival_${instance}_$clock [format %.3f $mean]
  }
}

# Setup and hold inside each copy: the worst check that ends at a cell of the instance, for the partition's own
# margin as the flat design leaves it
foreach instance $instances {
  set cells [get_cells $instance/*]
  foreach {side name} {max setup min hold} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $side -to $cells -group_path_count 1 -endpoint_path_count 1] {
      lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
      fail "no $name path ends inside $instance"
    }
    summary ${name}_inside_$instance [format %.3f [tcl::mathfunc::min {*}$slacks]]
  }
}

# Worst path through each instance's port group
set detail [open $out/ports.rpt w]
foreach instance $instances {
  dict for {group patterns} $groups {
    set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
    foreach {side name} {max setup min hold} {
      tee -quiet -variable text [list report_checks -through $pins -path_delay $side -group_path_count 1 \
                                   -format full_clock_expanded -digits 3]
      puts $detail "==== $instance $group $name"
      puts $detail $text
    }
  }
}
close $detail
summary total_s [elapsed]
close $summary_file
puts "flat timing: $mode $corner done"
