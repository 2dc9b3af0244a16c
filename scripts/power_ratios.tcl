# Power of the routed netlist over one run's activity window, for sta

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design moraine_tnl
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT).annotation
report_activity_annotation -report_unannotated > $::env(POWER_OUT).unannotated

# power by group, and each macro
report_power -format json -digits 6 > $::env(POWER_OUT).json
report_power -digits 4 > $::env(POWER_OUT).txt
report_power -instances [get_cells -filter "is_memory"] -digits 6 >> $::env(POWER_OUT).txt

# every instance, for the breakdown by kind and unit
report_power -instances [get_cells *] -format json -digits 9 > $::env(POWER_OUT).instances.json
