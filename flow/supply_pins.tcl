# Supply pins on TopMetal1 at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die width, at mid-height

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_height [ord::microns_to_dbu 20]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} continue
      if {[$box yMin] > $centre_y || [$box yMax] < $centre_y} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach share {0.1 0.3 0.5 0.7 0.9} {
    set target [expr {round($share * [$die xMax])}]
    set best {}
    foreach strap $straps {
      set distance [expr {abs([lindex $strap 0] - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    if {$best eq "" || [lindex $best 0] > [ord::microns_to_dbu 10]} {
      utl::error FLW 920 "no $net_name strap on TopMetal1 near [expr {$share * 100}]% of the width"
    }
    lassign $best distance centre llx urx
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $llx [expr {$centre_y - $pin_height / 2}] $urx [expr {$centre_y + $pin_height / 2}]
    $bpin setPlacementStatus FIRM
    utl::info FLW 921 "$net_name pin at [ord::dbu_to_microns $centre] [ord::dbu_to_microns $centre_y]"
  }
}
