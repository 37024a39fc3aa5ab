# Release 3.0: useful skew on the history memory's read registers, then the partition's timing repair after the tree

# The 512x64 history macro gives its read data 6.77 ns after its clock at the slow corner with the 5% derate,
# more than the 6.667 ns cycle, and its read registers hold them with no logic in front. The tree clocks the macro
# about 0.7 ns ahead of those registers, which left +0.085 ns (run q30 tap_a); a delay cell in front of the
# registers' clock pins moves them later still. Their own paths onward had 1.6 ns to spare at that run.
set ::clock_tree_built 1
source $::env(DDP_TAP_SDC)
estimate_parasitics -placement

set skew_cell $::env(DDP_TAP_READ_SKEW_CELL)
set loads_by_net [dict create]
foreach inst [get_cells {u_history.u_sram.rd_data*}] {
  # Cells named after the registers by synthesis or repair (buffers, hold cells) have no clock pin
  set pin [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
  if { [llength $pin] == 0 } {
    continue
  }
  if { [llength $pin] != 1 } {
    utl::error FLW 9301 "[get_full_name $inst] has [llength $pin] clock pins."
  }
  dict lappend loads_by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set registers [llength [concat {*}[dict values $loads_by_net]]]
if { $registers != 64 } {
  utl::error FLW 9302 "Found $registers read registers of the history memory, not 64."
}
set index 0
set moved 0
dict for {net pins} $loads_by_net {
  insert_buffer -buffer_cell $skew_cell -load_pins $pins -buffer_name read_skew_$index -net_name read_skew_net_$index
  incr moved [llength $pins]
  incr index
}
utl::info FLW 9303 "Read skew: $moved registers behind $index cells of $skew_cell."
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
