# Cells over the score-line macros onto the kernel channel's nearer edge, as post_resize.tcl of release 2.0 does

# A repeater put at its Steiner point over an upright macro went, once legalised, to the strip or the crossing,
# which left its net as long as before; set on the kernel channel's nearest edge, it stays mid-way.
proc ::move_off_score_lines {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(6.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "ddp_tap"} {
      lappend macros [$inst getBBox]
    }
  }
  set macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $macros]
  set channel_x0 [expr {[[lindex $macros 0] xMax] + $halo}]
  set channel_x1 [expr {[[lindex $macros 1] xMin] - $halo}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      if {$x >= [$macro xMin] - $halo && $x <= [$macro xMax] + $halo
          && $y >= [$macro yMin] - $halo && $y <= [$macro yMax] + $halo} {
        set target [expr {abs($x - $channel_x0) < abs($x - $channel_x1) ? $channel_x0 : $channel_x1 - [$box dx]}]
        $inst setLocation $target [$box yMin]
        incr moved
        break
      }
    }
  }
  return $moved
}
