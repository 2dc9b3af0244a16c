# Functional timing for the layout flow. The test pins stay free, so that
# the shift paths get hold repair.

# The layout is built for the fast grade's core period, unless the flow
# sets another.
if {![info exists core_period]} {
  if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
  } else {
    set core_period 6.25
  }
}
# Repair works to the sign-off's uncertainty, which the limits hold at
# 0.215 ns for both grades.
set core_setup_uncertainty [expr {max(0.215, ceil(30.0 * $core_period) / 1000.0)}]
set fabric_period 10.0
set fabric_setup_uncertainty 0.30
set test_pins free

source constraints/common.sdc

# Estimates before routing price long nets lower than extraction, and drive-1
# gates left on 60 to 100 fF missed setup by 0.2 ns after routing. Repairs
# keep every slew under 1 ns, which sizes such gates up early.
set_max_transition 1.0 [current_design]
