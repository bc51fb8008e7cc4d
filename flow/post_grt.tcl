# Global route report and trunk guides

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# Route every net again from the start, after the repairs
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

# Move the trunk guides on M2 to M5 up to M6 and M7. The global router
# treats the clock layer range as a preference and still gives some trunk
# segments M4 and M5 (run route-2), and the detailed router follows the
# guides. Each segment goes to the layer of its direction, and every via
# stack of the net is carried up to M7 so that the guides stay connected.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set upper [dict create HORIZONTAL [$tech findLayer M6] VERTICAL [$tech findLayer M7]]
set levels {}
foreach level {1 2 3 4 5 6 7} {
    lappend levels [$tech findRoutingLayer $level]
}
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set trunks [trunk_nets $block {clk axi_aclk}]
set lifted 0
set added 0
foreach net $trunks {
    set have [dict create]
    set stacks {}
    set segments {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict set have [list [$layer getName] {*}$corners] 1
        set level [$layer getRoutingLevel]
        if {$level > 5} {
            continue
        }
        if {[$guide getViaLayer] eq $layer} {
            lappend segments [list [dict get $upper [$layer getDirection]] $corners [$guide isCongested]]
            odb::dbGuide_destroy $guide
            incr lifted
        } else {
            lappend stacks [list $level $corners]
        }
    }

    # Add the lifted segments, with an M6 to M7 stack at both ends
    foreach segment $segments {
        lassign $segment layer corners congested
        lassign $corners x1 y1 x2 y2
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        if {[$layer getDirection] eq "VERTICAL"} {
            set ends [list [list $x1 $y1 $x2 [expr {$y1 + $gcell}]] [list $x1 [expr {$y2 - $gcell}] $x2 $y2]]
        } else {
            set ends [list [list $x1 $y1 [expr {$x1 + $gcell}] $y2] [list [expr {$x2 - $gcell}] $y1 $x2 $y2]]
        }
        foreach end $ends {
            lappend stacks [list 6 $end]
        }
    }

    # Carry every via stack up to M7
    foreach stack $stacks {
        lassign $stack level corners
        for {set index [expr {$level - 1}]} {$index < 6} {incr index} {
            set layer [lindex $levels $index]
            set key [list [$layer getName] {*}$corners]
            if {[dict exists $have $key]} {
                continue
            }
            dict set have $key 1
            odb::dbGuide_create $net $layer [lindex $levels [expr {$index + 1}]] [odb::new_Rect {*}$corners] 0
            incr added
        }
    }
}
puts "post_grt: [llength $trunks] trunk nets, $lifted guides lifted to M6 and M7, $added via stack guides added"
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(PROJECT_ROOT)/flow/clock_report.tcl
report_clock_tree post_grt

# Every trunk pin still has a via landing after the repairs
source $::env(PROJECT_ROOT)/flow/trunk_clear.tcl
trunk_clear::gate post_grt
