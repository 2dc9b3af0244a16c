# Global-route usage in the channels between each lane and its banks

read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 940 "the database holds no global-route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set depth [ord::microns_to_dbu $::env(MACRO_HALO)]
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}

# The banks face their lane with the pin edge: south with R0, north with MX.
# The channel is the halo in front of that edge, where no cell stands.
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_(mtx|lgt|scr)_bank([01])} [$inst getName] -> bank lane]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set area [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set area [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  dict lappend channels lane$lane $area
}

# gcells whose centre lies in a box
proc gcells_in {areas} {
  global grid_x grid_y
  set cells {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
      set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
      if {$x < $x0 || $x > $x1} continue
      for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
        if {$y >= $y0 && $y <= $y1} {
          dict set cells "$i $j" 1
        }
      }
    }
  }
  dict keys $cells
}

# Usage as the router keeps it counts the tracks held back by the layer
# adjustments and those under blockages as used.
foreach lane {lane0 lane1} {
  if {![dict exists $channels $lane]} {
    utl::error FLW 941 "no bank of $lane found"
  }
  set cells [gcells_in [dict get $channels $lane]]
  if {[llength $cells] == 0} {
    utl::error FLW 942 "$lane: no gcell in its channels"
  }
  foreach name $layers {
    set layer [$tech findLayer $name]
    set used 0.0
    set capacity 0.0
    set worst 0.0
    set full 0
    set over 0
    foreach cell $cells {
      lassign $cell i j
      set cell_used [$grid getUsage $layer $i $j]
      set cell_capacity [$grid getCapacity $layer $i $j]
      set used [expr {$used + $cell_used}]
      set capacity [expr {$capacity + $cell_capacity}]
      if {$cell_capacity > 0} {
        set worst [expr {max($worst, $cell_used / $cell_capacity)}]
      }
      if {$cell_used >= $cell_capacity} {
        incr full
      }
      if {$cell_used > $cell_capacity} {
        incr over
      }
    }
    if {$capacity == 0} {
      utl::error FLW 943 "$lane $name: no capacity in the channels"
    }
    puts [format "RISK %s channel %s usage_pct %.1f worst_pct %.1f full %d over %d gcells %d" \
      $lane $name [expr {100.0 * $used / $capacity}] [expr {100.0 * $worst}] $full $over [llength $cells]]
  }
}
