# Static IR drop of VDD and VSS at the scaled workload power, for openroad

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)

# workload power as simulated, then with every toggle count scaled
# No constraints are read. With clocks defined, the timer takes the clock
# tree's activity from the clock periods and not from the SAIF, so scaled
# toggles would leave the tree at its simulated power. Without them every pin
# takes the SAIF, and the simulated total equals the one with constraints.
read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_power -format json -digits 6 > $::env(IR_OUT)/simulated.json
read_saif -scope $::env(IR_SCOPE) $::env(IR_SCALED_SAIF)
report_activity_annotation
report_power -format json -digits 6 > $::env(IR_OUT)/scaled.json

# supply pins as sources
# The sources are the centres of the TopMetal1 pins of each rail in this
# layout, so a trial layout with another outline is judged on its own pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "IR die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach net {VDD VSS} volts [list $::env(IR_SUPPLY) 0.0] {
  set sources [open $::env(IR_OUT)/$net.vsrc w]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        puts $sources "$x,$y,$size,$volts"
        puts [format "IR source %s %.3f %.3f %.3f" $net $x $y $size]
      }
    }
  }
  close $sources
}

# both rails
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv -error_file $::env(IR_OUT)/$net.errors.txt
}
