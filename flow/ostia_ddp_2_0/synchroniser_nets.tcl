# Nets between the two stages of every synchroniser
# In the smaller outline, timing-driven placement buffered the net between the stages of the ring
# reset's synchroniser, which shortens its settling time and left the scan stitch without a pair.
# The nets are kept from repair from the floorplan on, and unlocked only while the stitch joins them.
# Kept, the net then ran 1.7 mm, from a first stage by the ring_rst_n pin to a second stage among the
# resets' loads, and broke the slew limit: global placement is followed by moving each first stage onto
# its second stage, which detailed placement sets beside it.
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

proc ::gather_synchronisers {} {
  set moved 0
  foreach net [::synchroniser_nets] {
    set first [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      set second [$iterm getInst]
      if { $second ne $first && [[$iterm getMTerm] getName] eq "D" } {
        lassign [$second getLocation] x y
        $first setLocation $x $y
        incr moved
      }
    }
  }
  return $moved
}
