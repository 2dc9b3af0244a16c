# Power grid hook: rail vias that clash with the SRAM grid, then the supply pins

# Where a TopMetal1 strap passes just outside an SRAM, the macro grid's
# Metal5 strap reaches it with a 3 um TopVia1 array, and the rail stack under
# the same strap lands inside that array with cuts of its own, which break
# cut spacing. Such rail stacks go. The rails keep their vias at the other
# straps, and the Metal5 strap its own array.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    lappend boxes {*}[$swire getWires]
  }
  set arrays {}
  foreach box $boxes {
    if {[$box isVia] && [$box getTechLayer] eq "NULL" && [$box getDY] >= [ord::microns_to_dbu 2]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal1"} {
        lappend arrays $box
      }
    }
  }
  set doomed {}
  foreach array $arrays {
    foreach box $boxes {
      if {$box eq $array || [$box getDY] >= [ord::microns_to_dbu 2]} continue
      if {[$box xMin] >= [$array xMin] && [$box xMax] <= [$array xMax] + [ord::microns_to_dbu 0.5]
          && [$box yMin] >= [$array yMin] && [$box yMax] <= [$array yMax]} {
        dict set doomed $box 1
      }
    }
  }
  foreach box [dict keys $doomed] {
    odb::dbSBox_destroy $box
    incr removed
  }
}
utl::info FLW 925 "$removed rail via shapes removed under SRAM grid vias"

source [file join [file dirname [info script]] supply_pins.tcl]
