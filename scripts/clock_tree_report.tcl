# Core clock tree by part: trunk above the root gates, each root and SRAM gate's subtree, free sinks

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{256x32,256x64,64x64}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set stage [string index [file tail $::env(CLOCK_ODB)] 0]
if {$stage >= 6 && [file exists [file rootname $::env(CLOCK_ODB)].spef]} {
  read_spef [file rootname $::env(CLOCK_ODB)].spef
} elseif {$stage == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]

# walk from the port; part is "trunk" above any gate, else the gate that
# starts the subtree (a root or SRAM gate), and depth counts gates
set parts [dict create]
set pending [list [list [$block findNet core_clk] trunk 0]]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net part depth
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$part eq "trunk" && ([regexp {u_cg_[a-z0-9]+\.u_cell$} $name] || [regexp {u_cg_sram\.u_cell$} $name])} {
        dict lappend parts trunk.gates $pin
        lappend pending [list $output $name [expr {$depth + 1}]]
      } else {
        dict lappend parts $part.leaf_gates $pin
        set below [expr {$part eq "trunk" ? "behind leaf gates on the trunk" : $part}]
        if {$output ne "NULL"} {
          lappend pending [list $output $below [expr {$depth + 1}]]
        }
      }
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master] && [[$iterm getMTerm] getName] eq "A"} {
      dict lappend parts $part.buffers $master
      set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output $part $depth]
      }
    } else {
      dict lappend parts $part.sinks $pin
    }
  }
}

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max_rise]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc count_masters {masters} {
  set counts [dict create]
  foreach master $masters {
    dict incr counts [regsub {^sg13g2_} $master ""]
  }
  set words {}
  foreach master [lsort [dict keys $counts]] {
    lappend words "$master [dict get $counts $master]"
  }
  return [join $words ", "]
}

set names {trunk}
foreach key [dict keys $parts *.buffers] {
  lappend names [string range $key 0 end-8]
}
foreach key [dict keys $parts *.sinks] {
  lappend names [string range $key 0 end-6]
}
set names [lsort -unique $names]

# latency and skew over the register and macro clock pins of each part
puts $out [format "%-44s %7s %7s %7s %8s %8s %7s %8s  %s" part buffers gates sinks lat_min lat_max skew slew_max cells]
foreach part $names {
  set buffers [expr {[dict exists $parts $part.buffers] ? [dict get $parts $part.buffers] : {}}]
  set sinks [expr {[dict exists $parts $part.sinks] ? [dict get $parts $part.sinks] : {}}]
  set gates [expr {[dict exists $parts $part.leaf_gates] ? [dict get $parts $part.leaf_gates] : {}}]
  if {$part eq "trunk"} {
    set gates [concat [dict get $parts trunk.gates] $gates]
  }
  lassign [arrival_range $sinks] low high
  puts $out [format "%-44s %7d %7d %7d %8.3f %8.3f %7.3f %8.3f  %s" $part [llength $buffers] [llength $gates] \
    [llength $sinks] $low $high [expr {$high - $low}] [worst_slew [concat $sinks $gates]] [count_masters $buffers]]
}

# root and SRAM gates' own arrival
puts $out ""
foreach pin [dict get $parts trunk.gates] {
  puts $out [format "gate %-48s arrival %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise]]
}

# registers of all subtrees
set all_sinks {}
foreach key [dict keys $parts *.sinks] {
  set all_sinks [concat $all_sinks [dict get $parts $key]]
}
lassign [arrival_range $all_sinks] low high
puts $out [format "all register and macro clock pins: %d, latency %.3f to %.3f ns, slow corner" [llength $all_sinks] $low $high]
close $out
