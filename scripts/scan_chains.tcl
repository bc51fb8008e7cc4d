# Scan chains of a database

foreach name {SCAN_ODB SCAN_CHAINS} {
    if {![info exists ::env($name)]} {
        puts "scan_chains: FAIL (set $name)"
        exit 1
    }
}
puts "scan_chains: reading $::env(SCAN_ODB)"
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set report [open $::env(SCAN_CHAINS) w]

source [file join [file dirname [info script]] scan_trace.tcl]

# Count the scan flops
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts $report "flops $flops"

# Walk every chain back from scan_out
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [trace_chain $block $chain] members inversions problem
    if {$problem ne ""} {
        puts $report "error chain $chain $problem"
    }
    set position 0
    foreach member $members {
        puts $report "$chain [incr position] [$member getName]"
    }
    puts [format "scan_chains: chain %2d %4d flops%s" $chain [llength $members] \
        [expr {$problem eq "" ? "" : ", $problem"}]]
}
close $report
puts "scan_chains: $flops scan flops in the database"
