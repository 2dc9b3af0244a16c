# Floorplan hook: northeast keep-out, then the scan flop swap

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_llx [expr {[$die xMax] - $keepout}]
set keepout_lly [expr {[$die yMax] - $keepout}]

# keep-out: no cells, no wires and no grid
odb::dbBlockage_create $block $keepout_llx $keepout_lly [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_llx $keepout_lly [$die xMax] [$die yMax]
  }
}

# scan_replace crashes once the power grid exists, so flops are swapped here
source [file join [file dirname [info script]] scan_swap.tcl]
