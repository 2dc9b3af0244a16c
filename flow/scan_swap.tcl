# Swap every flop for its scan twin and put every clock gate's test enable on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 900 "scan_en has no net"
}

# flops
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} continue
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set new [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$new findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $new rename $name
  incr swapped
}

# clock gates
# Gates that synthesis inferred have their test enable tied low.
set rewired 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set sce [$inst findITerm SCE]
  set old [$sce getNet]
  if {$old eq $scan_en} continue
  $sce disconnect
  $sce connect $scan_en
  incr rewired
  if {$old ne "NULL"} {
    dict set ties [$old getName] $old
  }
}
dict for {name net} $ties {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

utl::info FLW 901 "scan swap: $swapped flops, $rewired clock gate test enables moved to scan_en"
