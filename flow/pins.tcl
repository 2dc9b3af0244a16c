# Pins by edge: packet port west, vertex port east, test pins south

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set centre_y [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}

# west and east, in a band around mid-height
set_io_pin_constraint -region "left:[expr {$centre_y - 150}]-[expr {$centre_y + 150}]" \
  -pin_names [port_names {fabric_clk fabric_rst_n pkt_*}]
set_io_pin_constraint -region "right:[expr {$centre_y - 200}]-[expr {$centre_y + 200}]" \
  -pin_names [port_names {core_clk core_rst_n vtx_*}]

# south, in the gap of the macro row nearest the middle
set row_lly [$die yMax]
set row_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $row_lly} {
    set row_lly [$box yMin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == $row_lly} {
    lappend row_edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set row_edges [lsort -real -index 0 $row_edges]
set best {}
foreach left [lrange $row_edges 0 end-1] right [lrange $row_edges 1 end] {
  set gap_begin [lindex $left 1]
  set gap_end [lindex $right 0]
  set distance [expr {abs(($gap_begin + $gap_end) / 2.0 - $die_width / 2.0)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $gap_begin $gap_end]
  }
}
lassign $best distance gap_begin gap_end
set_io_pin_constraint -region "bottom:[expr {$gap_begin + 10}]-[expr {$gap_end - 10}]" \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out*}]
