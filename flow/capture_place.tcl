# Read-data registers of the SRAMs in front of their pins

# Flops and the few gates before them that a read-data net reaches.
proc read_registers {net depth} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} continue
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set flops [read_registers [$output getNet] [expr {$depth - 1}]]
          if {[llength $flops]} {
            lappend found {*}$flops $inst
          }
        }
      }
    }
  }
  return $found
}

# SRAM read data comes 5.13 to 5.29 ns after the clock at the slow corner, so
# the capture registers must stay within 100 um of their pins. Global
# placement pulls them towards the lanes, so they are put back just outside
# the halo, and detailed placement legalizes them there.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set clearance [ord::microns_to_dbu 2]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_up [expr {[lsearch {MX R180} [$macro getOrient]] >= 0}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach cell [read_registers $net 2] {
      set height [[$cell getMaster] getHeight]
      if {$pins_up} {
        set y [expr {[$box yMax] + $halo + $clearance}]
      } else {
        set y [expr {[$box yMin] - $halo - $clearance - $height}]
      }
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
utl::info FLW 940 "$moved read-data registers and gates moved in front of their SRAM pins"
