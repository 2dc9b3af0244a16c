# Release 1.3.1: the w flag of header bit 118, in the metal layers alone

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_START)
source $::env(ECO_LAYER_RC)
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Each lane's cone: two leaves of 13 complement taps, a third island that
# takes three true taps, two complements, w[31] and the header write, an
# optional repeater, and the nand2 at the macro pin.
set plan {
  0 {
    leaves {12 {4 5 6 7 8 9 10 11 12 13 14 15 16} 19 {0 2 3 17 19 21 22 23 24 25 26 27 28}}
    combine {29 true {1 18 20} complement {29 30}}
    write {_076880_ Y}
    repeaters {34}
    pin {48 u_obuf_hi.g_256x64.u_sram A_DIN[54]}
  }
  1 {
    leaves {36 {10 11 14 15 16 17 18 19 20 21 22 23 24} 38 {0 1 2 3 4 5 6 7 8 13 25 26 27}}
    combine {33 true {9 12 28} complement {29 30}}
    write {rebuffer12652 Y}
    repeaters {}
    pin {7 u_obuf_lo.g_256x64.u_sram A_DIN[54]}
  }
}

set max_fanout 8
set used {}
set touched {}

# net helpers
proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 970 "[$net getName] has no driver"
}

proc touch {net} {
  global touched
  if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}

# A tap of w[bit]: the flop's output, or the inverter of it that has room.
proc tap {lane bit polarity} {
  global block max_fanout
  set flop [$block findInst "u_formatter.clip\[$lane\]\[3\]\[$bit\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} { utl::error FLW 971 "no w register for lane $lane bit $bit" }
  set net [[$flop findITerm Q] getNet]
  if {$polarity eq "complement"} {
    set inverters {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend inverters [$inst getName]
      }
    }
    set net NULL
    foreach name [lsort $inverters] {
      set candidate [output_net [$block findInst $name]]
      if {[fanout $candidate] < $max_fanout} {
        set net $candidate
        break
      }
    }
    if {$net eq "NULL"} { utl::error FLW 972 "lane $lane w\[$bit\] has no inverter with room" }
  } elseif {[fanout $net] >= $max_fanout} {
    utl::error FLW 973 "lane $lane w\[$bit\] drives $max_fanout inputs already"
  }
  touch $net
  return $net
}

# The next free spare of a cell in an island, its inputs moved from the tie
# nets to the given nets (an input given as "tie" stays tied) and its output
# on a new net.
proc spare {island master inputs name} {
  global block used
  set island [format %02d [scan $island %d]]
  set candidates {}
  foreach candidate [$block getInsts] {
    set candidate_name [$candidate getName]
    if {[regexp "^spare_${island}_\\d+\$" $candidate_name] && [[$candidate getMaster] getName] eq $master
        && [lsearch -exact $used $candidate_name] < 0} {
      lappend candidates $candidate_name
    }
  }
  if {$candidates eq {}} { utl::error FLW 974 "island $island has no free $master" }
  set inst [$block findInst [lindex [lsort -dictionary $candidates] 0]]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$net eq "tie"} continue
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie*_lo [$tie getName]]} {
      utl::error FLW 975 "[$inst getName]/$pin is not tied"
    }
    $tie setDoNotTouch 0
    touch $tie
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $inputs [[$iterm getMTerm] getName]]} {
      utl::error FLW 976 "[$inst getName]/[[$iterm getMTerm] getName] is left tied"
    }
  }
  set output [odb::dbNet_create $block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  touch $output
  lappend used [$inst getName]
  return $output
}

# 13 complements to one net that is 1 when all 13 bits are zero
proc leaf {island nets name} {
  lassign $nets c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 c10 c11 c12
  set p1 [spare $island sg13g2_nand4_1 [list A $c0 B $c1 C $c2 D $c3] ${name}_p1]
  set p2 [spare $island sg13g2_nand3_1 [list A $c4 B $c5 C $c6] ${name}_p2]
  set p3 [spare $island sg13g2_nand2_1 [list A $c7 B $c8] ${name}_p3]
  set p4 [spare $island sg13g2_nand2_1 [list A $c9 B $c10] ${name}_p4]
  # o21ai with A2 tied low is a NAND2 of A1 and B1
  set p5 [spare $island sg13g2_o21ai_1 [list A1 $c11 A2 tie B1 $c12] ${name}_p5]
  set n1 [spare $island sg13g2_nor3_1 [list A $p1 B $p2 C $p3] ${name}_n1]
  set n2 [spare $island sg13g2_nor2_1 [list A $p4 B $p5] ${name}_n2]
  return [spare $island sg13g2_and2_1 [list A $n1 B $n2] ${name}_zero]
}

