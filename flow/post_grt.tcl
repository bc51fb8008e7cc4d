# Global route report

# Route every net again from the start. The incremental routes after the
# repairs ignore the clock layer range, and left trunk wire on M4 and M5.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# The trunk layers are judged on the routed wires of the final database by
# scripts/rule_check.tcl, since the global route gives only guides here.
source $::env(PROJECT_ROOT)/flow/clock_report.tcl
report_clock_tree post_grt
