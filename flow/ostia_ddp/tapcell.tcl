# Rows around the macros
source $::env(FLOORPLAN_TCL)

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo

# The row channels are plain routing space: only their stretch across the spine keeps rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(spine) spine_x0 - spine_x1 -
set spine_x0 [expr { round(($spine_x0 + $halo) * $dbu) }]
set spine_x1 [expr { round(($spine_x1 - $halo) * $dbu) }]

foreach channel $::floorplan(row_channels) {
  lassign $channel - channel_y0 - channel_y1
  set channel_y0 [expr { round($channel_y0 * $dbu) }]
  set channel_y1 [expr { round($channel_y1 * $dbu) }]

  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $channel_y0 || [$box yMax] > $channel_y1 } {
      continue
    }
    if { [$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1 } {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set site_width [$site getWidth]
    set x0 [expr { max([$box xMin], $spine_x0) }]
    set x0 [expr { [$box xMin] + (($x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width }]
    set x1 [expr { min([$box xMax], $spine_x1) }]
    set sites [expr { ($x1 - $x0) / $site_width }]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_spine $site $x0 $y $orient HORIZONTAL $sites $site_width
    }
  }
}
