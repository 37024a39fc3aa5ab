# Power grid of the half-rate top
source $::env(FLOORPLAN_TCL)

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 in strip and spine, TopMetal2 across the die
# The partitions own TopMetal1 over their outline, so the TopMetal1 straps stop at them.
# The TopMetal2 straps are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::floorplan(tm1,width) \
  -spacing $::floorplan(tm1,spacing) -pitch $::floorplan(tm1,pitch) \
  -offset $::floorplan(tm1,offset)
add_pdn_stripe -grid top -layer TopMetal2 -width $::floorplan(tm2,width) \
  -spacing $::floorplan(tm2,spacing) -pitch $::floorplan(tm2,pitch) \
  -offset $::floorplan(tm2,offset) -extend_to_boundary
# A via stack as wide as the TopMetal1 strap closes every vertical Metal2 and Metal4 track
# beneath it, so the stacks keep to two columns of cuts.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells {ddp_tap} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Score-line macros: upright, their Metal4 supply bars run east to west under the TopMetal1 straps, whose pitch
# puts a whole strap of each supply on every bar (floorplan.py)
define_pdn_grid -name score_lines -macro -cells [list $::floorplan(row_macro)] \
  -grid_over_boundary -starts_with POWER
add_pdn_connect -grid score_lines -layers {Metal4 TopMetal1}
