# Nets between the two stages of every synchroniser
# In the smaller outline, timing-driven placement buffered the net between the stages of the ring
# reset's synchroniser, which shortens its settling time and left the scan stitch without a pair.
# The nets are kept from repair from the floorplan on, and unlocked only while the stitch joins them.
proc ::synchroniser_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![regexp {_sync\.(first_stage|stages\[0\])(\[|\$|$)} $name] } {
      continue
    }
    set output [$inst findITerm Q]
    if { $output ne "NULL" } {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

proc ::keep_synchroniser_nets { keep } {
  set nets [::synchroniser_nets]
  foreach net $nets {
    $net setDoNotTouch $keep
  }
  return [llength $nets]
}
