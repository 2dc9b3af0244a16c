# Spare-cell islands on a staggered grid over the rows

# The flow sources hooks inside a procedure, so what the procedures below
# share is global.
global rows taken hard_taken halo_taken row_height samples island_width island_rows spare_masters tie_count tie_master islands

set block [ord::get_db_block]
set db [ord::get_db]
set grid [ord::microns_to_dbu $::env(SPARE_GRID)]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set sample_step [ord::microns_to_dbu $::env(SPARE_SAMPLE)]
set island_width [ord::microns_to_dbu $::env(SPARE_ROW_WIDTH)]
set island_rows 3
set tie_fanout $::env(SPARE_TIE_FANOUT)
set tie_master [$db findMaster $::env(SPARE_TIE)]

# rows by height, with what blocks them
# Only fixed cells and blockages stand in the rows before global placement.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
proc take {y x_min x_max} {
  dict lappend ::taken $y [list $x_min $x_max]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER PLACED}} continue
  set box [$inst getBBox]
  dict for {y segments} $rows {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      take $y [$box xMin] [$box xMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y segments} $rows {
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

proc is_free {y x_min x_max} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $::rows $y] {
    if {$x_min >= [lindex $segment 0] && $x_max <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# samples of the free row space
set samples {}
dict for {y segments} $rows {
  foreach segment $segments {
    lassign $segment x_min x_max
    for {set x $x_min} {$x < $x_max} {incr x $sample_step} {
      if {[is_free $y $x [expr {$x + 1}]]} {
        lappend samples [list $x [expr {$y + $row_height / 2}]]
      }
    }
  }
}
if {![llength $samples]} {
  utl::error FLW 970 "no free row space for spare cells"
}

# On the pin side of each SRAM, the halo and the band just outside it hold
# the read-data registers and the pin wiring, so an island goes there only
# where no other room lies within reach.
set hard_taken $taken
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set capture_band [ord::microns_to_dbu $::env(SPARE_CAPTURE_BAND)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MX R180}} {
    set below [$box yMax]
    set above [expr {[$box yMax] + $halo + $capture_band}]
  } else {
    set below [expr {[$box yMin] - $halo - $capture_band}]
    set above [$box yMin]
  }
  dict for {y segments} $rows {
    if {$below < $y + $row_height && $above > $y} {
      take $y [$box xMin] [$box xMax]
    }
  }
}
set halo_taken $taken

proc nearest_sample {x y} {
  set best ""
  set best_distance 0
  foreach sample $::samples {
    set distance [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# cells of one island in mix order, tie cells last
set spare_masters {}
foreach {name count} $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "spare cell $name not in the library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_masters $master
  }
}
set inputs 0
foreach master $spare_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
}
set tie_count [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]

# Places the island's cells in first-fit order into three adjacent rows,
# each up to the island width, and returns their places or an empty list.
proc fit_island {centre_x row_y masters} {
  set site [lindex [dict get $::rows $row_y] 0 3]
  foreach first_offset {-1 0 -2} {
    foreach shift {0 1 -1 2 -2} {
      set x_min [expr {$centre_x - $::island_width / 2 + $shift * [ord::microns_to_dbu 5]}]
      set places {}
      set fits 1
      for {set row 0} {$row < $::island_rows} {incr row} {
        set y [expr {$row_y + ($first_offset + $row) * $::row_height}]
        if {![dict exists $::rows $y]} {
          set fits 0
          break
        }
        set origin [lindex [dict get $::rows $y] 0 0]
        set x_min [expr {$origin + (($x_min - $origin) / $site) * $site}]
        if {![is_free $y $x_min [expr {$x_min + $::island_width}]]} {
          set fits 0
          break
        }
        lappend places [list $y $x_min 0]
      }
      if {!$fits} continue
      set cells {}
      foreach master $masters {
        set width [$master getWidth]
        set placed 0
        for {set row 0} {$row < $::island_rows} {incr row} {
          lassign [lindex $places $row] y x_min used
          if {$used + $width <= $::island_width} {
            lappend cells [list $master [expr {$x_min + $used}] $y]
            lset places $row 2 [expr {$used + $width}]
            set placed 1
            break
          }
        }
        if {!$placed} {
          utl::error FLW 972 "the island mix is wider than $::island_rows rows of [ord::dbu_to_microns $::island_width] um"
        }
      }
      return $cells
    }
  }
  return {}
}

set islands {}
proc add_island {x y} {
  set row_y [expr {$y - $::row_height / 2}]
  set masters $::spare_masters
  for {set index 0} {$index < $::tie_count} {incr index} {
    lappend masters $::tie_master
  }
  set cells [fit_island $x $row_y $masters]
  if {![llength $cells]} {
    return 0
  }
  set left inf
  set right -inf
  set bottom inf
  set top -inf
  foreach cell $cells {
    lassign $cell master x_min y
    set left [expr {min($left, $x_min)}]
    set right [expr {max($right, $x_min + [$master getWidth])}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y + [$master getHeight])}]
    take $y $x_min [expr {$x_min + [$master getWidth]}]
    dict lappend ::hard_taken $y [list $x_min [expr {$x_min + [$master getWidth]}]]
    dict lappend ::halo_taken $y [list $x_min [expr {$x_min + [$master getWidth]}]]
  }
  lappend ::islands [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $cells]
  return 1
}

