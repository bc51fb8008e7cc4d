# Scan stitching with one chain cut

# Stitch as the flow does. This runs in the stitcher's own frame, so its
# chain list is at hand.
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
if {![info exists ordered] || [llength $ordered] < 4} {
    error "chain_break: the stitcher left no list of chains"
}

# Open the SI pin of the middle flop of chain 3
set members [lindex $ordered 3 1]
set position [expr {[llength $members] / 2}]
set victim [lindex $members $position]
[$victim findITerm SI] disconnect
puts "chain_break: SI of [$victim getName] left open, flop [expr {$position + 1}] of [llength $members] on chain 3"
