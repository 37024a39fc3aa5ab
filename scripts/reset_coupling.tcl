# Coupling on the top's reset nets: the nets that carry the wide rule, and an extraction that keeps couplings

# Environment: COUPLING_ODB (a routed top), COUPLING_NETS (list written or read), COUPLING_SPEF (output),
# COUPLING_RULES (the kit's extraction rules). With COUPLING_READ_NETS set, the list is taken as given, for a
# layout routed without the rule.
foreach name {COUPLING_ODB COUPLING_NETS COUPLING_SPEF COUPLING_RULES} {
  if {![info exists ::env($name)]} {
    puts "reset coupling: $name is not set"
    exit 1
  }
}
read_db $::env(COUPLING_ODB)
set block [ord::get_db_block]

if {![info exists ::env(COUPLING_READ_NETS)]} {
  set channel [open $::env(COUPLING_NETS) w]
  set count 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "reset_wide"} {
      puts $channel [$net getName]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    puts "reset coupling: no net carries the rule reset_wide in $::env(COUPLING_ODB)"
    exit 1
  }
}

extract_parasitics -ext_model_file $::env(COUPLING_RULES) -coupling_threshold 0.01
write_spef $::env(COUPLING_SPEF)
