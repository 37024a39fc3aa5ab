# Delivered constraints of one level and mode, written resolved or read back

# Environment: SDC_CORNERS, SDC_LIBS_<corner> and optionally SDC_SPEF_<corner>, SDC_LEFS (technology LEF first),
# SDC_NETLIST, SDC_TOP and SDC_TABLE, the port delays of the session that read the project's SDC.
# Writing: SDC_SOURCE (the project's SDC), SDC_MODE, optionally SDC_PERIOD, SDC_HEADER and SDC_OUT.
# Reading back: SDC_READ (the delivered SDC) and SDC_REWRITE, what that session holds, written again.
proc fail {message} {
  puts "sdc: $message"
  exit 1
}

# Read the constraints, print what the timer says and fail on any error or warning
proc read_constraints {path} {
  set status [catch {tee -quiet -variable text [list read_sdc $path]} result]
  puts -nonewline $text
  if {$status} {
    fail "read_sdc [file tail $path]: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {^\[(ERROR|WARNING)|^(Error|Warning)} $line]} {
      fail "read_sdc [file tail $path]: $line"
    }
  }
}

# Port delays as written by write_sdc
# The file is run in an empty interpreter, where the object commands return their names and every other command
# does nothing. Each delay gives one row per edge and side: direction, port, clock, clock edge, reference pin,
# other options, edge, side and value.
proc record_delay {direction args} {
  set edges {rise fall}
  set sides {min max}
  set clock -
  set clock_edge rise
  set reference -
  set options {}
  set values {}
  while {[llength $args]} {
    set args [lassign $args word]
    switch -- $word {
      -rise - -fall {
        set edges [string range $word 1 end]
      }
      -min - -max {
        set sides [string range $word 1 end]
      }
      -clock {
        set args [lassign $args clock]
      }
      -clock_fall {
        set clock_edge fall
      }
      -reference_pin {
        set args [lassign $args reference]
      }
      -add_delay {
      }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          lappend options $word
        } else {
          lappend values $word
        }
      }
    }
  }
  lassign $values delay ports
  if {[llength $values] != 2 || ![string is double -strict $delay]} {
    fail "set_${direction}_delay $values: no delay and ports"
  }
  foreach port $ports {
    foreach edge $edges {
      foreach side $sides {
        dict set ::delays [list $direction $port $clock $clock_edge $reference [join $options ,] $edge $side] \
          [format %.4f $delay]
      }
    }
  }
}

proc port_delays {path} {
  set ::delays {}
  set parser [interp create -safe]
  $parser eval {
    proc unknown {args} {}
    proc get_ports {args} { lindex $args end }
    proc get_pins {args} { lindex $args end }
    proc get_clocks {args} { lindex $args end }
    proc list {args} { concat {*}$args }
  }
  $parser alias set_input_delay record_delay input
  $parser alias set_output_delay record_delay output
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {$parser eval $text} result]} {
    fail "[file tail $path] can't be parsed: $result"
  }
  interp delete $parser
  set rows {}
  dict for {key value} $::delays {
    lappend rows [join [concat $key $value] \t]
  }
  return [lsort $rows]
}

