# Partitions and score-line macros on their floorplan slots
source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set filled {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]

  if { $cell == "ddp_tap" && [regexp {(^|[./])u_tap([0-3])$} $name -> _ index] } {
    set slot tap,$index
  } elseif { [string match "RM_IHPSG13_2P_256x32_*" $cell]
             && [regexp {(^|[./])u_kernel[./]u_row([01])[./]} $name -> _ index] } {
    set slot row,$index
  } else {
    utl::error FLW 901 "Macro $name ($cell) has no slot in the floorplan."
  }
  if { [lsearch -exact $filled $slot] >= 0 } {
    utl::error FLW 902 "Two macros claim the floorplan slot $slot."
  }
  lappend filled $slot

  lassign $::floorplan($slot) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "$name at ($x, $y) $orient"
}

foreach slot {tap,0 tap,1 tap,2 tap,3 row,0 row,1} {
  if { [lsearch -exact $filled $slot] < 0 } {
    utl::error FLW 904 "No macro found for the floorplan slot $slot."
  }
}
