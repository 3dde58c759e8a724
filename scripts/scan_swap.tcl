# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each flop
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters [dict values $twins]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Stop on flops without a twin
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master] && ![dict exists $twins $master] && $master ni $scan_masters} {
    lappend unknown "[$inst getName] ($master)"
  }
}
if {[llength $unknown]} {
  error "scan_swap: no scan twin for [join $unknown {, }]"
}

# Swap flops, keeping names and connections
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  dict incr swapped $master
}
dict for {master count} $swapped {
  puts "scan_swap: $count $master to [dict get $twins $master]"
}

# Join every clock gate's test enable to scan_en
# Synthesis ties SCE low, which would stop the gated registers in shift.
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set sce [$inst findITerm SCE]
  set old [$sce getNet]
  if {$old eq $scan_en} {
    continue
  }
  if {$old ne "NULL"} {
    $sce disconnect
    if {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $sce connect $scan_en
  incr joined
}
puts "scan_swap: $joined clock gates joined to scan_en"
