# Ports at the north end of the inner short edge (east in R0), beside the top's row channel

# North to south: clock, sub-lane 0, framing, reset, sub-lane 1, ring, scan. The
# mirrored copies bring this end to the crossing of the spine and the row channel,
# so the clock and pixel pins of all four copies meet there, near and far copies
# alike. Each sub-lane's pixels and scores stay on the side of its count row.
set pin_order {
  {^clk$}
  {^tap_data\[[0-7]\]$} {^score_data\[[0-3]\]$}
  {^tap_valid$} {^tap_sol$} {^tap_ctrl\[}
  {^score_valid$} {^score_sol$}
  {^rst_n$}
  {^tap_data\[(8|9|1[0-5])\]$} {^score_data\[[4-7]\]$}
  {^ring_clk$} {^ring_rst_n$}
  {^ring_in_data\[} {^ring_in_valid$} {^ring_out_data\[} {^ring_out_valid$}
  {^scan_en$} {^test_mode$} {^scan_in\[} {^scan_out\[}
}
# Pitch of five Metal3 tracks (2.1 um)
set pin_tracks 5
set pin_layer Metal3
set pin_length 0.8
set pin_width 0.2
set corner_clearance 5.0

proc bit_index { name } {
  if { [regexp {\[(\d+)\]$} $name -> bit] } {
    return $bit
  }
  return 0
}

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" } {
    lappend ports [$bterm getName]
  }
}

set ordered {}
foreach pattern $pin_order {
  set group [lsearch -all -inline -regexp $ports $pattern]
  set group [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $group]
  foreach name $group {
    if { [lsearch -exact $ordered $name] < 0 } {
      lappend ordered $name
    }
  }
}
foreach name $ports {
  if { [lsearch -exact $ordered $name] < 0 } {
    utl::error FLW 9003 "Port $name has no place in the pin order."
  }
}

# Down from the north end, on Metal3 tracks
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr { [$die xMax] / double($dbu) - $pin_length / 2.0 }]
set north [expr { [$die yMax] / double($dbu) }]
set track 0.42
set first [expr { int(floor(($north - $corner_clearance) / $track)) }]
set last [expr { $first - ([llength $ordered] - 1) * $pin_tracks }]
if { $last * $track < [$die yMin] / double($dbu) + $corner_clearance } {
  utl::error FLW 9004 "The [llength $ordered] ports do not fit on the east edge."
}
set index 0
foreach name $ordered {
  set y [expr { ($first - $index * $pin_tracks) * $track }]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}
