# Known-risk slacks and clock figures of a routed database at one corner

set corner $::env(RISK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
  set cells slow_1p08V_125C
  set srams slow_1p08V_125C
} elseif {$corner eq "fast"} {
  set cells fast_1p32V_m40C
  set srams fast_1p32V_m55C
} else {
  utl::error FLW 930 "corner $corner is neither slow nor fast"
}
set_thread_count $::env(RISK_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach size {256x32 256x64 64x64} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
}
read_db $::env(RISK_ODB)
set ::clock_tree_built 1
read_sdc $::env(RISK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RISK_SPEF)

proc print_worst {name pins} {
  if {[llength $pins] == 0} {
    utl::error FLW 931 "$name: no pins"
  }
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -to $pins -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 932 "$name: no $check path"
    }
    set path [lindex $paths 0]
    puts [format "RISK %s %s_slack_ns %.3f %s %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# accumulate and saturate, one cycle from the accumulator and the product register
print_worst accumulate [get_pins {u_lane*.accumulator*/D}]

# root clock-gate enables from the sequencer's clock control
print_worst root_gate_enable [get_pins {u_cg_*.u_cell/GATE}]

# Insertion delays are given without the on-chip variation derates, so that
# the chip can apply its own.
unset_timing_derate

set budget_inputs [get_ports {pkt_data* pkt_valid vtx_ready scan_in*}]
set budget_outputs [get_ports {pkt_ready vtx_data* vtx_valid scan_out*}]
set port_instances {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat] {
  dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $budget_outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
}

proc print_latency {clock group pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  if {[llength $arrivals] == 0} {
    utl::error FLW 933 "$clock: no $group"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {max($high - $mean, $mean - $low)}]
  puts [format "RISK %s %s latency_ns %.3f %.3f %.3f skew_ns %.3f from_mean_ns %.3f sinks %d" \
    $clock $group $low $mean $high [expr {$high - $low}] $offset [llength $arrivals]]
}

foreach clock {core_clk fabric_clk} {
  set sinks [all_registers -clock $clock -clock_pins]
  set port_sinks {}
  foreach pin $sinks {
    if {[dict exists $port_instances [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_sinks $pin
    }
  }
  print_latency $clock port_registers $port_sinks
  print_latency $clock all_sinks $sinks
}
