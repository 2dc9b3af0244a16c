# gatesyn script for moraine_tnl
# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
flow_source $platform/setRC.tcl

# cell choice
# The library marks the scan-enabled gate dont_use. We want it as the only
# clock gate, and the plain latch gate never, since it has no test enable.
unset_dont_use sg13g2_slgcp_1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
read_rtl -top moraine_tnl -ignore_assertions $rtl_files

# Registers keep their RTL names and are never merged, so the layout can be
# checked against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Left to itself, gatesyn puts about five flops behind each gate. Eight
# saves about 520 gates and still needs no buffer behind the gate.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# gatesyn gates no register whose enable comes from a register with an
# untimed clear, and the reset bypass puts the reset ports and test_mode on
# every clear. For synthesis alone these pins are timed like data, and the
# clocks are grouped so that test_mode counts as a core input only. Fabric
# registers then stay ungated, since an input timed to both clocks counts
# as untimed.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
unset_path_exceptions -from $reset_ports
unset_path_exceptions -hold -from $reset_ports
unset_case_analysis [get_ports test_mode]
set_input_delay 0 -clock core_clk [get_ports {core_rst_n test_mode}]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# The lanes' accumulate loop cannot be pipelined and has 5.5 ns of logic in
# its budget. Unbounded, synthesis stretches it to about 6.9 ns to save area,
# which leaves too little of the period for the clock tree and wires.
set accumulators {u_lane0.accumulator*/D g_lane1.u_lane1.accumulator*/D}
set_max_delay 5.5 -to [get_pins $accumulators]

set_thread_count 8
# The highest effort builds the block about 2,200 cells smaller than the
# default, in about 80 s in place of 10.
synthesize -effort max -stages $out_dir/stages

file mkdir $out_dir
write_netlist $out_dir/moraine_tnl.v
write_hints $out_dir/hints
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -to [get_pins $accumulators] > $out_dir/accumulate.txt
