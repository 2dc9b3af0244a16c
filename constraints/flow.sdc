# Functional timing for the layout flow. The test pins stay free, so that
# the shift paths get hold repair.

set core_period 7.142
set core_setup_uncertainty 0.215
set fabric_period 10.0
set fabric_setup_uncertainty 0.30
set test_pins free

source constraints/common.sdc

# Estimates before routing price long nets lower than extraction, and drive-1
# gates left on 60 to 100 fF missed setup by 0.2 ns after routing. Repairs
# keep every slew under 1 ns, which sizes such gates up early.
set_max_transition 1.0 [current_design]
