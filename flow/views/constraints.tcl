# One mode's constraints written out on the final database

set_thread_count 4
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the tree's mean arrival, so each one names the
# register clock pin whose arrival stands for it.
set ::clock_tree_built 1

# a grade's core clock and its setup uncertainty, as its sign-off takes them
if {[info exists ::env(VIEWS_CORE_PERIOD)]} {
  set ::core_period $::env(VIEWS_CORE_PERIOD)
  set ::core_setup_uncertainty $::env(VIEWS_CORE_UNCERTAINTY)
}
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_OUT_SDC)
