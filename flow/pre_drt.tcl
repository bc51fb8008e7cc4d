# Trunks held ahead of the detailed route

source $::env(PROJECT_ROOT)/flow/trunk_hold.tcl
if {![file readable $::env(TRUNK_RECORDS)]} {
    error "pre_drt: no trunk records $::env(TRUNK_RECORDS), run make trunks"
}
trunk_hold::hold [read_records $::env(TRUNK_RECORDS)]
