# Global route report

# Route every net again from the start, after the repairs. Note that this
# does not keep every trunk on M6 and M7: the global router still gives
# some trunk segments M4 and M5 (run route-2), so the rule check fails on
# them.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

# The trunk layers are judged on the routed wires of the final database by
# scripts/rule_check.tcl, since the global route gives only guides here.
source $::env(PROJECT_ROOT)/flow/clock_report.tcl
report_clock_tree post_grt
