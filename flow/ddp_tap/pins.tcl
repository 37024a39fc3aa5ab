# Ports on the inner short edge (east in R0), facing the top's spine

# South to north: scan, sub-lane 1, framing and clock, sub-lane 0, ring. Each
# sub-lane's pixels and scores sit on the side of its count row.
set pin_order {
  {^scan_in\[} {^scan_out\[} {^scan_en$} {^test_mode$}
  {^tap_data\[(8|9|1[0-5])\]$} {^score_data\[[4-7]\]$}
  {^tap_valid$} {^tap_sol$} {^tap_ctrl\[}
  {^rst_n$} {^clk$}
  {^score_valid$} {^score_sol$}
  {^score_data\[[0-3]\]$} {^tap_data\[[0-7]\]$}
  {^ring_in_data\[} {^ring_in_valid$} {^ring_out_data\[} {^ring_out_valid$}
  {^ring_clk$} {^ring_rst_n$}
}
set pin_pitch 4.2
set pin_layer Metal3
set pin_length 0.8
set pin_width 0.2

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

# Centred on the edge, on Metal3 tracks
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr { [$die xMax] / double($dbu) - $pin_length / 2.0 }]
set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
set track 0.42
set first [expr { round(($middle - ([llength $ordered] - 1) * $pin_pitch / 2.0) / $track) * $track }]
set index 0
foreach name $ordered {
  set y [expr { $first + $index * $pin_pitch }]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}
