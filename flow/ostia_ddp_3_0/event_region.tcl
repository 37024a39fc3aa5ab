# Placement region for the event unit beside its pins, once the macros are placed

# In 2.0 the event FIFO spread over 2 mm of the strip on both sides of the spine's foot, and at 6.667 ns its
# worst paths run from the ev_ready pin to the entries' clock gates and the FIFO's counters. Those gates and
# counters (EVENT_REGION_CELLS) now stay in the strip just east of the spine's foot, beside the event pins, in a
# region sized from their area. The entries' data registers follow their gated clocks and the read multiplexer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(6.0 * $dbu)}]
set core [$block getCoreArea]
set strip_top {}
set spine_east {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "ddp_tap"} {
    if {$strip_top eq {} || [$box yMin] < $strip_top} {
      set strip_top [$box yMin]
    }
  } elseif {$spine_east eq {} || [$box xMax] > $spine_east} {
    set spine_east [$box xMax]
  }
}
if {$strip_top eq {} || $spine_east eq {}} {
  utl::error FLW 3001 "No partition or score-line macro found for the event region."
}

set members {}
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set member 0
  foreach pattern $::env(EVENT_REGION_CELLS) {
    if {[string match $pattern $name]} {
      set member 1
    }
  }
  if {$member} {
    lappend members $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
}
if {[llength $members] == 0} {
  utl::error FLW 3002 "No instance matches EVENT_REGION_CELLS."
}

set x0 [expr {$spine_east + $halo}]
set y0 [$core yMin]
set y1 [expr {$strip_top - $halo}]
set width [expr {round($area / ($::env(EVENT_REGION_DENSITY) * ($y1 - $y0)))}]
set x1 [expr {min($x0 + $width, [$core xMax])}]
set region [odb::dbRegion_create $block event_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region event_group]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 3003 [format "Event region %.1f %.1f %.1f %.1f um: %d cells, %.0f um2 at %.2f" \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [llength $members] [expr {$area / $dbu / $dbu}] $::env(EVENT_REGION_DENSITY)]
