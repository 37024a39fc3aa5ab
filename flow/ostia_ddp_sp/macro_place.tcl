# Partitions and single-port score-line macros on their floorplan slots
source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]
set filled {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [$master getName]

  if {$cell eq "ddp_tap" && [regexp {(^|[./])u_tap([0-3])$} $name -> _ index]} {
    set slot tap,$index
  } elseif {$cell eq $::floorplan(row_macro) && [regexp {(^|[./])u_kernel[./]u_row([01])[./]} $name -> _ index]} {
    set slot row,$index
  } else {
    utl::error FLW 4001 "Macro $name ($cell) has no slot in the floorplan."
  }
  if {$slot in $filled} {
    utl::error FLW 4002 "Two macros claim the floorplan slot $slot."
  }
  lappend filled $slot

  lassign $::floorplan($slot) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 4003 "$name at ($x, $y) $orient"
}

foreach slot {tap,0 tap,1 tap,2 tap,3 row,0 row,1} {
  if {$slot ni $filled} {
    utl::error FLW 4004 "No macro found for the floorplan slot $slot."
  }
}
