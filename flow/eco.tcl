# Timing ECO on the routed database, with a local placement and reroute

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $results/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The sign-off times the slow corner with 1.12 times the extracted
# capacitance and the fast corner with 0.88 (as in layer_rc.tcl). The timer
# takes no such factor, so the SPEF is copied once for each corner with its
# capacitances scaled.
proc scale_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      regexp {^\*\S+} $line section
      if {$section eq "*D_NET" && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
        set line $head[format %.6g [expr {$value * $scale}]]
      }
    } elseif {$section eq "*CAP" && [regexp {^(\d+\s.*\s)(\S+)$} $line -> head value]} {
      set line $head[format %.6g [expr {$value * $scale}]]
    }
    puts $output $line
  }
  close $input
  close $output
}

proc extract_corners {} {
  set spef $::env(OBJECTS_DIR)/6_1_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $spef $spef.$corner $scale
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  file delete $spef
}

proc port_hold_slack {side ports corner} {
  get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -corner $corner $side $ports] 0] slack
}

proc worst_endpoint {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -corner $corner] 0]
  get_full_name [get_property $path endpoint]
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set port_hold [expr {min([port_hold_slack -from [all_inputs] $corner], [port_hold_slack -to [all_outputs] $corner])}]
    puts [format "ECO %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f), port hold %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $port_hold]
    puts "ECO $label $corner: worst setup at [worst_endpoint max $corner], worst hold at [worst_endpoint min $corner]"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc timing_violations {} {
  set count 0
  foreach corner $::env(CORNERS) {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
      incr count
    }
  }
  return $count
}

# timing as routed
# The port budgets count from the register nearest the mean clock arrival of
# the built tree, so the constraints come after the parasitics, as in the
# sign-off. Read before them, the reference was picked on arrivals without
# wires and input hold moved by 47 ps.
extract_corners
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
report_slack before
report_checks -path_delay min -from [all_inputs] -corner fast -format full_clock_expanded -digits 3
report_checks -path_delay min -to [all_outputs] -corner fast -format full_clock_expanded -digits 3

# Timing repair after global routing can move a port's loads off its input
# buffer, which leaves logic on the port. Each such port gets a buffer again.
proc unbuffered_inputs {} {
  set ports {}
  set block [ord::get_db_block]
  foreach port [all_inputs -no_clocks] {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp"} {
        lappend ports [$net getName]
        break
      }
    }
  }
  return $ports
}

set unbuffered [unbuffered_inputs]
puts "ECO: [llength $unbuffered] input ports with logic on them: $unbuffered"

# The tree builder hangs clock gates on a clock port beside the tree's first
# buffers, which can take the port over the kit's fanout limit of 8 (the
# fabric clock drove the FIFO's eight entry gates and three buffers). The
# gates of such a port go behind a buffer of their own, at their centre.
proc crowded_clock_ports {} {
  set ports {}
  set block [ord::get_db_block]
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $data_inputs} continue
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set loads 0
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq "sg13g2_antennanp"} continue
      incr loads
      if {[string match sg13g2_slgcp_* $master]} {
        lappend gates $iterm
      }
    }
    if {$loads > 8 && [llength $gates] > 1} {
      lappend ports [list [$net getName] $gates]
    }
  }
  return $ports
}

set crowded [crowded_clock_ports]
puts "ECO: [llength $crowded] clock ports over the fanout limit: [lmap entry $crowded {lindex $entry 0}]"

set limits_missed [limit_violations]
if {$limits_missed + [timing_violations] + [llength $unbuffered] + [llength $crowded] == 0} {
  puts "ECO: no setup, hold, slew, capacitance or fanout violation, database written unchanged"
  write_db $results/6_1_fill.odb
  exit
}

# cells and connections before the repair
# Decap and fill come out, so that the repair finds sites. Each decap
# whose sites stay free goes back to its place before the reroute, since
# the router already kept clear of it there.
set block [ord::get_db_block]
set decaps {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
    lappend decaps [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# repairs
# Design repair runs only on a missed limit, since it also buffers nets
# against crosstalk, which no limit asks for. Hold repair pads only the ends
# that miss. Otherwise it keeps slack in hand at every end that meets hold
# narrowly, 240 buffers where five ends missed.
global_route -start_incremental
foreach port $unbuffered {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name port_buffer
}
foreach entry $crowded {
  lassign $entry port gates
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count [llength $gates]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name ${port}_gates -net_name ${port}_gates]
  puts "ECO: $count clock gates of $port behind [get_full_name $buffer] at $location"
}
if {$limits_missed > 0} {
  repair_design
}
repair_timing -setup -skip_cell_moves -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves

# Only new and resized cells move, so every other cell is locked while the
# changed ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and nets
set added 0
set resized 0
set moved 0
set touched [dict create]
set added_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  } else {
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$before ne [cell_state $inst]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO: $added cells added, $resized resized, $removed removed, $moved moved, [dict size $touched] nets to route again"
dict for {master count} $added_masters {
  puts "ECO: added $count $master"
}

# decap back where no new or changed cell stands
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
foreach decap $decaps {
  lassign $decap name master x y orient
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $changed_boxes {
    lassign $box left bottom right top
    if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
      set free 0
      break
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "ECO: [llength $decaps] decap cells lifted, $restored put back"

# local reroute
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/6_1_eco_drc.rpt -verbose 1
  set stream [open $reports/6_1_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "ECO: $markers router violations after detailed routing"
} else {
  puts "ECO: the repairs changed nothing, the routing stays as it was"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing after the ECO
extract_corners
report_slack after
write_db $results/6_1_fill.odb
