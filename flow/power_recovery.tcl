# Power recovery after global routing

# The stock step stops on its power report, which needs a scene once the
# flow loads two corners, so the hook runs the recovery itself. Cells on
# paths with slack to spare are made smaller within their footprint, and
# 0.1 ns of setup slack is kept in hand for the extraction to come.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_POWER_MARGIN) -match_cell_footprint -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
estimate_parasitics -global_routing
