# Flow timing for the ECO after routing, with a hold margin on the port paths

source constraints/flow.sdc

# The chip around the block adds clock skew, timing-view error and variation
# to every port path, which the block's own timing cannot see. The ECO pads
# the port paths for it by moving the early port budgets out by the margin
# that the physical design document derives (section ECO). Sign-off reads
# the ports as the mode constraints give them.
set port_hold_margin 0.12

# west interface and chain 0
set_input_delay {*}$fabric_outside -min -$port_hold_margin [get_ports {pkt_data* pkt_valid scan_in[0]}]
set_output_delay {*}$fabric_outside -min -$port_hold_margin [get_ports {pkt_ready scan_out[0]}]

# east interface and chains 1 to 7
set_input_delay {*}$core_outside -min -$port_hold_margin [get_ports vtx_ready]
set_input_delay {*}$core_outside -min -$port_hold_margin $core_scan_in
set_output_delay {*}$core_outside -min -$port_hold_margin [get_ports {vtx_data* vtx_valid}]
set_output_delay {*}$core_outside -min -$port_hold_margin $core_scan_out
