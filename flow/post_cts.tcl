# Port budgets after the tree, then timing repair at both corners

# The budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
