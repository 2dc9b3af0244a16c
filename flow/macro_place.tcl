# Macro placement by rule from the outline

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(MACRO_HALO)
set gap [expr {2 * $halo}]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set centre_y [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
set keepout_lly [expr {[ord::dbu_to_microns [$die yMax]] - $::env(KEEPOUT_SIZE)}]

# The macro of a wrapper instance, found by its master and instance path.
proc find_macro {master_pattern wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $master_pattern [$master getName]]} continue
    if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "expected one $master_pattern in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Places the macro with the lower left corner of its outline at x y.
# place_macro moves it to the nearest routing track, which can push a macro
# flush with the east core edge 0.04 um past it, so it is stepped back.
proc put_macro {inst x y orientation} {
  set core_urx [[[ord::get_db_block] getCoreArea] xMax]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] xMax] > $core_urx} {
    set x [expr {$x - 0.1}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

set bank {RM_IHPSG13_1P_256x32*}
set buffer {RM_IHPSG13_1P_256x64*}
set store {RM_IHPSG13_1P_64x64*}

# south row, lane 0
set x $core_llx
foreach {pattern wrapper} [list $bank u_mtx_bank0 $bank u_lgt_bank0 $buffer u_obuf_lo] {
  set inst [find_macro $pattern $wrapper]
  put_macro $inst $x $core_lly MX
  set x [expr {$x + [macro_width $inst] + $gap}]
}

# north row, lane 1
# The row carries lane 1's scratch bank, because a second tier under the
# microcode store would stand within 80 um of u_obuf_hi and block its pins.
set x $core_llx
foreach wrapper {u_mtx_bank1 u_lgt_bank1 u_scr_bank1} {
  set inst [find_macro $bank $wrapper]
  put_macro $inst $x [expr {$core_ury - [macro_height $inst]}] R0
  set x [expr {$x + [macro_width $inst] + $gap}]
}

# output buffer, upper half, second tier below the keep-out
set inst [find_macro $buffer u_obuf_hi]
put_macro $inst [expr {$core_urx - [macro_width $inst]}] \
  [expr {$keepout_lly - $halo - [macro_height $inst]}] R0

# input vertex buffers, back to back on the centre line
# Abutted, their Metal2 and n-wells stand 0.05 um apart across the seam and
# break M2.b and NW.b1, so they keep a seam as wide as the rows' halo.
set x [expr {$core_llx + $::env(FIFO_STRIP_WIDTH)}]
set seam [expr {$::env(IVB_SEAM) / 2.0}]
set inst [find_macro $buffer u_ivb0]
put_macro $inst $x [expr {$centre_y - $seam - [macro_height $inst]}] R0
set inst [find_macro $buffer u_ivb1]
put_macro $inst $x [expr {$centre_y + $seam}] MX

# microcode store on the centre line, pins up to the sequencer
set ucode [find_macro $store u_ucode]
set ucode_x [expr {$core_urx - $::env(PORT_STRIP_WIDTH) - $halo - [macro_width $ucode]}]
set ucode_y [expr {$centre_y - [macro_height $ucode] / 2.0}]
put_macro $ucode $ucode_x $ucode_y MX

# scratch bank of lane 0 under the east end of the store, pins down to the lane
# Under the west end it left a pocket east of the bank that lane 0 reached
# only through the channel below the store, which overflowed.
set inst [find_macro $bank u_scr_bank0]
set x [expr {$ucode_x + [macro_width $ucode] - [macro_width $inst]}]
put_macro $inst $x [expr {$ucode_y - $gap - [macro_height $inst]}] R0