# Ports with a delay, by direction
proc delayed_ports {rows direction} {
  set ports {}
  foreach row $rows {
    set fields [split $row \t]
    if {[lindex $fields 0] eq $direction} {
      dict set ports [lindex $fields 1] 1
    }
  }
  return [dict size $ports]
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# Commands of a written SDC, comments left out
proc commands {path} {
  lsort [lsearch -all -inline -not -regexp [read_lines $path] {^\s*(#|$)}]
}

set writing [info exists ::env(SDC_SOURCE)]
if {$writing && [info exists ::env(TIMING_VIEW)]} {
  fail "TIMING_VIEW is set, which would leave the port drivers out"
}

# Libraries, one set a corner
set corners $::env(SDC_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env(SDC_LIBS_$corner) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

if {$writing} {
  # Parasitics first, so that the reference register is chosen on the layout's clock arrivals
  foreach corner $corners {
    if {[info exists ::env(SDC_SPEF_$corner)] && $::env(SDC_SPEF_$corner) ne ""} {
      if {[llength $corners] > 1} {
        read_spef -corner $corner $::env(SDC_SPEF_$corner)
      } else {
        read_spef $::env(SDC_SPEF_$corner)
      }
    }
  }

  # Project's SDC in the mode and grade
  set ::SIGNOFF_MODE $::env(SDC_MODE)
  if {[info exists ::env(SDC_PERIOD)] && $::env(SDC_PERIOD) ne ""} {
    set ::CLK_PERIOD_NS $::env(SDC_PERIOD)
  }
  set ::clock_tree_built 1

  # Ports given a delay, counted as the SDC names them
  set ::given {input {} output {}}
  foreach direction {input output} {
    rename set_${direction}_delay ::sdc_set_${direction}_delay
    proc set_${direction}_delay {args} [string map [list DIRECTION $direction] {
      foreach port [lindex $args end] {
        dict set ::given DIRECTION [get_full_name $port] 1
      }
      uplevel 1 [list ::sdc_set_DIRECTION_delay {*}$args]
    }]
  }
  read_constraints $::env(SDC_SOURCE)

  # Resolved copy
  set written $::env(SDC_OUT).written
  write_sdc -no_timestamp $written
  set channel [open $::env(SDC_OUT) w]
  foreach line [split $::env(SDC_HEADER) \n] {
    puts $channel "# $line"
  }
  puts -nonewline $channel [join [read_lines $written] \n]\n
  close $channel
  file delete $written

  set rows [port_delays $::env(SDC_OUT)]
  set channel [open $::env(SDC_TABLE) w]
  foreach direction {input output} {
    set count [dict size [dict get $::given $direction]]
    if {[delayed_ports $rows $direction] != $count} {
      fail "[file tail $::env(SDC_OUT)] gives [delayed_ports $rows $direction] $direction ports a delay, the\
        project's SDC $count"
    }
    puts $channel "ports\t$direction\t$count"
  }
  puts -nonewline $channel [join $rows \n]\n
  close $channel
  set references {}
  foreach row $rows {
    lassign [split $row \t] direction port clock clock_edge reference
    dict set references "$clock $reference" 1
  }
  foreach reference [dict keys $references] {
    puts "reference of [lindex $reference 0]: [lindex $reference 1]"
  }
  puts "sdc: wrote [file tail $::env(SDC_OUT)], [delayed_ports $rows input] input and\
    [delayed_ports $rows output] output ports with delays, [llength $rows] delay rows"
  exit 0
}

# Read-back
# The session never sources the sign-off installation's file, and the SDC may source no file, as a chip's timer
# won't have it.
set delivered $::env(SDC_READ)
if {![file isfile $delivered] || [file size $delivered] == 0} {
  fail "missing or empty file $delivered"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    fail "the session already has $command"
  }
}
rename source ::sdc_source
proc source {args} {
  error "the SDC sources [lindex $args end], which a chip's timer may not have"
}
read_constraints $delivered
write_sdc -no_timestamp $::env(SDC_REWRITE)

# Port delays against the project's session
set expected {}
foreach row [read_lines $::env(SDC_TABLE)] {
  if {[regexp {^ports\t(\S+)\t(\d+)$} $row -> direction count]} {
    dict set given $direction $count
  } else {
    lappend expected $row
  }
}
set found [port_delays $::env(SDC_REWRITE)]
foreach direction {input output} {
  set want [dict get $given $direction]
  set have [delayed_ports $found $direction]
  puts "$direction ports with delays: $have, project's SDC $want"
  if {$have < $want} {
    fail "[file tail $delivered] gives $have $direction ports a delay, the project's SDC $want"
  }
}
set missing [lmap row $expected { if {$row in $found} continue; set row }]
set extra [lmap row $found { if {$row in $expected} continue; set row }]
foreach {label rows} [list "not in the read-back" $missing "not in the project's SDC" $extra] {
  foreach row [lrange $rows 0 9] {
    puts "$label: $row"
  }
}
if {[llength $missing] || [llength $extra]} {
  fail "[llength $missing] port delay rows of the project's SDC differ in [file tail $delivered], [llength $extra]\
    rows are new"
}

# Every other constraint
set written [commands $delivered]
set again [commands $::env(SDC_REWRITE)]
if {$written ne $again} {
  set lost [lmap line $written { if {$line in $again} continue; set line }]
  set gained [lmap line $again { if {$line in $written} continue; set line }]
  foreach line [lrange $lost 0 9] {
    puts "lost: $line"
  }
  foreach line [lrange $gained 0 9] {
    puts "gained: $line"
  }
  fail "[file tail $delivered] reads back as another set of constraints"
}
puts "sdc: [file tail $delivered] reads on its own, [llength $found] port delay rows as the project's SDC gives"
