# Moraine-TnL functional mode

# The standard grade's core period, unless a grade or the layout flow sets
# its own. Setup uncertainty is 3% of it, rounded up to the picosecond,
# unless the grade sets more.
if {![info exists core_period]} {
  if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
  } else {
    set core_period 7.142
  }
}
if {![info exists core_setup_uncertainty]} {
  set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
}
set fabric_period 10.0
set fabric_setup_uncertainty 0.30
set test_pins held_low

source constraints/common.sdc
