# Scan swap: every flop becomes its scan twin, with SCE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flops
# The twin takes the flop's name, so that registers keep their names.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}.unscanned"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Clock gates
# Synthesis ties the test enable of the gates that it infers low, and scan
# needs them open while shifting.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  set tied [expr {$net eq "NULL"}]
  if {!$tied} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied 1
      }
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr opened
  }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: $swapped flops, $opened inferred clock gates on scan_en"