# Puts an island at the free row space nearest to a point, within a
# distance, and returns whether it found room.
proc add_island_near {x y within} {
  set candidates [lmap sample $::samples {
    list {*}$sample [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}]
  }]
  set candidates [lsort -integer -index 2 $candidates]
  foreach ::taken [list $::halo_taken $::hard_taken] {
    foreach candidate $candidates {
      if {[lindex $candidate 2] > $within} break
      if {[add_island [lindex $candidate 0] [lindex $candidate 1]]} {
        set ::taken $::halo_taken
        return 1
      }
    }
  }
  set ::taken $::halo_taken
  return 0
}

# islands at the grid points, moved by up to half a pitch onto free row space
# One grid line lies on the horizontal centre line, about which the lanes
# are mirrored, and its points start at the west edge of the core.
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first_line [expr {-(($centre_y - [$core yMin]) / $grid) - 1}]
for {set line $first_line} {$centre_y + $line * $grid <= [$core yMax] + $grid} {incr line} {
  set y [expr {$centre_y + $line * $grid}]
  set offset [expr {($line & 1) * $grid}]
  for {set x [expr {[$core xMin] + $offset - 2 * $grid}]} {$x <= [$core xMax] + $grid} {incr x [expr {2 * $grid}]} {
    lassign [nearest_sample $x $y] sample distance
    if {$distance > $grid / 2} continue
    add_island_near $x $y [expr {$grid / 2}]
  }
}

# Where row space is still out of reach, as beside the macros and the
# keep-out, an island is added at the free row space nearest to the sample
# farthest from every island, until every sample is within reach.
proc distance_to {sample island} {
  expr {abs([lindex $sample 0] - [lindex $island 0]) + abs([lindex $sample 1] - [lindex $island 1])}
}
set distances [lmap sample $samples {
  set distance inf
  foreach island $islands {
    set distance [expr {min($distance, [distance_to $sample $island])}]
  }
  set distance
}]
set added 0
while 1 {
  set worst ""
  set worst_distance -1
  foreach sample $samples distance $distances {
    if {$distance > $worst_distance} {
      set worst $sample
      set worst_distance $distance
    }
  }
  if {$worst_distance <= $reach} break
  if {![add_island_near {*}$worst $reach]} {
    utl::error FLW 974 "no room for an island within reach of ([ord::dbu_to_microns [lindex $worst 0]], [ord::dbu_to_microns [lindex $worst 1]])"
  }
  set island [lindex $islands end]
  set distances [lmap sample $samples distance $distances {
    expr {min($distance, [distance_to $sample $island])}
  }]
  incr added
}

# cells, tie nets and supplies
set plan [open $::env(RESULTS_DIR)/3_spares.csv w]
puts $plan "instance,cell,island,role,x_um,y_um,orient,island_x_um,island_y_um"
set island_number 0
set spare_area 0
set tie_area 0
foreach island [lsort -integer -index 1 [lsort -integer -index 0 $islands]] {
  set prefix [format spare_%02d $island_number]
  set spares {}
  set ties {}
  foreach cell [lindex $island 2] {
    lassign $cell master x_min y
    if {$master eq $tie_master} {
      set inst [odb::dbInst_create $block $master "${prefix}_tie[llength $ties]"]
      lappend ties $inst
    } else {
      set inst [odb::dbInst_create $block $master "${prefix}_[llength $spares]"]
      lappend spares $inst
    }
    $inst setOrient [lindex [dict get $rows $y] 0 2]
    $inst setLocation $x_min $y
    $inst setPlacementStatus FIRM
  }
  set load 0
  foreach inst $spares {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set tie [lindex $ties [expr {$load / $tie_fanout}]]
      set net_name "[$tie getName]_lo"
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        [$tie findITerm L_LO] connect $net
      }
      $iterm connect $net
      incr load
    }
  }

  foreach inst [concat $spares $ties] {
    lassign [$inst getLocation] x y
    puts $plan [join [list [$inst getName] [[$inst getMaster] getName] $island_number \
      [expr {$inst in $ties ? "tie" : "spare"}] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] \
      [ord::dbu_to_microns [lindex $island 0]] [ord::dbu_to_microns [lindex $island 1]]] ,]
  }

  # kept from repair once wired
  foreach inst [concat $spares $ties] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  foreach inst $ties {
    set tie_area [expr {$tie_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  incr island_number
}
close $plan
global_connect

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 975 [format "%d spare islands (%d added for reach), %d spare cells of %.1f um2, %d tie cells of %.1f um2" \
  $island_number $added [expr {$island_number * [llength $spare_masters]}] [expr {$spare_area / $dbu2}] \
  [expr {$island_number * $tie_count}] [expr {$tie_area / $dbu2}]]
