# A change in the metal layers alone: two spare inverters of the island nearest
# to a register go into its data input, which keeps the function

foreach lib $::env(PROBE_LIBS) { read_liberty $lib }
read_db $::env(PROBE_ODB)
source $::env(PROBE_LAYER_RC)
set block [ord::get_db_block]

# register of the pattern nearest to an island's inverters
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_0$} [$inst getName] -> island]} {
    lappend islands [list $island {*}[$inst getLocation]]
  }
}
set best ""
foreach inst [$block getInsts] {
  if {![string match $::env(PROBE_REGISTERS) [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm D] getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  foreach entry $islands {
    lassign $entry island island_x island_y
    set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance $island]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 990 "no register matches $::env(PROBE_REGISTERS)"
}
lassign $best register distance island
set first [$block findInst "spare_${island}_0"]
set second [$block findInst "spare_${island}_1"]
lassign $best register distance
set d_pin [$register findITerm D]
set old_net [$d_pin getNet]
puts "PROBE register [$register getName], [ord::dbu_to_microns $distance] um from spare_${island}_0, data net [$old_net getName]"
puts "PROBE spares spare_${island}_0 ([[$first getMaster] getName]) and spare_${island}_1 ([[$second getMaster] getName])"

# timing before, on the router's extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
puts "PROBE before: slack at [$register getName]/D [get_property [get_pins [$register getName]/D] slack_max] ns"

# rewire in metal only
source $::env(PROBE_ROUTE_LAYERS)
global_route -start_incremental
set touched [list $old_net]
foreach inst [list $first $second] {
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  $tie_net setDoNotTouch 0
  lappend touched $tie_net
  $input disconnect
}
set middle [odb::dbNet_create $block probe_fix_middle]
set out [odb::dbNet_create $block probe_fix_out]
$d_pin disconnect
[$first findITerm A] connect $old_net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $out
$d_pin connect $out
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(PROBE_OUT)/drc.rpt -verbose 0
set stream [open $::env(PROBE_OUT)/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "PROBE router violations: $violations"
if {$violations} {
  utl::error FLW 991 "$violations router violations after the change"
}

# timing after, on the router's extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "PROBE after: slack at [$register getName]/D [get_property [get_pins [$register getName]/D] slack_max] ns"
write_db $::env(PROBE_OUT)/fixed.odb
write_def $::env(PROBE_OUT)/fixed.def
write_verilog $::env(PROBE_OUT)/fixed.v
