# Slew and load at every port of ddp_tap timed alone with its own SDC, for comparison with the flat pins

proc fail {message} {
  puts "tap port slews: $message"
  exit 1
}

# Run a read and fail on any warning or error it prints
proc checked_read {step command} {
  set status [catch {tee -quiet -variable text $command} result]
  puts -nonewline $text
  if {$status} {
    fail "$step failed: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      fail "$step: $line"
    }
  }
}

foreach name {FLAT_MODE FLAT_LIBS FLAT_TAP_NETLIST FLAT_TAP_SPEF FLAT_TAP_SDC FLAT_TAP_PORTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TAP_NETLIST) $::env(FLAT_TAP_SPEF) $::env(FLAT_TAP_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
}

# Partition alone
foreach lib $::env(FLAT_LIBS) {
  checked_read "read_liberty [file tail $lib]" [list read_liberty $lib]
}
checked_read "read_verilog" [list read_verilog $::env(FLAT_TAP_NETLIST)]
if {[catch {link_design ddp_tap} result]} {
  fail "link_design: $result"
}
checked_read "read_spef" [list read_spef $::env(FLAT_TAP_SPEF)]
tee -quiet -variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  fail "drivers are partly annotated or the annotation report is unreadable"
}

# Own constraints
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
checked_read "read_sdc" [list read_sdc $::env(FLAT_TAP_SDC)]

# Port slews
set ports [get_ports *]
if {![llength $ports]} {
  fail "ddp_tap has no ports"
}
set rows {}
foreach port $ports {
  set name [get_full_name $port]
  set slews {}
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      fail "no $edge slew at port $name"
    }
    lappend slews $slew
  }
  # The load on an output: its wire and pins inside the partition, and the SDC's load outside
  set load -
  if {[get_property $port direction] eq "output"} {
    tee -quiet -variable text [list report_net -digits 4 [get_nets -of_objects $port]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?\s} $text -> low high]} {
      fail "no capacitance at port $name"
    }
    set load [format %.4f [expr {$high eq "" ? $low : $high}]]
  }
  lappend rows [list $name [get_property $port direction] [format %.4f [tcl::mathfunc::max {*}$slews]] $load]
}
set channel [open $::env(FLAT_TAP_PORTS) w]
puts $channel [join {port direction slew_ns load_pf} \t]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $channel [join $row \t]
}
close $channel
puts "tap port slews: $::env(FLAT_MODE) [llength $rows] ports"
