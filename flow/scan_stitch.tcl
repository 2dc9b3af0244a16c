# Scan chains by location: chain 0 the fabric domain, chains 1 to 7 the core domain

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

# scan flops by domain, synchronizer stages kept in pairs
# Flop names end in a tag of synthesis, such as $_DFF_PP0_, which the two
# stages need not share, so stages are matched without it.
set flops {}
foreach inst [$block getInsts] {
  # spare flops stay off the chains
  if {[string match spare_* [$inst getName]]} continue
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    regexp {^[^$]*} [$inst getName] register
    dict set flops $register $inst
  }
}
set units {fabric_clk {} core_clk {}}
dict for {register inst} $flops {
  if {[regexp {^(.*)stage2(.*)$} $register -> head tail] && [dict exists $flops "${head}stage1$tail"]} continue
  set unit [list $inst]
  if {[regexp {^(.*)stage1(.*)$} $register -> head tail] && [dict exists $flops "${head}stage2$tail"]} {
    lappend unit [dict get $flops "${head}stage2$tail"]
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {![dict exists $units $domain]} {
    utl::error FLW 930 "[$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain [list $x $y $unit]
}

# Serpentine order over horizontal bands, so that each chain stays local.
proc serpentine {units bands} {
  set box [[ord::get_db_block] getCoreArea]
  set band_height [expr {([$box yMax] - [$box yMin]) / double($bands)}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach unit $units {
      set y [lindex $unit 1]
      if {min($bands - 1, max(0, int(($y - [$box yMin]) / $band_height))) == $band} {
        lappend members $unit
      }
    }
    set members [lsort -integer -index 0 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

# Splits units into count chains of nearly equal flop counts.
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}[lindex $unit 2]
    incr done [llength [lindex $unit 2]]
    if {$done >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

set chains [split_chains [serpentine [dict get $units fabric_clk] 4] 1]
lappend chains {*}[split_chains [serpentine [dict get $units core_clk] 28] 7]

# stitch
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  # The scan output was tied low in the RTL. The tie goes once nothing else reads it.
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set iterms [$old getITerms]
    if {[llength $iterms] == 1} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 931 "scan chain $index: [llength $chain] flops"
  incr index
}
