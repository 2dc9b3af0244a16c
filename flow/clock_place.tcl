# Clock roots: core clock root at the die centre, unit root gates beside the sequencer

set block [ord::get_db_block]

# The trunk and branches above the register clusters toggle in every cycle,
# idle included, so the tree is priced on the layers of least capacitance,
# where global routing then puts them (route_layers.tcl).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# core clock root
# The port sits on the east edge. A strong buffer at the centre takes the
# whole tree, so the wire from the port becomes one trunk, which the tree
# step buffers, and the branches start from the middle of the die.
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set root [insert_buffer -net core_clk -buffer_cell sg13g2_buf_16 -location [list $centre_x $centre_y] \
  -buffer_name core_clk_root -net_name core_clk_root]
set_dont_touch $root
utl::info FLW 950 "core clock root [get_full_name $root] at ($centre_x, $centre_y)"

# sequencer centre, from its registers
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {!$count} {
  utl::error FLW 951 "no sequencer registers found"
}
set sequencer_x [expr {$sum_x / $count}]
set sequencer_y [expr {$sum_y / $count}]

# unit root gates
# They start in a column beside the sequencer, which drives their enables,
# and stay movable. Fixed there, they took 1,600 more tree buffers and the
# tree missed its skew limit.
set step [ord::microns_to_dbu 4]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)u_cg_[a-z0-9]+\.u_cell$} [$inst getName]]} continue
  $inst setLocation $sequencer_x [expr {$sequencer_y + $moved * $step}]
  incr moved
}
utl::info FLW 952 "$moved unit root gates beside the sequencer at ([ord::dbu_to_microns $sequencer_x], [ord::dbu_to_microns $sequencer_y])"
