# Functional timing for the layout flow. The test pins stay free, so that
# the shift paths get hold repair.

set core_period 7.142
set core_setup_uncertainty 0.215
set fabric_period 10.0
set fabric_setup_uncertainty 0.30
set test_pins free

source constraints/common.sdc
