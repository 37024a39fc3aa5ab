# SRAM places from the outline, found by instance path

source $::env(OBJECTS_DIR)/outline.tcl

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { ![dict exists $::ddp_tap_macro_places $name] } {
    utl::error FLW 9001 "Macro $name ([[$inst getMaster] getName]) has no place in the outline."
  }
  lassign [dict get $::ddp_tap_macro_places $name] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  incr placed
}

if { $placed != [dict size $::ddp_tap_macro_places] } {
  utl::error FLW 9002 "Placed $placed macros, the outline has [dict size $::ddp_tap_macro_places]."
}

# Channels kept for wires
foreach channel $::ddp_tap_routing_channels {
  create_blockage -region $channel
}
