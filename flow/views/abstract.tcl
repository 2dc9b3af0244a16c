# LEF abstract and netlists of the final database

set_thread_count 4
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-out
# The keep-out holds the chip's process monitor, so the abstract leaves it
# open on every layer. Its box is taken from the database's obstruction on
# TopMetal2, which the chip owns over the whole block.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
if {$keepout eq ""} {
  error "no keep-out obstruction on TopMetal2"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# obstructions
# Metal1 to TopMetal1 are the block's over the whole die less the keep-out,
# and TopMetal2 is left to the chip.
set rects {}
foreach rect [list \
    [list 0 0 $die_x1 $keep_y0] \
    [list 0 $keep_y1 $die_x1 $die_y1] \
    [list 0 $keep_y0 $keep_x0 $keep_y1] \
    [list $keep_x1 $keep_y0 $die_x1 $keep_y1]] {
  lassign $rect x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    lappend rects [format "      RECT %g %g %g %g ;" $x0 $y0 $x1 $y1]
  }
}
set obs "  # keep-out [format {%g %g %g %g} {*}$keepout]: open on every layer for the chip's process monitor\n  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  append obs "    LAYER $layer ;\n[join $rects \n]\n"
}
append obs "  END\n"

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
set stream [open $::env(VIEWS_LEF)]
set text [read $stream]
close $stream
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs" text] != 1} {
  error "no OBS section in $::env(VIEWS_LEF)"
}
set stream [open $::env(VIEWS_LEF) w]
puts -nonewline $stream $text
close $stream

# netlists
write_verilog $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
