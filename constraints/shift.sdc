# Moraine-TnL scan shift mode

set core_period 40.0
set core_setup_uncertainty 1.2
set fabric_period 40.0
set fabric_setup_uncertainty 1.2
set test_pins shift

source constraints/common.sdc
