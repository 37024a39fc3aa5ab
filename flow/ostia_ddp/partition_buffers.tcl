# A buffer beside every partition pin
# The partition is closed against a buf_2 at each input and 15 fF at each output (constraints/ddp_tap.sdc).
# Without a top cell at the pin, the top's long wires gave its pins up to 0.53 ns of slew and 125 fF of load,
# so each signal pin gets a buffer of its own just outside the partition's edge. The static test controls and
# the clocks are left out: the first two carry no budget, the clocks belong to the tree.

set pin_buffer_cell sg13g2_buf_4
set pin_buffer_offset 4.0
set pin_buffer_skipped {clk ring_clk scan_en test_mode}

proc pin_outward {inst iterm offset} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 9201 "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gaps [list \
    [expr {$x - [$box xMin]}] west \
    [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south \
    [expr {[$box yMax] - $y}] north]
  set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set step [expr {round($offset * $dbu)}]
  switch $edge {
    west { set x [expr {[$box xMin] - $step}] }
    east { set x [expr {[$box xMax] + $step}] }
    south { set y [expr {[$box yMin] - $step}] }
    north { set y [expr {[$box yMax] + $step}] }
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set block [ord::get_db_block]
set pin_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ddp_tap"} {
    continue
  }
  set inst_name [$inst getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || $pin in $pin_buffer_skipped} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 9202 "$inst_name/$pin is not connected."
    }
    regsub -all {[\[\]]} $pin _ tag
    set name pin_buffer_${inst_name}_$tag
    set location [pin_outward $inst $iterm $pin_buffer_offset]
    if {[$mterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $pin_buffer_cell -load_pins [get_pins $inst_name/$pin] \
        -location $location -buffer_name $name -net_name ${name}_net]
    } else {
      set buffer [insert_buffer -buffer_cell $pin_buffer_cell -net [get_nets [$net getName]] \
        -location $location -buffer_name $name -net_name ${name}_net]
    }
    lappend pin_buffers $buffer
  }
}
foreach buffer $pin_buffers {
  set_dont_touch $buffer
}
utl::info FLW 9203 "Partition pins: [llength $pin_buffers] buffers."
