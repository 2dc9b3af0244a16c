# Clocks, ports and crossings of moraine_tnl, common to every mode

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# test pins
if {$test_pins eq "held_low"} {
  # Functional operation never enters test mode.
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation keeps the scan multiplexers and the gates' test enables off.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$test_pins eq "shift"} {
  # Shift runs in test mode, which bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # While the chains shift, every flop takes its scan input and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds both resets released while the chains shift.
  set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 [get_ports {fabric_clk fabric_rst_n pkt_*}]
set_load 0.020 [get_ports {core_clk core_rst_n vtx_* test_mode scan_*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# west interface
set_input_delay {*}$fabric_outside -max 4.5 [get_ports {pkt_data* pkt_valid}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {pkt_data* pkt_valid}]
set_output_delay {*}$fabric_outside -max 4.5 [get_ports pkt_ready]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports pkt_ready]

# east interface
set_input_delay {*}$core_outside -max 2.9 [get_ports vtx_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports vtx_ready]
set_output_delay {*}$core_outside -max 3.2 [get_ports {vtx_data* vtx_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vtx_data* vtx_valid}]

# scan chains, chain 0 in the fabric domain
set scan_budget [expr {0.4 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[0]}]
set scan_budget [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
if {$test_pins eq "free"} {
  # scan_en reaches both domains. It is launched from the core clock so
  # that its endpoints count as timed, and bounded to half a core period
  # in either domain without the clock latencies, which keeps its buffer
  # tree shallow. It has no port budget, so it takes the plain clock and not
  # the tree's mean arrival, which would eat 2.6 ns of the bound.
  set_input_delay -clock core_clk 0.0 [get_ports scan_en]
  set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from [get_ports scan_en]
  # The tester holds scan_en for many cycles around each change, so it has no hold check.
  set_false_path -hold -from [get_ports scan_en]
}

# resets
# Both resets are asserted asynchronously and released through the reset
# synchronizers. Bound the wire to one core period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The ports have no clock, so removal is timed from the synchronizers onwards.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# clock domain crossings
# Every crossing is bounded to one core period, so that it settles within a
# cycle of either clock, and has no hold check.
proc bound_crossing {from to} {
  global core_period
  # one core period, whatever the phase between the clocks
  set_max_delay $core_period -ignore_clock_latency -from $from -to $to
  # Hold does not apply across the asynchronous boundary.
  set_false_path -hold -from $from -to $to
}

# The write and read pointers are gray-coded, so one bit changes per step,
# and enter two-flop synchronizers on the other side.
bound_crossing [get_clocks fabric_clk] [get_cells {u_fifo.u_wr_ptr_sync.stage1*}]
bound_crossing [get_clocks core_clk] [get_cells {u_fifo.u_rd_ptr_sync.stage1*}]

# The reset handshake states step in gray order (RUN, STOP, CLEAR, WAIT) and
# enter two-flop synchronizers on the other side.
bound_crossing [get_clocks fabric_clk] [get_cells {u_fifo.u_core_handshake.u_state_sync.stage1*}]
bound_crossing [get_clocks core_clk] [get_cells {u_fifo.u_fabric_handshake.u_state_sync.stage1*}]

# Each side's synchronized reset is a stop request to the other side, seen
# through a two-flop synchronizer there.
bound_crossing [get_clocks core_clk] [get_cells {u_fifo.u_fabric_handshake.u_reset_sync.stage1*}]
bound_crossing [get_clocks fabric_clk] [get_cells {u_fifo.u_core_handshake.u_reset_sync.stage1*}]

# The eight FIFO entries are read only below the synchronized write pointer,
# at least two core cycles after they were written.
bound_crossing [get_cells {u_fifo.g_entry*.word*}] [get_clocks core_clk]
