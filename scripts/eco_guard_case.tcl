# One ECO guard on one database, clean or with a planted fault
# The guard's code is read from the stage's own script at run time and runs unchanged.

set case $::env(GUARD_CASE)
set stage $::env(GUARD_STAGE)
set fault $::env(GUARD_FAULT)
set out $::env(GUARD_OUT)
source [file join [file dirname [info script]] eco_guard_plant.tcl]

# Statement of the stage that starts at the first line matching start, runs to the first line matching until
# and ends where its braces close
proc stage_fragment {path start until} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set first [lsearch -regexp $lines $start]
  if {$first < 0} {
    error "guard: no line matching '$start' in $path"
  }
  set last [lsearch -regexp -start $first $lines $until]
  if {$last < 0} {
    error "guard: no line matching '$until' after line [expr {$first + 1}] of $path"
  }
  set text [join [lrange $lines $first $last] \n]
  while {![info complete $text]} {
    incr last
    if {$last >= [llength $lines]} {
      error "guard: statement from line [expr {$first + 1}] of $path does not close"
    }
    append text \n [lindex $lines $last]
  }
  puts "guard: $path lines [expr {$first + 1}]-[expr {$last + 1}]"
  puts $text
  return $text
}

proc run_fragment {path start until} {
  uplevel #0 [stage_fragment $path $start $until]
}

# Database and fault
read_db $::env(GUARD_DB)
set ::env(REPORTS_DIR) $out
set ::env(ECO_DRC_REPORT) [file join $out eco_route_drc.rpt]
set ::env(ECO_LOG) [file join $out eco_summary.log]
set block [ord::get_db_block]
set gate_net [[lindex [plant_gate_pin] 0] getNet]
if {$fault ne "none"} {
  puts "planted [plant_$fault]"
}

# Stage context: what the stage has set up when it reaches the guard
switch -glob $case {
  spares_* {
    source $::env(FLOW_HOME)/scripts/util.tcl
    set ::spare_nets {}
    run_fragment $stage {^proc route_spare_nets } {^proc route_spare_nets }
    run_fragment $stage {^set route_args } {^set route_args }
  }
  metal_* {
    source $::env(GUARD_PROCS)
    set ::env(METAL_ECO_BOTTOM_LAYER) Metal2
    set ::env(METAL_ECO_TOP_LAYER) Metal3
    set ::metal_eco_touched [list [$gate_net getName] {*}$::plant_touched]
    run_fragment $stage {^# Routing of the touched nets alone} {^metal_eco_route \$touched }
  }
  default {
    source $::env(GUARD_PROCS)
  }
}

# Guard
switch $case {
  spares_antenna {
    run_fragment $stage {^# Antennas: each repair needs another detailed route$} {FLW 9211}
  }
  spares_routing {
    run_fragment $stage {^# Every wire checked again, the held ones included$} {FLW 9212}
  }
  eco_antenna {
    run_fragment $stage {^if \{\[check_antennas\] != 0\} \{$} {FLW 92[24]1}
  }
  eco_routing {
    run_fragment $stage {^eco_detailed_route \$::env\(ECO_DRC_REPORT\)$} {^eco_detailed_route }
    run_fragment $stage {^if \{\[file size \$::env\(ECO_DRC_REPORT\)\] > 0\} \{$} {FLW 92[24]2}
  }
  metal_antenna {
    run_fragment $stage {^# Antennas: bridges on the allowed layers only} {FLW 9231}
  }
  metal_routing {
    run_fragment $stage {^# Every wire checked, the held ones included$} {FLW 9232}
  }
  default {
    error "guard: unknown case $case"
  }
}
puts "guard: $case passed"
