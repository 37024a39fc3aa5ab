# Timing view of the top for one mode and corner, from both levels' netlists and parasitics

# Environment: VIEW_LIBS, VIEW_SDC, VIEW_MODE, VIEW_TOP_NETLIST, VIEW_TAP_NETLIST, VIEW_TOP_SPEF, VIEW_TAP_SPEF,
# VIEW_INSTANCES, VIEW_ASYNC_PORTS, VIEW_LIB, VIEW_ASYNC_LIB and optionally VIEW_PERIOD. One corner a session, as
# for the partition's views.
proc fail {message} {
  puts "view: $message"
  exit 1
}

foreach name {TIMING_VIEW VIEW_LIBS VIEW_SDC VIEW_MODE VIEW_TOP_NETLIST VIEW_TAP_NETLIST VIEW_TOP_SPEF VIEW_TAP_SPEF
              VIEW_INSTANCES VIEW_ASYNC_PORTS VIEW_LIB VIEW_ASYNC_LIB} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Both levels
# The partition's own views leave out what its flow-mode constraints leave out, such as the setup of its chain
# inputs, so the top's view is taken through the partitions' gates, as flat timing sees them.
read_verilog $::env(VIEW_TOP_NETLIST)
read_verilog $::env(VIEW_TAP_NETLIST)
link_design ostia_ddp
read_spef $::env(VIEW_TOP_SPEF)
foreach instance $::env(VIEW_INSTANCES) {
  read_spef -path $instance $::env(VIEW_TAP_SPEF)
}

# Constraints of the mode
# The mode's case analysis must shape the view: a Liberty cell cannot pass the chip's constants on to the gates
# inside it, so one view written with the test controls free holds the paths of both modes at once.
set ::SIGNOFF_MODE $::env(VIEW_MODE)
if {[info exists ::env(VIEW_PERIOD)] && $::env(VIEW_PERIOD) ne ""} {
  set ::CLK_PERIOD_NS $::env(VIEW_PERIOD)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name ostia_ddp $::env(VIEW_LIB)

# Asynchronous resets
# The SDC bounds each reset pin to its synchronisers, and in shift mode to every register, with set_max_delay
# -ignore_clock_latency. A view's check counts from the clock pin net of the tree's latency, which that bound never
# adds back, so these pins' checks are written again with the clocks ideal, to replace those of the first view
# (scripts/view_merge.py).
foreach port $::env(VIEW_ASYNC_PORTS) {
  if {[get_ports -quiet $port] eq ""} {
    fail "no port $port"
  }
  if {[llength [get_property [get_ports $port] clocks]]} {
    fail "$port has a port delay, which an asynchronous reset must not have"
  }
}
unset_propagated_clock [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_ASYNC_LIB)]] -cell_name ostia_ddp \
  $::env(VIEW_ASYNC_LIB)
puts "view: $::env(VIEW_MODE) written"