# timing of the macro pins before the change
set rcx_rules $::env(ECO_RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# slack at the macro pins on the router's extraction
proc pin_slacks {when} {
  global plan out rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/$when.spef
  read_spef $out/$when.spef
  file delete $out/$when.spef
  foreach lane [dict keys $plan] {
    lassign [dict get $plan $lane pin] island macro pin
    puts "ECO $when: slack at $macro/$pin [format %.3f [get_property [get_pins $macro/$pin] slack_max]] ns"
  }
}

pin_slacks before

foreach lane [dict keys $plan] {
  set lane_plan [dict get $plan $lane]
  set name eco_wflag$lane

  set zeros {}
  set index 0
  foreach {island bits} [dict get $lane_plan leaves] {
    set nets [lmap bit $bits { tap $lane $bit complement }]
    lappend zeros [leaf $island $nets ${name}_leaf$index]
    incr index
  }

  lassign [dict get $lane_plan combine] island - true - complement
  set write_pin [[$block findInst [lindex [dict get $lane_plan write] 0]] findITerm [lindex [dict get $lane_plan write] 1]]
  set write [$write_pin getNet]
  if {[fanout $write] >= $max_fanout} { utl::error FLW 977 "[$write getName] has no room" }
  touch $write
  lassign [lmap bit $complement { tap $lane $bit complement }] c29 c30
  lassign [lmap bit $true { tap $lane $bit true }] t0 t1 t2
  set w31 [tap $lane 31 true]
  set any_high [spare $island sg13g2_nand2_1 [list A $c29 B $c30] ${name}_any_high]
  set low_true [spare $island sg13g2_nor3_1 [list A $t0 B $t1 C $t2] ${name}_low_true]
  set any_low [spare $island sg13g2_nand3_1 [list A [lindex $zeros 0] B [lindex $zeros 1] C $low_true] ${name}_any_low]
  set positive_sign [spare $island sg13g2_inv_1 [list A $w31] ${name}_positive_sign]
  set flag [spare $island sg13g2_o21ai_1 [list A1 $any_low A2 $any_high B1 $positive_sign] ${name}_flag]
  set write_flag_n [spare $island sg13g2_nand2_1 [list A $flag B $write] ${name}_write_n]
  set signal [spare $island sg13g2_buf_4 [list A $write_flag_n] ${name}_out0]

  set index 1
  foreach island [dict get $lane_plan repeaters] {
    set signal [spare $island sg13g2_buf_4 [list A $signal] ${name}_out$index]
    incr index
  }

  # the pin's nand2 takes the place of the inverter that drives the pin
  lassign [dict get $lane_plan pin] island macro pin
  set pin_net [[[$block findInst $macro] findITerm $pin] getNet]
  set old_driver [driver $pin_net]
  if {![string match sg13g2_inv_* [[$old_driver getMaster] getName]]} {
    utl::error FLW 978 "$macro/$pin is not driven by an inverter"
  }
  set data_n [[$old_driver findITerm A] getNet]
  touch $data_n
  touch $pin_net
  set merged [spare $island sg13g2_nand2_1 [list A $data_n B $signal] ${name}_pin]
  set nand [driver $merged]
  [$old_driver findITerm Y] disconnect
  [$nand findITerm Y] disconnect
  [$nand findITerm Y] connect $pin_net
  odb::dbNet_destroy $merged
  set touched [lsearch -all -inline -not -exact $touched $merged]
  puts "ECO lane $lane: pin $macro/$pin now from [$nand getName], [$old_driver getName] left with an open output"
}

# A tie net left without a load keeps its tie cell, unrouted, so that the
# cell stays in the netlist as it was placed.
set emptied 0
foreach net $touched {
  if {[string match spare_*_tie*_lo [$net getName]] && [fanout $net] == 0} {
    incr emptied
  }
}

# The touched nets lose their wires. Every other net is held as special
# wiring of the same shapes, which the router works round and never moves
# (regular neighbours it would move to make way), with its own wire put
# aside until the route is done.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set route {}
foreach net $touched { dict set route [$net getName] 1 }
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $route [$net getName]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}

# the touched nets alone, on the change's layers
set_routing_layers -signal $::env(ECO_LAYERS)
foreach layer [split $::env(ECO_LAYERS) -] {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -output_drc $out/drc.rpt -verbose 0 -bottom_routing_layer $bottom -top_routing_layer $top

foreach {net wire} $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  $wire attach $net
}
puts "ECO held nets: [expr {[llength $held] / 2}]"
source $::env(ECO_ROUTE_LAYERS)

set stream [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream

# list of used spares and their connections
set stream [open $out/used_spares.csv w]
puts $stream "instance,cell,island,pins"
foreach name [lsort -dictionary $used] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $stream "$name,[[$inst getMaster] getName],[lindex [split $name _] 1],[join $pins { }]"
}
close $stream

set stream [open $out/touched_nets.txt w]
foreach net $touched { puts $stream [$net getName] }
close $stream

# timing of the new paths
pin_slacks after
report_checks -through [get_nets eco_wflag0_out*] -format full -fields {cap slew fanout} -digits 3
report_checks -through [get_nets eco_wflag1_out*] -format full -fields {cap slew fanout} -digits 3
report_worst_slack -max -digits 3

puts "ECO spares used: [llength $used], nets rerouted: [llength $touched], tie nets left without a load: $emptied"
puts "ECO router violations: $violations"
if {$violations} {
  utl::error FLW 979 "$violations router violations after the change"
}

write_db $out/6_1_fill.odb
