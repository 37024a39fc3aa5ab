# Scan flip-flops in place of the plain ones

set block [ord::get_db_block]

# Scan twins of the kit's flip-flops
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  error "scan swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Flip-flops to swap
# Any other register cell would stay out of the chains, so it stops the flow. Clock gates and
# macros are left alone.
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [dict exists $scan_twins $master_name] } {
    lappend plain_flops $inst
  } elseif { [$master isCore] && [$master isSequential] && [$master findMTerm SCD] eq "NULL"
             && [$master findMTerm GCLK] eq "NULL" } {
    error "scan swap: [$inst getName] ($master_name) has no scan twin"
  }
}

# Swap, keeping every connection
# SI holds the flop's own output until the chains are stitched, so placement sees no extra net.
set db [ord::get_db]
foreach inst $plain_flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [$scan_flop findITerm Q]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
}

puts "scan swap: [llength $plain_flops] flip-flops now scan flip-flops"
