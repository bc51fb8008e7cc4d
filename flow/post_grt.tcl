# Global route report

# The trunk layers are judged on the routed wires of the final database by
# scripts/rule_check.tcl, since the global route gives only guides here.
source $::env(PROJECT_ROOT)/flow/clock_report.tcl
report_clock_tree post_grt
