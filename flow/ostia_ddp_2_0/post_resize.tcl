# Long nets cut by repeaters, the repeaters moved into the kernel channel, then a buffer beside each partition pin
# The flow's estimate gave a 1.4 mm net from the strip to the spine crossing a 0.25 ns slew where sign-off's
# extraction, with 2.3 kOhm on it, found 0.71 ns against the 0.5 ns limit. No net of the spine runs longer than
# this length between repeaters.
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# A repeater put at its Steiner point over an upright macro went, once legalised, to the strip or the crossing,
# which left the net as long as before; set on the kernel channel's nearest edge, it stays mid-way.
# The macros' halo of the floorplan stage (MACRO_PLACE_HALO), which this stage no longer sees
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round(6.0 * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ddp_tap" } {
    lappend macros [$inst getBBox]
  }
}
set macros [lsort -command { apply {{a b} { expr { [$a xMin] - [$b xMin] } }} } $macros]
set channel_x0 [expr { [[lindex $macros 0] xMax] + $halo }]
set channel_x1 [expr { [[lindex $macros 1] xMin] - $halo }]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach macro $macros {
    if { $x >= [$macro xMin] - $halo && $x <= [$macro xMax] + $halo
         && $y >= [$macro yMin] - $halo && $y <= [$macro yMax] + $halo } {
      set target [expr { abs($x - $channel_x0) < abs($x - $channel_x1) ? $channel_x0 : $channel_x1 - [$box dx] }]
      $inst setLocation $target [$box yMin]
      incr moved
      break
    }
  }
}
utl::info FLW 2004 "$moved cells over the score-line macros moved to the kernel channel"

source [file dirname [info script]]/../ostia_ddp/partition_buffers.tcl
