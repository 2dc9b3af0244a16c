# Parasitics and timing model of the final database at one corner

set_thread_count 4
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# parasitics
# The platform's rules hold a single model, so every corner gets the same
# extraction and only the libraries differ.
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# functional mode, port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name moraine_tnl_$::env(VIEWS_CORNER) -cell_name moraine_tnl $::env(VIEWS_LIB)
