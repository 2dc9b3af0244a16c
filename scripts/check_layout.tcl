# Macro legality and supply connections of a placed or routed database

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set failures 0
proc item {name ok detail} {
  global failures
  puts [format "%s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc such_as {items} {
  if {[llength $items]} {
    return ", such as [lindex $items 0]"
  }
  return ""
}

# macros
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
set off_grid {}
set turned {}
set loose {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  # The SRAM supply bars are upright Metal4 and meet the macro grid's
  # horizontal Metal5 straps only while the macro is not turned.
  if {[lsearch {R0 MX MY R180} [$inst getOrient]] < 0} {
    lappend turned "$name [$inst getOrient]"
  }
  if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend loose "$name [$inst getPlacementStatus]"
  }
}
set overlaps {}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
item "macros present" [expr {[llength $macros] > 0}] "[llength $macros] macros"
item "macros inside the core" [expr {![llength $outside]}] "[llength $outside] outside[such_as $outside]"
item "macro grid" [expr {![llength $off_grid]}] \
  "[llength $off_grid] off the [ord::dbu_to_microns $grid] um grid[such_as $off_grid]"
item "macro orientation" [expr {![llength $turned]}] "[llength $turned] turned[such_as $turned]"
item "macro overlap" [expr {![llength $overlaps]}] "[llength $overlaps] pairs overlap[such_as $overlaps]"
item "macros fixed" [expr {![llength $loose]}] "[llength $loose] not fixed[such_as $loose]"

# supply pins
set wrong {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    incr pins
    set net [$iterm getNet]
    set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
      lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $actual"
    }
  }
}
item "supply pins" [expr {$pins > 0 && ![llength $wrong]}] \
  "$pins pins, [llength $wrong] not on their supply net[such_as $wrong]"

# supply grid
foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  item "$net_name grid" $ok [expr {$ok ? "every shape and instance connected" : [string trim $message]}]
}

if {$failures} {
  puts "$failures failed"
  exit 1
}
puts "0 failed"
