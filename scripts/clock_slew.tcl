# Transition limits that bind the clock tree, and the slew at every tree pin, for sta

foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design moraine_tnl
read_spef $::env(SLEW_SPEF)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# limits as the timer holds them
# The SDC is written back so that limits set through variables, loops or
# sourced files are seen in one form.
set written $::env(SLEW_OUT).sdc
write_sdc $written
set design_limit {}
set clock_limits [dict create]
set pin_limits {}
set source [open $written]
foreach line [split [read $source] "\n"] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> rest]} {
    continue
  }
  set data_only [regexp -- {-data_path} $rest]
  regexp {(?:^|\s)([0-9.]+)\s} $rest -> value
  puts "SLEW SDC $line"
  if {[regexp {\[current_design\]} $rest]} {
    lappend design_limit $value
  } elseif {[regexp {\[get_clocks \{?([^\]\}]+)\}?\]} $rest -> names]} {
    if {!$data_only} {
      foreach name $names {
        dict lappend clock_limits $name $value
      }
    }
  } elseif {[regexp {\[get_(pins|ports) \{?([^\]\}]+)\}?\]} $rest -> kind names]} {
    foreach name $names {
      lappend pin_limits [list $kind $name $value]
    }
  }
}
close $source

# clock tree pins, from each clock source to the register and macro clock pins
proc tree_pins {source_pin} {
  set seen [dict create]
  set front [list $source_pin]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      dict set seen [get_full_name $driver] $driver
      # A port's pin belongs to no instance, so its net is found by name.
      if {[get_property $driver is_port]} {
        set net [get_nets -quiet [get_full_name $driver]]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name $load
        set cell [get_cells -of_objects $load]
        set gate [string match "*lgcp*" [get_property $cell ref_name]]
        if {[get_property $load is_clock] && !$gate} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          lappend next $output
        }
      }
    }
    set front $next
  }
  return [dict values $seen]
}

set binding 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set limits $design_limit
  if {[dict exists $clock_limits $name]} {
    lappend limits {*}[dict get $clock_limits $name]
  }
  set pins {}
  foreach source [get_property $clock sources] {
    lappend pins {*}[tree_pins $source]
  }
  foreach entry $pin_limits {
    lassign $entry kind pattern value
    foreach pin $pins {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend limits $value
      }
    }
  }
  if {[llength $limits] == 0} {
    puts "SLEW CLOCK $name pins [llength $pins] no limit"
    continue
  }
  set binding 1
  set limit [tcl::mathfunc::min {*}$limits]
  set report [open $::env(SLEW_OUT).$name.txt w]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    puts $report [format "%.4f %s" $slew [get_full_name $pin]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  close $report
  puts [format "SLEW CLOCK %s pins %d limit %.4f worst %.4f at %s over %d" $name [llength $pins] $limit $worst $worst_pin $over]
}
if {!$binding} {
  puts "SLEW NONE"
}
