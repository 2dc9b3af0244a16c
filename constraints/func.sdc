# Moraine-TnL functional mode

set core_period 7.142
set core_setup_uncertainty 0.215
set fabric_period 10.0
set fabric_setup_uncertainty 0.30
set test_pins held_low

source constraints/common.sdc
