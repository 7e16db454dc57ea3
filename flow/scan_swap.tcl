set db [ord::get_db]
set block [ord::get_db_block]

# scan enable comes from the core side of the scan_en pad
set port_net [[$block findBTerm $scan_enable_port] getNet]
set scan_enable_net ""
foreach iterm [$port_net getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad]} {
    set scan_enable_net [[$pad findITerm p2c] getNet]
  }
}
if {$scan_enable_net eq ""} {
  error "scan swap: no pad drives the core side of $scan_enable_port"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_df* $master_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master_name]]
  if {$twin eq "NULL"} {
    error "scan swap: $master_name of $name has no scan twin"
  }

  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SCE] connect $scan_enable_net

  # the scan input loops back from the flop's own output until the chains are
  # stitched by location after global placement, since one tie net on every
  # flop would pull them together
  set loop_net [[$scan_inst findITerm Q] getNet]
  if {$loop_net eq "NULL" && [$scan_inst findITerm Q_N] ne "NULL"} {
    set loop_net [[$scan_inst findITerm Q_N] getNet]
  }
  if {$loop_net eq "NULL"} {
    error "scan swap: $name drives nothing"
  }
  [$scan_inst findITerm SCD] connect $loop_net
  incr swapped
}

puts "scan swap: $swapped flops to scan twins, SCE on [$scan_enable_net getName]"
puts "scan swap: kept as plain flops: [join $kept {, }]"
