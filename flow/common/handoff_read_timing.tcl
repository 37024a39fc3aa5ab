# Read-back of hand-off views by static timing, one corner and mode a session

# Environment: READ_LIBS, READ_NETLISTS, READ_TOP, READ_SPEFS (pairs of instance path, or "-" for the top, and
# SPEF file), READ_SDC, READ_OUT and optionally READ_REMOVED, files that list the physical-only instances left out
# of the netlists, READ_HARNESS, a netlist whose top module's ports a harness takes around the Liberty cell
# READ_TOP, and READ_CLOCKS, a table of the clocks that the SDC made and their periods.
proc fail {message} {
  puts "timing read-back: $message"
  exit 1
}

# Run a read, print what it says and fail on an error
proc checked {step command} {
  set status [catch {tee -quiet -variable text $command} result]
  set ::last_text $text
  puts -nonewline $text
  if {$status} {
    fail "$step: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {^(\[ERROR|Error)} $line]} {
      fail "$step: $line"
    }
    if {[regexp {^\[WARNING} $line]} {
      incr ::warnings
    }
  }
}

set warnings 0
set out $::env(READ_OUT)
file mkdir $out
foreach path [concat $::env(READ_LIBS) $::env(READ_NETLISTS) $::env(READ_SDC)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
}

# Libraries
foreach lib $::env(READ_LIBS) {
  checked "read_liberty [file tail $lib]" [list read_liberty $lib]
}

# Netlists
# A harness instantiates a Liberty cell with the ports of the level's netlist, as the chip will.
set top $::env(READ_TOP)
set netlists $::env(READ_NETLISTS)
if {[info exists ::env(READ_HARNESS)] && $::env(READ_HARNESS) ne ""} {
  set channel [open $::env(READ_HARNESS)]
  set text [read $channel]
  close $channel
  set start [string first "module $top " $text]
  if {$start < 0} {
    set start [string first "module $top\(" $text]
  }
  set end [string first endmodule $text $start]
  if {$start < 0 || $end < 0} {
    fail "no module $top in $::env(READ_HARNESS)"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} [string range $text $start $end]]
  set ports {}
  foreach declaration $declarations {
    lappend ports [string trimright [lindex $declaration end] ";"]
  }
  set harness $out/${top}_harness.v
  set channel [open $harness w]
  puts $channel "module ${top}_harness ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
  }
  puts $channel "  $top u_$top ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  lappend netlists $harness
  set top ${top}_harness
}
foreach netlist $netlists {
  checked "read_verilog [file tail $netlist]" [list read_verilog $netlist]
}
checked "link_design $top" [list link_design $top]
set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf]} {
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
      fail "[get_full_name $instance] has no Liberty cell"
    }
  }
}
puts "linked $top: $leaves leaf instances"

# Parasitics
# The SPEF still names the pins of the physical-only cells, such as antenna diodes, that the netlist leaves out.
# A pin of any other instance that the netlist lacks means that the files describe different layouts.
set removed {}
if {[info exists ::env(READ_REMOVED)]} {
  foreach path $::env(READ_REMOVED) {
    set channel [open $path]
    foreach name [split [read $channel] \n] {
      dict set removed $name 1
    }
    close $channel
  }
}
set left_out 0
foreach {path spef} $::env(READ_SPEFS) {
  if {$path eq "-"} {
    checked "read_spef [file tail $spef]" [list read_spef $spef]
  } else {
    checked "read_spef -path $path [file tail $spef]" [list read_spef -path $path $spef]
  }
  foreach line [split $::last_text \n] {
    if {[regexp {message limit} $line]} {
      fail "read_spef [file tail $spef]: too many warnings to judge, $line"
    }
    if {[regexp {has no (?:pin|node) (\S+):\S+\.$} $line -> instance]} {
      if {![dict exists $removed [string map {\\ {}} $instance]]} {
        fail "read_spef [file tail $spef]: $line"
      }
      incr left_out
    }
  }
}

# Annotation
# A driver without parasitics passes only where its net reaches no input, such as the data outputs of the
# two-port SRAMs' write ports.
if {[llength $::env(READ_SPEFS)]} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set floating 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count] && $count > 0} {
      fail "$count drivers are partly annotated"
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        fail "unannotated driver $name is no pin"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        fail "net [get_full_name $net] of driver $name is loaded and has no parasitics"
      }
      incr floating
    }
  }
  puts "unannotated drivers without a load: $floating"
  puts "SPEF pins of physical-only cells left out: $left_out"
}

# Constraints and timing
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
checked "read_sdc [file tail $::env(READ_SDC)]" [list read_sdc $::env(READ_SDC)]
if {[info exists ::env(READ_CLOCKS)] && $::env(READ_CLOCKS) ne ""} {
  set channel [open $::env(READ_CLOCKS) w]
  foreach clock [all_clocks] {
    puts $channel "[get_name $clock]\t[format %.3f [get_property $clock period]]"
  }
  close $channel
}
report_checks -path_delay min_max -format summary > $out/summary.rpt
set channel [open $out/slack.tsv w]
foreach {side name} {max setup min hold} {
  set slack [worst_slack -$side]
  puts $channel "${name}_wns\t[format %.3f $slack]"
  puts "$name worst slack [format %.3f $slack] ns"
}
puts $channel "warnings\t$warnings"
close $channel
puts "timing read-back: pass, $warnings warnings"
