# Slow-corner timing of a database: worst and total slack per clock, worst paths

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{256x32,256x64,64x64}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

# Once the tree is built, port budgets count from its mean arrival.
set stage [string index [file tail $::env(TIMING_ODB)] 0]
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(TIMING_SDC)
source flow/layer_rc.tcl
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 6} {
  read_spef [file rootname $::env(TIMING_ODB)].spef
} elseif {$stage == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach clock {core_clk fabric_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts [format "%s wns %.3f tns %.1f endpoints %d" $clock $worst $total [llength $paths]]
}
# every core_clk endpoint with its worst startpoint, for the tables by unit
if {[info exists ::env(TIMING_ENDPOINTS)]} {
  set out [open $::env(TIMING_ENDPOINTS) w]
  puts $out "slack,startpoint,endpoint"
  foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    puts $out [format "%.3f,%s,%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 3
}
report_checks -path_delay max -to [all_outputs] -digits 3
report_clock_min_period
